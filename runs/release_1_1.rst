Release 1.1
===========

Release 1.1 was made from a fresh clone of commit 7d6958a, placed beside the locked limits so that the lock check had something to compare, with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` ran the whole flow of both databases, the project's own checks, the hand-off views with the pin access trial, both sign-off runs, and then the tests and size gate of ``bragg_scan``. It took 44 minutes (``real 43m59s``).

::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    pin access: 184 of 184 signal pins reached, 0 router violations
    scan-unit: PASS
    bearing_accuracy: PASS
    SIGNOFF PARTIAL bragg_scan (not signed off): 5 passed
    size_gate: at least 4077 changed cells, 8.19% of the start database's 49790 standard cells, budget 2490 (5.0%)
    size_gate: FAIL the change is larger than the ECO budget

The lock check compared the limits with the locked copy and passed on both levels, and the record check found every figure within its tolerance of ``runs/signoff.csv``. The figures are those of release 1.0 to the last digit:

================================  ===========  ===========
Figure                            ``bragg``    ``bragg_eco``
================================  ===========  ===========
Setup WNS, slow (ns)              +0.391624    +0.279845
Hold WNS, fast (ns)               +0.064305    +0.068759
Placed standard cells             49,393       49,790
IR drop                           0.050%       0.050%
Power, typical (mW)               16.85        17.02
Changed cells of the kit update   -            1.61%
================================  ===========  ===========

The floorplan check met every target on both routed layouts, and the feed file equalled the generated one and lay on the straps of both. The tests of ``bragg_scan`` passed (bench 10 of 10, coverage 99.7% and 99.4%, mutants 28 of 30 and 17 of 20, the solver unit testbench and the bearing accuracy), and its size gate failed as ``signoff/pending`` lists, which make reports without stopping.

CI ran ``.ci/run`` in a fresh clone of the same commit with an empty HOME: ``9 passed, 0 failed`` in 8 minutes.
