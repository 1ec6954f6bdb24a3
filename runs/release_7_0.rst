Release 7.0
===========

Release 7.0 adds revision G (``bragg_g``) and signs every level off in one ``make signoff SIGNOFF_FLAGS=--release`` (``SIGNOFF_JOBS`` 3), run in a fresh clone of commit 9d84316 placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder. It ran from 13:23 to 17:28, 4 hours and 4 minutes on 15 cores, with the levels in three lanes.

A first start of the same run on commit 697f031 was stopped after 13 minutes: revision B's checks began before the views of the frozen database's ECO, which its drop-in comparison reads, and failed on the missing file. Commit 9d84316 makes revision B's checks wait for those views and moves revision E's checks to the second lane.

Timeline
--------

==================  ===================================================  =============  =============
Lane                Step                                                 Start          End
==================  ===================================================  =============  =============
Layouts and views   revisions B, C, the frozen database and its ECO,     13:23          14:18
                    D, E, F, metal revision 2 and G
Checks, first       revision B, the frozen database, its ECO and         13:41          16:43
                    ``bragg_scan``, revision G
Checks, second      revisions C, D, E, F and metal revision 2            13:36          17:28
==================  ===================================================  =============  =============

The layout lane built every database again at its own thread count. Revision F's and revision G's routed DEF and final netlist are byte for byte those of release 6.0's run and of revision G's record run.

Disk
----

Sign-off's fault check copies the project for every planted fault, up to 3 GB a copy, and at 16:40 the checks of revision F and of revision G ran their fault checks side by side while the machine's disk also held the build folders of earlier runs. The disk filled, and both fault checks ended in ERROR on copies that could not be written (``No space left on device``), so ``f-checks`` and ``g-checks`` stopped at their sign-off runs with SIGNOFF FAIL on the fault check alone (30 passed). Every other check of both had passed, and so had every project check of both levels before the sign-off run. The folders of earlier runs were removed, and the two sign-off runs were made again in the same clone on the databases of the same run, ``signoff run signoff/bragg_f.toml -j 4 --release`` and ``signoff run signoff/bragg_g.toml -j 4 --release``, from 16:46 beside the second lane's metal revision 2. The power breakdowns that follow the sign-off run in ``f-checks`` and ``g-checks`` were run after them. This is a departure from one run for every level, and it stands listed.

Verdicts
--------

The make run's last lines (``build/levels/``)::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_d: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_e: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL bragg_f (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_f_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL bragg_g (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels
    signoff: f-checks FAILED, see build/levels/f-checks.log
    signoff: g-checks FAILED, see build/levels/g-checks.log

The fault checks' first errors::

    ERROR faults       1 of 25 items passed, 85 s
            error trailer_late: the project could not be copied: [Errno 28] No space left on device
    ERROR faults       1 of 32 items passed, 83 s

The repeated sign-off runs of the same databases::

    PASS  faults       25 of 25 items passed, 193 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_f: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       32 of 32 items passed, 347 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_g: 31 passed; not applicable: frozen, rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision G's sign-off report of the repeated run, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 240 s
    PASS  power        3 of 3 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  equiv        6 of 6 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  gatesim      24 of 24 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 1789 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       32 of 32 items passed, 347 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_g: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

Every level's record check passed, so the figures are those of the earlier releases and of revision G's record run:

==============================  ============  ===============  ============
Figure                          ``bragg_f``   ``bragg_f_eco``  ``bragg_g``
==============================  ============  ===============  ============
Setup WNS, slow (ns)            +0.060073     +0.063315        +0.097063
Hold WNS, fast (ns)             +0.063259     +0.063411        +0.038379
Power, typical (mW)             15.568        15.569           15.172
Workload energy (nJ)            176,598       176,611          172,104
Die area (um2)                  2,984,120     2,984,120        2,984,120
Wire length (um)                4,699,665     4,711,260        4,555,196
IR drop                         0.244%        0.244%           0.266%
==============================  ============  ===============  ============

The project's own checks of revision G in the same run passed: its synthesis with the bands' comparison, the equivalence of its synthesized netlist, the copies and cases and their bad inputs, the register file's testbench and the planted faults, the trace compare with metal revision 2 on ten runs and its planted differences, the floorplan, spare and stack checks on the placed and routed layouts with their bad inputs, the banned-cell reports (0), scan shift through eight chains and the four-state checks, the seven spoiled reset cases, the views with every check of the hand-off and the drop-in comparison with revision F's views of the same run. Its power breakdown ran after the repeated sign-off run, with the pattern tables at 0.551 mW of 15.172.

Not checked
-----------

The placed netlist's equivalence with the RTL of revision G (``make g-equivalence-placed``) is not part of ``make signoff``; CI ran it on commit 697f031. The layout picture in the README is drawn from the working build of revision G's record run, whose DEF the release run rebuilt byte for byte.
