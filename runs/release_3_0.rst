Release 3.0
===========

Release 3.0 is commit 93c9850. The run that made it was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, with ``build/`` linked to an empty folder. It took 95 minutes on 15 cores. Before it, revision C's figures were recorded by ``make signoff-c SIGNOFF_FLAGS=--record`` in a clean checkout of commit 240134a (51 minutes, SIGNOFF PASS, 30 checks), and the commits between change only documents, the tool folder's checksum list and CI's order of steps. CI (``.ci/run``, empty HOME) passed 9 steps with none failed in 9 minutes in a fresh clone of commit 93c9850.

Verdicts
--------

The last lines of each sign-off run::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bragg_b: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels

``bragg_scan`` ran its RTL checks and its size gate, which failed as ``signoff/pending`` lists::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)

Revision C's sign-off report, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 119 s
    PASS  power        3 of 3 items passed, 537 s
    PASS  drc          3 of 3 items passed, 508 s
    PASS  lvs          12 of 12 items passed, 584 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 815 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       23 of 23 items passed, 104 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bragg_c: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

``bragg``, ``bragg_eco`` and ``bragg_b`` gave release 2.0's figures to the last digit, and their record checks passed:

==============================  ==============  ==============  ==============  ==============
Figure                          ``bragg``       ``bragg_eco``   ``bragg_b``     ``bragg_c``
==============================  ==============  ==============  ==============  ==============
Setup WNS, slow (ns)            +0.391624       +0.044092       +0.183778       +0.051754
Hold WNS, fast (ns)             +0.064305       +0.026157       +0.068091       +0.048023
Power, typical (mW)             16.852          17.379          18.335          14.282
Workload energy (nJ)            -               -               228,788         178,220
==============================  ==============  ==============  ==============  ==============

The project's own checks of revision C in the same run passed or missed only where ``signoff/pending`` lists: floorplan, band and scan targets, the clock root's gate area (1.9344 um²), the banned-cell reports (0), scan shift and four-state checks, the seven spoiled reset cases, the port trace compare on eight runs and its planted case, the correlation and recovery bad-input cases, and the drop-in comparison with revision B's views of the same run (940 arcs, each listed). The port clock comparison missed as listed (``bragg_c_port_clock``). Revision C's layout picture in the README comes from this run (``make picture-c``).
