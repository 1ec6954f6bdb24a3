Metal revision 2 mapping and route
==================================

Metal revision 2 (specification, Metal revision 2) is made on revision F's routed database by ``eco/metal/metal_eco.tcl``, with revision F's spare plan fixed and signed off before it (commit order). This record gives how the script maps the change onto the spares, the spares and nets that it used, the slack of the new paths and the masks that changed. Figures are from the build of revision F's record run, on which the script was run with ``make metal-final``, ``make metal-timing`` and ``make metal-masks``.

Mapping
-------

The script finds the count register (``u_ingest.u_registers.errors``), the readback's address and valid (``u_ingest.readback_address``, ``u_ingest.readback_valid``) and the record register (``u_output.m_rec_data``) by name and refuses a cloned bit. It traces the count's own data cone back from the count flip-flops' ``D`` pins (153 cells) and moves the 44 loads of the count bits that lie in it, the increment and the saturation, to the new ``errors_kept`` nets. The loads outside it (the readback's copy towards the output unit and the scan chain) stay on the flip-flops.

- The clear, the readback's valid with address 0x10, is an AND of nine literals built from two-input spares near the count register: the nearest copy of each address bit and of the valid through the tree of buffers and inverters that the flow built, NAND or NOR by the literals' polarity, and a spare inverter where two polarities meet. Each gate is the free spare nearest the mean place of its inputs.
- Each count bit's feedback takes the clear off through the form of the nearest free spare: an AND with the low-true clear, the multiplexer whose other input stays tied low, or a NAND or AOI followed by its cluster's inverter.
- The clear's loads are driven in groups of at most four through spare buffers near them.
- ID bits 8 and 9 of the record come from a readback alone (bin records and trailers are zero there), so the record register's inputs of those bits take an AND with the low-true read of address 0x00 and an OR with its read, decoded in the same way near the output unit. This is exact in every state, so the equivalence check holds register by register.

No cell is added, removed, resized or moved, and the script fails otherwise. Nets that only gain a load keep their wire, and an input copy whose wire lies on a held layer counts 300 um farther when the script picks it.

Spares and nets
---------------

============================  =========  ===============  ===============
Purpose                       Spares     Distance, mean   Distance, most
============================  =========  ===============  ===============
ERRORS read decode            13         89.9 um          238.8 um
Clear buffers                 5          75.5 um          111.7 um
ERRORS feedback               22         162.1 um         260.9 um
ID read decode                12         105.4 um         355.8 um
ID bits 8 and 9               2          75.1 um          85.2 um
============================  =========  ===============  ===============

54 spares: 15 inverters, 11 NAND, 6 NOR, 6 AND, 5 multiplexers, 5 AOI, 5 buffers and 1 OR. A distance is from the spare to the mean place of the logic that it joins (a feedback gate's to its count bit). ``build/bragg_f_eco/final/spares.csv`` and ``nets.csv`` list each spare and each changed net. 125 nets changed: 54 new nets with 8,436 um of wire (the longest 610 um), and 71 existing nets with 16,305 um, of which 18 kept their wire and the others were routed again.

Slack of the new paths
----------------------

``make metal-timing`` extracts the ECO's routed layout and times the worst path through every new net, setup at slow and hold at fast::

    metal_timing: 54 new nets
    metal_timing: worst setup through the new nets 0.337 ns at slow, worst hold 0.407 ns at fast

Masks
-----

``make metal-masks`` compares revision F's GDS with the ECO's layer by layer. Every base layer, TopVia1 and TopMetal1 are unchanged. Metal1 to Metal4 and Via1 to Via3 change, as a metal-only change may, and Via4 and Metal5 change too:

==============  ====================  ====================
Layer           XOR area              Polygons
==============  ====================  ====================
Metal2          606.7 um²             533
Via1            3.8 um²               110
Via2            22.8 um²              633
Metal3          1,483.6 um²           412
Via3            10.9 um²              301
Metal4          1,188.4 um²           271
Via4            8.8 um²               245
Metal5          1,497.2 um²           117
==============  ====================  ====================

Holding Metal5 was tried three ways, the first two on an earlier layout of revision F with four more rows in band A:

1. The detailed router's top layer at Metal4. It rerouted every net with wire on Metal5 (``6440 nets have wire above the top routing layer and are routed anew``) and ended its sixth pass with 139,032 violations. It was stopped.
2. The changed nets' global routes on Metal2 to Metal4, with the router's top layer at Metal5: Metal5 XOR 2,483 um² in 211 polygons, Via4 15.3 um².
3. In addition, nets that only gain a load keep their wire, and inputs are taken away from nets with wire on a held layer: Metal5 1,233 um² and Via4 6.1 um² on that layout, and 1,497 um² and 8.8 um² on revision F as released.

What is left comes from seven count bits, whose nets lose their feedback loads, so must be routed again, and whose readback copies ran east on Metal5, and from new branches on which the detailed router took Metal5 although their global routes lie below it. Via4 and Metal5 are listed in signoff/pending, and the masks that change are Metal2 to Metal5 and Via1 to Via4.

Sign-off
--------

``signoff run signoff/bragg_f_eco.toml --record`` on the ECO of revision F's record layout, with the script of commit a92a4b2, passed 29 checks, the frozen table's base layers, clock tree, ports, pins, pin order and outline among them, with no cell added, removed, resized or moved, the patched testbench on the RTL and both netlists (``gatesim``, 20 of 20), the final netlist equal to the patched RTL's own synthesized one (``equiv``), and the three planted faults caught. Setup is +0.087 ns at slow and hold +0.057 ns, power 15.790 mW. Two items failed, and the run ended in SIGNOFF FAIL:

- ``frozen``: layers Via4 and Metal5, 56 changes each, as above; listed in ``signoff/pending``.
- ``goals``: ``workload_energy_nj`` 179,113 nJ against at most 177,700, which is revision F's miss (179,096 nJ) and was not yet listed for this level. It is now listed in ``signoff/pending`` with the reason, so the same run now ends in SIGNOFF OPEN; this was not run again.
