Release 2.0
===========

Release 2.0 is commit 18f642a. The run that made it was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder. It took 69 minutes on 15 cores. Before it, revision B's figures were recorded by ``make signoff-b SIGNOFF_FLAGS=--record`` in a clean checkout of commit 57c5ba2 (35 minutes, SIGNOFF PASS, 29 checks), and the commits between change only documents, CI steps, the floorplan check's report of a band without rows, the design file's list of layout constraints and make's handling of a comparison that cannot run.

Verdicts
--------

The last lines of each sign-off run::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: units grew by 4090 and shrank by 13 cells, net +4077
    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision B's sign-off report, excerpt::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 134 s
    PASS  clocks       10 of 10 items passed, 665 s
    PASS  drc          3 of 3 items passed, 583 s
    PASS  lvs          12 of 12 items passed, 803 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  record       16 of 16 items passed, 0 s
    setup/func/slow_1p08V_125C: 0.18378 ns (at least 0), g_solver[0].u_solver.less12$_DFFE_PP0P_/Q to g_solver[0].u_solver.u_mac.a2_in[1]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C: 0.068107 ns (at least 0), u_hold2.wdata_q[22]$_DFF_PP0_/Q to u_fft.u_datapath.left1[10]$_DFF_PP0_/SCD
    drop/VDD: 0.062083 % (at most 3), 0.745 mV at clkbuf_13_4_0_clk (1270.8, 507.027)
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

``bragg`` and ``bragg_eco`` gave release 1.2's figures to the last digit, and their record checks passed:

==============================  ==================  ==================  ==================
Figure                          ``bragg``           ``bragg_eco``       ``bragg_b``
==============================  ==================  ==================  ==================
Setup WNS, slow (ns)            +0.391624           +0.044092           +0.183780
Hold WNS, fast (ns)             +0.064305           +0.026157           +0.068091
Power, typical (mW)             16.852              17.379              18.335
Range cell (cycles)             637,426             637,426             637,426
==============================  ==================  ==================  ==================

The project's own checks of revision B in the same run:

- Floorplan, band and scan targets on the placed and the routed layout: passed. Band A 0.317 and band B 0.519 of their free rows, no solver cell north of the middle of the middle row.
- Cell reports of the synthesized, placed and routed netlists: 0 banned instances (46,546, 54,352 and 55,796 cells).
- Scan shift through 8 chains of 649 or 650 flip-flops, and the four-state checks of the RTL, the synthesized and the routed netlist: passed.
- Spoiled reset cases: 7 of 7 refused for the released design and for revision B.
- Bearing accuracy of revision B: 0 of 791 bins differ from the double-precision source count, and the two-source loss is at most 1.0 degree.
- Hand-off views: 12 views, each with a passed check, and the pin access trial reached 184 of 184 pins.
- Drop-in comparison with release 1.2's ECO views of the same run: pins and pin order equal; 594, 508 and 425 arcs beyond 0.1 ns at slow, typical and fast, each listed with its figures in ``signoff/bragg_b.reclosure.csv``; one miss, listed in ``signoff/pending``::

    dropin_compare: FAIL pin clk has antenna gate area 1.4508 um2 (OXIDE1), smaller than release 1.2's 1.9344 um2

CI
--

``.ci/run`` in a fresh clone of commit c0ac57d with an empty HOME: 15 passed, 0 failed in 14 minutes, of which the release commit changes only ``runs/signoff.csv`` and documents.

Not run
-------

The stricter antenna deck of the chip's own check was not run on revision B's GDS. The release run made no Liberty what-if for revision B, which is signed off with the revision it is built on.
