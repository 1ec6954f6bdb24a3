Revision B drop-in
==================

Revision B is meant to replace ``bragg_eco`` at the chip. ``make handoff-b-compare`` holds its hand-off views to release 1.2's ECO views (``scripts/dropin_compare.py``): pins, pin order and gate areas must be kept, and every setup, hold and output delay arc and the clock insertion must stay within 0.1 ns at each corner or be listed as a chip re-closure item with both figures. Release 1.2's views came from the rebuild of commit cc4e7a2 on this machine, which gave SIGNOFF PASS for ``bragg`` and ``bragg_eco`` with release 1.2's figures.

Pins
----

The abstract, pin order and supply straps matched from the first run: 186 pins with the straps, 246 rows of pin order, every shape on its layer and place. The gate area behind 28 input pins was smaller than in release 1.2. Revision B's port buffers were single or double strength, and hold repair had put ``sg13g2_dlygate4sd2_1`` cells (0.1092 um2) and a ``sg13g2_buf_1`` straight on some port nets, ``scan_en`` among them (0.1807 against 0.7254 um2). The runs record "Revision B closure" gives the fix. One pin stays smaller::

    dropin_compare: FAIL pin clk has antenna gate area 1.4508 um2 (OXIDE1), smaller than release 1.2's 1.9344 um2

The clock pin drives the root of the tree. Release 1.2's tree started with an ``sg13g2_inv_8``, and revision B's with an ``sg13g2_buf_16``, the largest buffer of the library. signoff/pending lists this, and the integration notes ask the chip to check the antennas of its clock net again.

Interface timing
----------------

The clock tree of revision B is later: its insertion at the slow corner is 1.047 to 2.319 ns, against 0.796 to 1.979 ns in release 1.2. Its ingest also sits nearer the input pins, so the data paths from the pins are shorter. Both raise the hold that the west inputs need at their pins and lower their setup. Layout therefore repairs the west inputs' hold against an earliest arrival below zero (``constraints/revision_b_ports.sdc``), which adds delay behind their port buffers. Three values were run on the same placement settings:

==========================  ==========================  ==========================  ===================================
Earliest input arrival      Arcs beyond 0.1 ns          Median change at slow       Median change at slow
in layout                   (slow, typical, fast)       ``s_axis_tdata`` setup      ``s_axis_tdata`` hold
==========================  ==========================  ==========================  ===================================
0 ns                        591, 535, 431               -0.65 ns                    +0.57 ns
-0.6 ns                     594, 516, 435               +0.65 ns                    -1.20 ns
-0.25 ns                    549, 458, 358               +0.41 ns                    -0.62 ns
==========================  ==========================  ==========================  ===================================

-0.25 ns was kept. Sign-off keeps the specification's earliest arrival of 0 ns.

In the final run (commit 80cf130) 594, 508 and 425 of the 728 arcs of each corner move beyond 0.1 ns:

==================================  ===============================  ===============================
Arcs                                Slow, median (range)             Fast, median (range)
==================================  ===============================  ===============================
``s_axis_tdata`` setup              +0.265 (-1.159 to +0.989) ns     +0.162 (-0.353 to +0.386) ns
``s_axis_tdata`` hold               -0.423 (-0.844 to +1.067) ns     -0.168 (-0.322 to +0.333) ns
``m_rec_data`` latest output        +0.200 (-1.292 to +0.559) ns     +0.132 (-0.356 to +0.274) ns
Clock insertion, earliest           0.796 to 1.047 ns                0.365 to 0.506 ns
Clock insertion, latest             1.979 to 2.319 ns                0.883 to 1.024 ns
==================================  ===============================  ===============================

``make handoff-b-reclosure`` wrote every one of these arcs, 1,527 in all, with both figures into ``signoff/bragg_b.reclosure.csv``. The comparison fails on an arc that moves beyond 0.1 ns unless the list holds it with figures within 1 ps of the measured ones, so a changed layout fails until the list is written again and read.

Not done
--------

- The clock insertion was not brought back to release 1.2's. A root inverter would restore the clock pin's gate area as well, and was not tried.
- The arcs were compared at one slew and load (zero input slew, 10 fF outside each output).
