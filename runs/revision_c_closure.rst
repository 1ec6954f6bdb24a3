Revision C closure
==================

Revision C's layout was built with ``make c-final`` (about four minutes on 8 threads from synthesis to GDS) and judged by sign-off's timing groups and by the project's own checks after each change. This record follows the layout from placement to the recovered database.

Floorplan
---------

The first synthesis of revision C (46,187 cells, 5,204 registers, no banned cell) gives band A 235,552 um² of cells on 1,013,014 um² of free rows (0.233) and band B 394,776 um² on 897,502 um² (0.440). In revision B the FFT sat east of its spectrum buffers' pins, between x = 1,286 and 1,940 um. Revision C holds it during global placement in a region between the three spectrum buffers' pins and the cosine table, from x = 240 to 1,560 um and from the top of the ingest region (y = 929.88 um) up to the halo under the spectrum buffers. The region takes the FFT, the spectrum buffers' wrappers and the 1,837 top-level cells that connect only to them, 0.638 of its rows. To leave it room, the ingest region ends at y = 930 um and reaches x = 900 um. No macro moved.

===============================  ==================  ==================
FFT memory nets, placed (fF)     Revision B          Revision C
===============================  ==================  ==================
Address, median / largest        17.9 / 231.7        14.5 / 154.3
Write data, median / largest     38.7 / 181.0        33.0 / 122.2
Control, median / largest        31.0 / 192.2        32.4 / 132.9
Read data, median / largest      105.9 / 320.9       61.5 / 152.2
All memory nets, total           73,664              42,198
===============================  ==================  ==================

Ninety percent of the FFT's cells lie between x = 284 and 1,312 um, where revision B had them between x = 1,286 and 1,940 um. The figures are the flow's wire estimate at the slow corner after placement, from the placed report of revision C and ``make c-fft-nets-b`` on revision B's placed database. A region that reached the west core edge took the rows of the scan-enable tree to the solvers, whose path then missed setup by 0.75 ns at placement, so the region starts at x = 240 um.

Clock tree
----------

A hook ahead of the tree sets an ``sg13g2_inv_8`` as the root cell, as in release 1.2, so ``clk`` drives 1.9344 um² of gate again (``make c-clock-root``, which fails on revision B's database with its ``sg13g2_buf_16`` root). A second hook enlarges the cells on every input net to at least revision B's gate area, from ``signoff/bragg_c.pin_gates.csv``. Repair had left ``scan_en`` behind an inverter with 1.9344 um², against 3.3852 um² in revision B.

``make c-port-clock`` compares the clock arrival at the 608 port registers (543 in the ingest, 65 in the output sequencer) with revision B's, after the tree on the placement's wire estimate and on the first routed database with extracted wires:

======================================  =========  =========  =========
Largest move against revision B (ns)    Slow       Typical    Fast
======================================  =========  =========  =========
Phase gates beside the solver's gate,   +0.40      not read   not read
after the tree (mean)
Phase gates behind it, after the tree   +0.089     +0.056     -0.036
Phase gates behind it, routed           +0.173     +0.098     -0.054
======================================  =========  =========  =========

The plan asks for 0.05 ns. After the tree the port registers lie at 2.190 ns on average at the slow corner, against revision B's 2.147 ns, and the largest moves are on the output sequencer's record registers. The routed database moves 255 port registers more than 0.05 ns at the slow corner, 130 at the typical and 17 at the fast one, so the check fails and the item is listed in signoff/pending (``bragg_c_port_clock``). Tried and not taken:

- Phase gates beside the solver's gate, on the block clock. The tree then balanced every register against the deepest gated branch, the Jacobi gate's 1,282 registers, and the mean register latency rose from 2.15 to 2.54 ns.
- Copies of the clock gates (``-clone_clock_gates``) changed nothing, and dropping the insertion delay behind gates from the balance left 1.5 ns of skew.
- A skew limit on the whole tree made it 0.1 to 0.5 ns later still.
- Buffers behind the root can only delay a tree that is early.

With revision B's RTL in revision C's flow, the routed port registers still moved up to 0.071 ns, so a per-register limit of 0.05 ns is not met by a rebuilt tree even without new gates.

Repair and global route
-----------------------

Repair aims 0.08 ns past zero, the median of the flow's optimism over the 37 endpoints within 0.5 ns of sign-off's worst on revision B (runs record "Revision C correlation"). The routed database with extracted wires then missed at three endpoints, by -0.122 ns at worst (``u_ingest.u_registers.peak_min[17]``), which the closure stage repaired with two smaller cells.

Global route ended 227 tracks over the adjusted capacity (Metal2 109, Metal3 81, Metal4 21, Metal5 16), against revision B's 1,931. The adjusted capacity leaves 65% of Metal2 and 50% of Metal3 to the detailed router for pin access. The tightest area, at x = 2,333 to 2,362 um and y = 547 to 576 um beside the east pins, holds 105% of what detailed routing can fill, and no part of the die is above 100%. Detailed routing ended with no violation and no antenna fault, so the overflow was left as it stands.

Closure and recovery
--------------------

Closure at first aimed at 0.1 ns, as in revision B. It added 171 buffers to raise the ready output's path from 0.066 ns, whose port cells it may not touch, and moved two placed cells to fit them, which the stage refuses. It now aims at sign-off's margin plus the router's spread against sign-off, 0.05 ns, and added one cell and resized one.

The recovery stage then sized cells down above a setup floor of 0.050 ns and a hold floor of 0.002 ns. Its first version judged each step by the paths through the cell alone, and later steps left one path at 0.047 ns. Cells on any path under the floor now take their old size back (9 in the first round). It first timed mode ``func`` with the layout's earlier arrival on the west inputs and started from -0.107 ns of hold at the fast corner, so it now times both modes with sign-off's constraints. Each round is extracted again and checked. Two rounds missed, by 0.032 ns of setup and by slew or capacitance on two and three pins after routing, and the third, with the cells of those misses left alone, passed:

==========================================  ==================  ==================
Figure (router, extracted wires)            Closed              Recovered
==========================================  ==================  ==================
Setup, slow, func (ns)                      +0.066              +0.051
Hold, fast, func (ns)                       +0.055              +0.054
Setup, slow, shift (ns)                     +18.201             +18.199
Pins over slew, capacitance or fanout       0                   0
Cells sized down                            -                   1,159
Cell area (um²)                             2,016,709           2,013,267
==========================================  ==================  ==================

The stage left 9,046 cells alone: 184 on ports, 6,344 on clock nets and 2,518 in the reset, scan-enable and test-mode trees.

Not checked
-----------

- The port register arrival misses the plan's 0.05 ns, as listed.
- The FFT's net capacitance is the flow's estimate after placement, not extraction.
