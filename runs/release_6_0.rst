Release 6.0
===========

Release 6.0 adds revision F (``bragg_f``) and metal revision 2 (``bragg_f_eco``). Its sign-off was made in two runs with the release bars (``--release``), each in a fresh clone placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder:

1. ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone of commit d116b36, for ``bragg`` to ``bragg_e`` and ``bragg_scan``. It was started before revision F's tree and the ECO's held-layer route were changed, ran from 07:30 to 10:14 (164 minutes on 15 cores, beside the work below), and was stopped when it reached ``make signoff-f``, whose files had changed since.
2. ``make -k signoff-f signoff-f-eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in a fresh clone of commit c142246, which first built revision E's views for the drop-in comparison (``e-synth``, ``e-final``, ``handoff-e``) and then revision F and metal revision 2 from synthesis. It ran from 09:42 to 10:52 (70 minutes, beside the first run until 10:14).

The split is a departure from one run of ``make signoff``, taken because a whole run takes over four hours and the session had less. Every file that the builds of ``bragg`` to ``bragg_e`` and ``bragg_scan`` read is the same in both commits: ``make release-inputs`` holds them to release 5.0's checksums in both, and ``make signoff``'s recipe up to ``signoff-e`` did not change between them. Release 6.0 is commit c142246; the commits after it change documents and the tool folder's README only.

Before these runs, revision F's and metal revision 2's figures were recorded by ``make signoff-f SIGNOFF_FLAGS=--record`` and ``make signoff-f-eco SIGNOFF_FLAGS=--record`` in the working build of commit 8b762f7 (SIGNOFF PASS, 30 and 31 checks), whose layout inputs are those of commit c142246. CI (``.ci/run``, empty HOME) passed 15 steps with none failed in 14 minutes in a fresh clone of commit 801bd5c.

Verdicts
--------

The last lines of each sign-off run::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_d: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_e: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_f: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_f_eco: 32 passed; not applicable: rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision F's sign-off report, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  power        3 of 3 items passed, 526 s
    PASS  gatesim      16 of 16 items passed, 587 s
    PASS  drc          3 of 3 items passed, 685 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       25 of 25 items passed, 123 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_f: 31 passed; not applicable: frozen, rebuilt, levels

Metal revision 2's sign-off report, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  frozen       10 of 10 items passed, 262 s
    PASS  gatesim      20 of 20 items passed, 532 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 49 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_f_eco: 32 passed; not applicable: rebuilt, levels

The frozen check's ten items, the layers Via4, Metal5, TopVia1 and TopMetal1 among them, each report 0 changes; no cell is added, removed, resized or moved, and sign-off counts 122 nets rerouted.

Figures
-------

``bragg`` to ``bragg_e`` gave release 5.0's figures, and their record checks passed. Revision F's and metal revision 2's equal their record runs' but for the RTL simulation's time:

==============================  ============  ============  ===============
Figure                          ``bragg_e``   ``bragg_f``   ``bragg_f_eco``
==============================  ============  ============  ===============
Period (ns)                     8.87784       8.87784       8.87784
Setup WNS, slow (ns)            +0.058509     +0.060073     +0.063315
Hold WNS, fast (ns)             +0.034577     +0.063259     +0.063411
Power, typical (mW)             15.556        15.568        15.569
Workload energy (nJ)            176,465       176,598       176,611
Die area (um2)                  2,984,120     2,984,120     2,984,120
Wire length (um)                4,814,133     4,699,665     4,711,260
IR drop                         0.074%        0.244%        0.244%
==============================  ============  ============  ===============

The project's own checks of revision F in the same run passed: the equivalence of its synthesized netlist, the floorplan, spare and stack checks on the placed and routed layouts and their bad inputs, the banned-cell reports (0), scan shift through 8 chains of 653 or 654 flip-flops and the four-state checks, the port trace compare on eight runs and its planted case, the seven spoiled reset cases, the views with every check of the hand-off, the drop-in comparison with revision E's views of the same run (``signoff/bragg_f.interface.csv``) and its bad input, and the power breakdown. Metal revision 2's passed too: the patched copies and cases and their bad inputs, the patched testbench, the register file's testbench and the three planted faults, the readback trace compare with revision F and its planted differences, the patched RTL's synthesis and its equivalence, the mapping onto the spares with the held-layer route, the slack of the new paths (+0.210 ns setup, +0.441 ns hold), the layer-by-layer mask compare (Via4, Metal5, TopVia1 and TopMetal1 unchanged) and its bad input, the scan chains against revision F's and a cut chain, the spoiled reset cases, and the views with every check of the hand-off and revision F's pins kept.

Not checked
-----------

The placed netlist's equivalence with the RTL of revision F (``make f-equivalence-placed``) is not part of ``make signoff-f``; CI ran it on commit 801bd5c. The layout picture in the README is drawn from the record build of commit 8b762f7, whose figures the release run repeated.
