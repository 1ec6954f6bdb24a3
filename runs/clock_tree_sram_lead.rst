Early SRAM clocks after the clock tree
======================================

The tree was built on the placed design of the netlist of 41,981 synthesized cells with a cluster size of 8 and a buffer distance of 160 um, with the nine SRAM clock pins taken off their gated nets beforehand. The tree has 1,124 buffers, 16 to 21 levels and a latency of 1.71 to 1.74 ns at the slow corner, with 34 ps of skew at the registers. Each clock gate of a memory group sits about 0.9 ns down the tree, and its own branch adds another 0.65 ns before the registers.

In the first run the SRAM pins were hung back on the outputs of their own clock gates. The gate of the holding buffers then drove wires to HOLD0, HOLD1 and HOLD2, about 2 mm apart, and its delay grew from 0.15 ns to 1.3 ns. Every register behind that gate moved late with it::

    3.53 source latency u_hold2.rdata[8]$_DFF_PP0_/CLK ^
   -1.64 target latency u_fft.u_datapath.bin_saturated$_DFFE_PP0P_/CLK ^
    2.16 setup skew
    worst slack max -0.03
    worst slack min -1.83

A tap on the gate's output cannot lead the registers by 0.8 ns in any case, because the gate output is only 0.5 to 0.65 ns ahead of them. The post-tree step now gives each memory group (SPEC, COS, HOLD, PAT) a copy of its clock gate with the same enable and test enable. The copy takes its clock from the tree net of the same polarity whose arrival is nearest the registers' mean latency less the lead and the branch delay. A buffer beside the copy drives the branch, and a buffer beside each SRAM drives its clock pin. The branch delay is measured once and the tap picked again. The lead is SRAM_CLOCK_LEAD in the flow settings.

============================  ====================  =======================
Figure (slow corner)          Taps on gate outputs  Gate copies
============================  ====================  =======================
SRAM clock lead (ns)          not reached           0.66 to 0.91
Setup WNS before repair (ns)  -0.03                 +0.18
Hold WNS before repair (ns)   -1.83                 -0.07
Setup WNS after repair (ns)   not run               +0.57
Hold WNS after repair (ns)    not run               +0.10 (fast corner)
Delay cells after repair      not run               67 sg13g2_dlygate4sd3_1
Other hold cells              not run               117 buffers
============================  ====================  =======================

HOLD1, HOLD2, PAT0 and PAT1, furthest from the clock pin, lead by 0.66 to 0.74 ns, and the other five by 0.86 to 0.91 ns. Hold into the SRAMs after repair is +0.31 ns at the slow corner and +0.10 ns at the fast corner, where the lead shrinks with the tree's delay. The mean register latency is 1.75 ns at the slow corner and 0.78 ns at the fast one, and the 616 registers on port paths lie within 30 ps of each other at both.

Hold repair runs with the two shorter delay gates left out, because they give the least delay for their area (19.6 and 25.1 ps per um2 against 40.6 for sg13g2_dlygate4sd3_1, in the slow Liberty). No gate that the late kit update bans is added.

On the netlist of 42,436 cells the same step gave leads of 0.65 to 0.86 ns, a tree of 1,155 buffers with 34 ps of skew, and after repair +0.32 ns of setup slack, +0.10 ns of hold slack, 65 delay cells and 47 other hold cells.

The gate copies change the netlist. Each copy has exactly the inputs of its original, and the sign-off proof of the final netlist against the synthesized one passed with them.
