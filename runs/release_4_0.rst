Release 4.0
===========

Release 4.0 is commit 42796e9. The run that made it was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder. It took 114 minutes on 15 cores. Before it, revision D's figures were recorded by ``make signoff-d SIGNOFF_FLAGS=--record`` in a clean checkout of commit cdaef6a (about 50 minutes, SIGNOFF PASS, 30 checks), and the commits between change only ``runs/signoff.csv`` and documents. CI (``.ci/run``, empty HOME) passed 10 steps with none failed in 9 minutes in a fresh clone of commit cdaef6a, and in 10 minutes in a fresh clone of commit 9cb5f8d, which adds the equivalence of revision D's synthesized netlist.

Verdicts
--------

The last lines of each sign-off run::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_d: 31 passed; not applicable: frozen, rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision D's sign-off report, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        42 of 42 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  power        3 of 3 items passed, 404 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  lvs          12 of 12 items passed, 525 s
    PASS  drc          3 of 3 items passed, 533 s
    PASS  mutants      2 of 2 items passed, 591 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       25 of 25 items passed, 95 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_d: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

``bragg``, ``bragg_eco``, ``bragg_b`` and ``bragg_c`` gave release 3.0's figures to the last digit, and their record checks passed. Revision D's equal its record run's:

==============================  ============  ============  ============  ============  ============
Figure                          ``bragg``     ``bragg_eco`` ``bragg_b``   ``bragg_c``   ``bragg_d``
==============================  ============  ============  ============  ============  ============
Period (ns)                     9.765625      9.765625      9.765625      9.765625      8.87784
Setup WNS, slow (ns)            +0.391624     +0.044092     +0.183778     +0.051754     +0.074774
Hold WNS, fast (ns)             +0.064305     +0.026157     +0.068091     +0.048023     +0.039423
Power, typical (mW)             16.852        17.379        18.335        14.282        15.353
Workload energy (nJ)            -             -             228,788       178,220       174,159
==============================  ============  ============  ============  ============  ============

The project's own checks of revision D in the same run passed: floorplan, band and scan targets on the placed and routed layouts, the clock root's gate area (1.9344 um²), the banned-cell reports (0), scan shift through 8 chains of 653 or 654 flip-flops and the four-state checks, the port clock report against revision C, the port trace compare on eight runs and its planted case, both proofs and their planted cases, the seven spoiled reset cases, and the drop-in comparison with revision C's views of the same run (1,448 arcs, each listed). Revision D's layout picture in the README comes from this run (``make picture-d``).

Not checked
-----------

The equivalence of revision D's synthesized netlist with its RTL (``make d-equivalence``) joined ``make signoff-d`` after commit 42796e9, so this run did not make it; it was run on the main checkout's identical netlist and by CI on commit 9cb5f8d.
