Scan chain ends and unknown scan outputs
========================================

The first ``make signoff`` from a clean checkout stopped at the four-state check of the final netlist (``make xcheck-stitched``). In functional mode every ``scan_out`` shows the last flip-flop of its chain, and two of them were unknown for almost the whole run::

    xcheck: 5683 cycles checked, 1854 beats taken, 60 records
    xcheck: unknown cycles: s_axis_tready 0, m_rec_valid 0, scan_out 5651, m_rec_data 0
    ERROR: tests/xcheck/xcheck_tb.sv:208: XCHECK FAIL

Chain 6 ended on ``u_pat1.rdata[53]``, a read capture register of the pattern table. It takes the macro's output in every cycle, and the macro's output is unknown in simulation until the first read, which the check's stimulus never makes. In silicon the value is defined, but an integrator's functional simulation would see the unknown on the scan outputs.

The stitcher already passed over flip-flops without a load of their own when it chose a chain's last flop. It now also passes over any flip-flop whose D input is driven by a macro output. The chains keep their length (8 of 633 flip-flops), and the layout was rebuilt from the same netlist.

============================  ==================  ==================
Figure                        Before              After
============================  ==================  ==================
Unknown cycles on scan_out    5,651               0
Scan shift, 8 chains          pass                pass
Floorplan and scan targets    pass                pass
============================  ==================  ==================

The check on the RTL and on the synthesized netlist, which CI runs, had passed before, because scan_out is tied low there.
