Tie cells without a load
========================

The routed netlist of the signed-off run had 11 nets with one connection. Three are bit 63 of the read data of HOLD0, HOLD1 and HOLD2, which is always zero and unused. The other eight are the outputs of tie cells that drive nothing, ``_3244__1`` to ``_3251__8``.

Their names trace them. Synthesis drives each ``scan_out`` bit, tied low in the RTL, through a buffer (``_3244_`` to ``_3251_``) from one tie cell ``_3242_``. The floorplan's tie repair gives every load of a tie cell a tie cell of its own, so each buffer gets one (``_3244__1`` drives ``_3244_``). The scan stitching then moves the port to the chain's last flop and removes the cells on the port's old net, which is only the buffer. The tie cell behind it was left without a load, and stayed so through placement, routing and the ECO. The database of each stage showed it::

    1_synth                 tie cells 2, without a load 0
    2_1_floorplan           tie cells 70, without a load 0
    3_1_place_gp_skip_io    tie cells 70, without a load 8
    3_place                 tie cells 1494, without a load 8

The stitching now follows the old net back and removes every cell that drives nothing else, here the buffer and then its tie cell. After the stitch and again after detailed placement, the flow stops with FLW-0103 on any tie cell without a load. That check stopped on the databases of the signed-off run (``3_1_place_gp_skip_io`` and ``3_place``), naming the eight cells, and it stops the flow on the stop case of ``make flow-test-stops``, which adds one tie cell before stitching. ``scripts/tie_loads.py`` counts the same on a netlist, and ``make signoff`` runs it on the final and ECO netlists.

The layout was rebuilt through the final netlist from the RTL freeze netlist, once from the committed scripts and once with the new stitching, each on three threads. The first gave the signed-off netlist again, cell for cell.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Tie cells after stitching          70, 8 unloaded      62, 0 unloaded
Tie cells, final netlist           1,494, 8 unloaded   1,486, 0 unloaded
Nets with one connection           11                  3
Standard cells, final netlist      48,576              49,983
Clock tree depth                   17 to 21            15 to 17
Setup slack of the flow, routed    +0.387 ns           +0.681 ns
Detailed routing violations        0                   0
Scan shift, 8 chains of 633        pass (sign-off)     pass
Four-state check of the outputs    pass (sign-off)     pass
Equivalence of the placed netlist  not rerun           pass
=================================  ==================  ==================

The change itself removes 16 cells ahead of global placement. With that placement the clock tree came out differently, and the repairs after it left 1,407 more cells, mostly buffers, so the placed count of a layout run can move by a few percent for a small cause. Sign-off was not run on the new layout, which will be rebuilt with the next change to the grid. The equivalence check of its final netlist was stopped unanswered after seven minutes, and the placed netlist was proved instead, as CI does.
