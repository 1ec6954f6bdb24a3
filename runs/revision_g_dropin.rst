Revision G drop-in
==================

Revision G must take revision F's place in the chip. ``make handoff-g-compare`` compared revision G's views with revision F's from release 6.0's layout: the die, all 184 pins with their places, edges and order, the TopMetal1 straps and the 1.9344 um² of gate on ``clk`` are kept (``pins_kept: PASS``, ``interface_compare: PASS``), and 1,372 of the 2,184 interface arcs move beyond 0.1 ns, every one of them listed with both figures in the generated ``signoff/bragg_g.interface.csv``.

Causes
------

The causes were found by timing both final layouts with each revision's extracted parasitics, the updated kit's Liberty and the hand-off constraints without the clock's driving cell, which reproduce the hand-off models within 0.01 ns. Each class's largest move splits into the port register's clock arrival and the data path.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 10 32

   * - Class, pin
     - Revision F
     - Revision G
     - Clock
     - Data
     - Cause
   * - East outputs latest, ``m_rec_data[63]`` falling
     - 3.651 ns
     - 4.315 ns
     - +0.100
     - +0.565
     - Three delay and buffer cells between register and pin, against two; the register is nearer its pin (40.7 against 54.5 um)
   * - West inputs setup, ``s_axis_tdata[66]`` rising
     - 1.505 ns
     - 0.917 ns
     - -0.026
     - -0.560
     - The worst path ends at ``line1[8]`` through 9 gates (1.84 ns), against ``peak_min[20]`` through 10 (2.53 ns), in the register file that is synthesized again with the read clear
   * - West inputs hold, ``s_axis_tdata[10]`` rising
     - 1.485 ns
     - 1.927 ns
     - +0.065
     - +0.378
     - The shortest path ends at ``vscale[10]`` with a faster cone, against ``line1[10]``
   * - Scan inputs setup, ``scan_in[7]`` falling
     - -0.863 ns
     - -1.384 ns
     - -0.156
     - -0.356
     - Chain 7, stitched again on revision G's placement, starts at a register 529 um from its pin, against 752 um
   * - Scan outputs latest, ``scan_out[1]`` rising
     - 5.655 ns
     - 4.571 ns
     - +0.320
     - -1.405
     - Chain 1 ends at ``u_fft.u_datapath.product0[26]`` beside the east edge (608 um from its pin, one buffer), against ``right1[13]`` 1,238 um away behind six cells
   * - ``rst_n`` setup and hold
     - -1.219 and 1.772 ns
     - -1.336 and 1.906 ns
     - +0.102 and -0.061
     - -0.216 and +0.191
     - The synchronizer is no longer the tree's latest sink, so the repair at the tree stage padded it less (three buffers against five)
   * - ``clk`` insertion, latest at typical
     - 1.704 ns
     - 1.862 ns
     - +0.158
     -
     - The tree's latest sink is in the FFT (revision F: the synchronizer)

The east outputs move by 0.01 to 0.57 ns in their data part and 0.09 to 0.21 ns in their clock part, so the move is mostly per pin. The mean clock at the 65 output registers went from 2.506 to 2.633 ns at slow. The hold repair after global routing started from ``m_rec_data[2]`` at -0.076 ns and left 194 hold cells (66 delay cells) on 62 of the 65 output paths, against 126 (42) on 23 in revision F. At that stage the reference register of the port budgets was 0.40 ns later than the output registers in revision G and 0.19 ns in revision F, which is the likely cause of the extra padding, not a proven one. After extraction the padding is more than needed: the outputs' fast hold slack is at least 0.39 ns, against 0.27 ns in revision F.

The whole tree is later: the mean register clock at slow went from 2.581 to 2.726 ns. Band B now fills the south row's east part, so the sinks east of x = 1,800 um and below y = 300 um went from 189 to 518 and the sinks' centroid moved from (1,059, 526) to (1,156, 501) um, away from the west ``clk`` pin. The tree's trunk runs to x of about 1,082 um before it branches (revision F: 426 to 670 um), its depth grew from 22 to 28 to 24 to 29 levels, and the early SRAM taps now come back west off the trunk, so the earliest arrival (``u_spec0``'s clock at slow, 1.442 ns against ``u_pat0``'s 1.314 ns) is later as well.

Not checked
-----------

The stage at which each hold cell was added is inferred from its instance number. The database after global routing was read with the router's own binary, read only, since OpenROAD cannot read it.
