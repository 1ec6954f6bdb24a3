Release 1.2
===========

Release 1.2 was made from a fresh clone of commit c223eef, placed beside the locked limits so that the lock check had something to compare, with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` ran the whole flow of both databases, the project's own checks, the hand-off views with the pin access trial, both sign-off runs with the ECO database on the PDK's cell Liberty 0.1.4, the Liberty what-if of both databases, and then the tests and size gate of ``bragg_scan``. It took 52 minutes (``real 52m25s``).

::

    SIGNOFF PASS bragg: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bragg_eco: 31 passed; not applicable: rebuilt, levels, faults
    eco_count: added 414, removed 0, resized 408, 822 changes against a budget of 2467
    eco_count: kit update: added 397, removed 0, resized 397, 794 changes
    eco_count: Liberty repair: added 17, removed 0, resized 11, 28 changes
    pin access: 184 of 184 signal pins reached, 0 router violations
    pin_compare: antenna figures differ on 3 pins: scan_in[1], scan_in[2], scan_in[3]
    pin_compare: PASS pins and pin order unchanged
    SIGNOFF PARTIAL bragg_scan (not signed off): 5 passed
    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)
    size_gate: FAIL the change is larger than the ECO budget

The lock check compared the limits with the locked copy and passed on both levels, and the record check found every figure within its tolerance of ``runs/signoff.csv``, which the record run of commit a6e698f wrote (runs record "ECO closure on the PDK's cell Liberty"). The frozen database's figures are those of release 1.1 to the last digit:

================================  ===========  ==================  ==================
Figure                            ``bragg``    ``bragg_eco`` 1.1   ``bragg_eco`` 1.2
================================  ===========  ==================  ==================
Cell Liberty                      0.1.3        0.1.3               0.1.4
Setup WNS, slow (ns)              +0.391624    +0.279845           +0.044092
Hold WNS, fast (ns)               +0.064305    +0.068759           +0.026157
Placed standard cells             49,393       49,790              49,807
IR drop                           0.050%       0.050%              0.051%
Power, typical (mW)               16.85        17.02               17.38
Changed cells of the ECO          -            1.61%               1.66%
================================  ===========  ==================  ==================

The Liberty what-if of the run gave each database's sign-off figures with its own revision to 0.1 ps in every mode and corner. With the other revision, ``bragg_eco`` gives +0.4655 ns of setup and +0.0970 ns of hold with 0.1.3, and ``bragg`` gives -0.0326 and -0.0532 ns with 0.1.4, which the integration notes list as a risk of the frozen database alone.

The hand-off views of both databases passed their checks. The models of ``bragg_eco`` differ from its port timing by at most 4.08, 1.29 and 0.80 ps at the slow, typical and fast corners, all on delays, and those of ``bragg`` by 3.54, 1.16 and 0.86 ps. The pins and pin order of the ECO abstract equal those of release 1.1's, apart from the antenna figures of the three scan inputs whose input buffers became delay cells. The pin access trial on the new abstract reached every pin.

The floorplan check met every target on both routed layouts, and the feed file equalled the generated one and lay on the straps of both. The tests of ``bragg_scan`` passed, and its size gate failed as ``signoff/pending`` lists, which make reports without stopping.

CI ran ``.ci/run`` in a fresh clone of the same commit with an empty HOME: ``9 passed, 0 failed`` in 9 minutes.
