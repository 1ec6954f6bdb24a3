Bearing scan revision
=====================

The released solver reports a second bearing in 5 of the 791 bins that the sea cases check, where a double-precision MUSIC on the same covariances and pattern table finds one source (verification document, Bearing accuracy). This record finds the rounding that makes these false minima, chooses the change, and records the size gate at which the functional ECO ``bragg_scan`` stopped.

Cause
-----

The five bins were solved again with one rounding of the solver removed at a time, the rest kept bit for bit. Only exact pattern products remove the false minima:

====================================================  ================================
Scan formed with                                      Bins whose count differs (of 5)
====================================================  ================================
The released solver                                   5
Q without the final truncation (>>> 13)               5
Exact projector coefficients (no rounding of c1-c8)   5
PAT0 products formed exactly from the PAT1 fields     0
====================================================  ================================

PAT0 holds \|a1\|², \|a2\|² and a1* a2, each rounded to 2^-14 on its own by the table's writer. The error of Q(b) is then the sum of M_ij times those roundings, up to about ±10 units of 2^-17, which does not vanish near a null and changes from bearing to bearing. The solver's Q around the false minimum of strong_231 bin 253 (solver (2, 83, 58), reference (1, 83, 0)) shows it: the reference falls steadily by about 9 units of 2^-17 a degree, while the solver's values step by -9, -18, +2 and -11, so bearing 58 becomes a minimum 25 degrees from the true one at 83.

=======  ==================  =========================
Bearing  Solver Q (2^-17)    Reference Q - M33 (2^-17)
=======  ==================  =========================
56       -52,701             -52,704.2
57       -52,710             -52,713.0
58       -52,728             -52,721.5
59       -52,726             -52,730.9
60       -52,737             -52,740.2
=======  ==================  =========================

In the other four bins the curve is flatter still (0.4 to 5 units a degree) and the ripple leaves several minima (one_region bin 796 has eight).

Change
------

With two sources the projector has rank one, so Q(b) = \|u^H a\|², and u^H a needs only PAT1. Forming it from PAT1 removes the cause. Its eight products take the four multiplier cycles of a bearing that the released scan uses, and one squarer per solver forms the square, so the slot schedule keeps its cycles. The finer value then showed runs of equal values, which the released test turns into a minimum at each step (lines_77 bin 88 at 2^-18: 38, 37, 37, 37, 37, 36 made a false minimum at 299). The minimum test was therefore revised to count a run once. The full rules are in the solver section of the specification (Revision of the two-source scan).

A minimum test alone was tried in the model and dropped: a prominence threshold set to twice the rounding bound (22 units) removed the five, but it changed the reference's own count in 9 bins and made 2 other bins differ.

The review of the change found five faults (design review, V1 to V5). The one that mattered was V1: a run counted at its last bearing put lines_77 bin 951 at minima 22 and 33, 11 degrees apart, where double precision has 21 and 31. With runs at their middle bearing, no bin differs.

Bearing accuracy of the patched model (``make scan-bearing``), against release 1.0:

============================================  ===========  ==============
Figure                                        Release 1.0  ``bragg_scan``
============================================  ===========  ==============
Bins whose count differs from the reference   5 of 791     0 of 791
Bins that agreed and now differ               -            0
Two-source loss, median of cell medians       0.0 to 2.0   0.0 to 0.5
Two-source loss, 90th percentile, worst cell  3.3          1.0
One-source loss, 90th percentile, worst cell  1.6          1.0
============================================  ===========  ==============

Loss is the solver's error against the reference in degrees, over the bins where both give the same count (verification document, Bearing accuracy, for the table by range cell).

Size gate
---------

``make scan-size`` synthesizes the patched RTL with the released script and compares the cell count of each unit with the released synthesis. Every cell that a unit gains must be placed as a new cell, so the net growth is a lower bound on the changed instances of any ECO that implements the patch, before removed and resized cells::

    size_gate: g_solver[0].u_solver         11546     13500    +1954
    size_gate: g_solver[1].u_solver         11563     13605    +2042
    size_gate: units grew by 4090 and shrank by 13 cells, net +4077
    size_gate: at least 4077 changed cells, 8.19% of the start database's 49790 standard cells, budget 2490 (5.0%)
    size_gate: FAIL the change is larger than the ECO budget

Trial syntheses with parts of the patch took apart what dominates (cells per solver, mean of the two):

==============================================================  =======
Part of the patch                                               Cells
==============================================================  =======
Squarer of the 19-bit parts                                     1,061
Operand codes, third-row adder, held square and Q registers     655
Local-minimum rule with runs, middle bearing and rank           282
==============================================================  =======

The squarers alone take 4.3% of the budget's 5%, and one squarer shared by both solvers would still leave about 3,000 cells, 6%. The functional ECO therefore stopped at the gate: no layout work was started, and ``bragg_scan`` has no database. The patch, its cases, the unit and top-level testbench runs and the bearing accuracy stand in ``eco/scan/`` and run in ``make signoff``. A later release can take the change as an RTL change with a new layout, where no ECO budget applies.

Tests of the patched design
---------------------------

``make scan-src`` copies the released RTL, model and unit benches into ``build/scan/src`` and applies the patch, and ``make scan-cases`` makes the patched design's cases with the patched model. The patched unit vectors also carry each shaped scan curve in PAT1, since the two-source scan no longer reads PAT0, and add staircases, a run across the wrap, runs 10 and 11 degrees from a minimum, a run of two and a lower run inside a run.

====================================================================  ===========================================
Run                                                                   Result
====================================================================  ===========================================
``make scan-unit``: solver unit testbench, 339 bins bit for bit        BENCH PASS, result at slot cycle 3,498
Same, on spoiled expectations                                         BENCH FAIL (7 errors), as it must
Released RTL on the patched vectors                                   BENCH FAIL (98 errors)
``make scan-rtl``: sign-off bench, coverage and mutants               bench 10 of 10; lines 99.7%, branches 99.4%
Mutants                                                               28 of 30 and 17 of 20, bars 26 and 14
Range cell and trailer latency, every run                             637,426 (at most 639,180) and 560,000
====================================================================  ===========================================

Four of the five surviving mutants are in the revised scan, and the fifth is the released survivor on the FFT clock enable. Each of the four was applied by hand to the patched RTL and run in the unit testbench, which draws pattern tables that the sea cases lack:

- The middle bearing's bit 5 inverted where the run of bearing 0 passes 359: 3 errors.
- The second kept minimum lost when a nearer one replaces the first: 7 errors. The released cases caught this one through their false minima.
- The first run's end cleared outside bearing 0: 8 errors.
- The run start written during ``slot_start``: no error. ``slot_start`` comes at slot cycle 0, when the scan neither streams nor wraps, so the mutant changes nothing.

The sign-off mutant check runs the top-level testbench only, so it still counts the first three. No sea case puts a run at bearing 0 or a ripple beside a kept minimum.

Not run
-------

No equivalence check and no gate-level simulation of the patched design were run, since there is no ECO netlist; the synthesized patched netlist was not simulated either. Timing of the new path rests on synthesis's estimate (0.15 ns to spare).
