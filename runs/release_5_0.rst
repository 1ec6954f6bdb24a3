Release 5.0
===========

Release 5.0 is commit d2adc94. The run that made it was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder. It took 143 minutes on 15 cores. Before it, revision E's figures were recorded by ``make signoff-e SIGNOFF_FLAGS=--record`` in a clean checkout of commit b4fc721 (SIGNOFF PASS, 30 checks), with revision D's release 4.0 build in place for the port clock report and the interface comparison; the commits between add the recorded rows and documents. CI (``.ci/run``, empty HOME) passed 11 steps with none failed in 15 minutes in a fresh clone of commit 02a0585.

Verdicts
--------

The last lines of each sign-off run::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_d: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_e: 31 passed; not applicable: frozen, rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision E's sign-off report, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  slack        42 of 42 items passed, 84 s
    PASS  power        3 of 3 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  lvs          12 of 12 items passed, 659 s
    PASS  drc          3 of 3 items passed, 668 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       25 of 25 items passed, 106 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_e: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

``bragg`` to ``bragg_d`` gave release 4.0's figures, and their record checks passed. Revision E's equal its record run's:

==============================  ============  ============
Figure                          ``bragg_d``   ``bragg_e``
==============================  ============  ============
Period (ns)                     8.87784       8.87784
Setup WNS, slow (ns)            +0.074774     +0.058509
Hold WNS, fast (ns)             +0.039423     +0.034577
Power, typical (mW)             15.353        15.556
Workload energy (nJ)            174,159       176,465
Die area (um2)                  3,512,838     2,984,120
Wire length (um)                4,159,640     4,814,133
IR drop                         0.048%        0.074%
==============================  ============  ============

The project's own checks of revision E in the same run passed: the equivalence of its synthesized netlist, the floorplan, pin-span, band, scan and feed targets on the placed and routed layouts and their bad inputs, the clock root's gate area (1.9344 um²), the banned-cell reports (0), scan shift through 8 chains of 653 or 654 flip-flops and the four-state checks, the port clock report against revision D, the port trace compare on eight runs and its planted case, the seven spoiled reset cases, and the interface comparison with revision D's views of the same run and its bad inputs. Revision E's layout picture in the README comes from this run (``make picture-e``).

Not checked
-----------

The placed netlist's equivalence with the RTL (``make e-equivalence-placed``) is not part of ``make signoff-e``; CI ran it on commit 02a0585.
