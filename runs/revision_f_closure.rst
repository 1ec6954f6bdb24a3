Revision F closure
==================

Revision F's flow is revision E's with the spares and the thinned stacks, and its closure stage on the routed database is revision E's, with the same hook that buffers nets near their load limit. Three things had to change before it closed and timed as sign-off times it, and one target is still missed. This record gives the paths and figures before and after. Figures are sign-off's unless named as the closure stage's.

Spare clocks and legalization
-----------------------------

With the spare clock gates as sinks of the tree builder, the first routed database read -0.829 ns of setup on the extracted wires, against revision E's -0.334 ns at the same point. The worst path ran in solver 0 from the step counter to the multiplier's operand register and ended in an ``sg13g2_a21oi_1`` driving 118 fF across 457 um, with a slew of 1.53 ns at the flip-flop::

    5  0.055  0.846  0.783   4.446 ^ g_solver[0].u_solver._05226_/Y (sg13g2_o21ai_1)
    1  0.118  1.531  1.244  11.076 ^ g_solver[0].u_solver.u_mac._10792_/Y (sg13g2_a21oi_1)
                            -0.829   slack (VIOLATED)

The closure stage repaired setup to +0.05 ns in each round, but then could not place the resized cells where they stood, beside the fixed clusters::

    eco: legalization round 3, 6 resized cells did not fit in place
    eco: legalization round 4, 249 resized cells did not fit in place
    eco: FAIL resized cells still do not fit in place after four rounds

With four more rows in band A the stage closed, and revision F signed off in everything but its energy: 16.387 mW and 185,889 nJ against at most 177,700 nJ. The tree had 1,256 buffers against revision E's 1,078, because each spare gate, far from the other ungated sinks, took a branch of its own, and the clock power rose from 3.502 to 4.297 mW.

The tree is now built without the spare gates, and the post-tree hook joins each gate to the nearest net of ``clk``'s tree that drives fewer than eight sinks through an even count of inverters. Only 16 leaves of ``clk`` itself had room, because nearly every register sits behind a unit's clock gate, so the hook takes any net of the tree, behind a unit's gate too. With revision E's band split, which keeps the pins (runs record "Revision F grid and overflow"), the closure stage then closed in three rounds::

    spares: 80 clock gates joined to the tree of clk, the farthest 146.4 um from a pin of its net
    eco: split, extracted           setup  -0.430 ns (total   -4.382), hold  -0.001 ns (total  -0.001)
    eco: legalization round 3, 0 resized cells did not fit in place
    eco: this stage added 14 cells and resized 34

Closure target
--------------

Aimed at revision E's 0.05 ns, the stage read +0.050 ns and sign-off +0.043 ns, below the specification's +0.044 ns. Aimed at 0.06 ns, the stage read +0.073 ns and sign-off +0.039 ns on a path of the same kind, an ``sg13g2_a21oi_1`` driving 96 fF into ``g_solver[0].u_solver.u_mac.b1_in[8]`` with a slew of 1.25 ns. The stage's timer reads such paths 0.007 to 0.034 ns better than sign-off, so revision F aims at 0.09 ns (``F_CLOSE_SETUP``), and sign-off reads +0.092 ns.

Energy
------

==========================  ==============  ==============  ==============  ==============
Figure                      Revision E      Gates sinks,    Gates joined,   Revision F,
                                            14 rows         14 rows         10 rows
==========================  ==============  ==============  ==============  ==============
Clock buffers               1,078           1,256           1,177           1,179
Clock power                 3.502 mW        4.297 mW        3.720 mW        3.733 mW
Spare cells' power          none            0.139 mW        0.039 mW        0.043 mW
``power_mw``                15.556          16.387          15.757          15.788
``workload_energy_nj``      176,465         185,889         178,741         179,096
==========================  ==============  ==============  ==============  ==============

The 14-row layouts moved every pin and were dropped. Revision F draws 0.232 mW more than revision E, 179,096 nJ on the workload, 0.79% over the goal of 177,700 nJ. The tree has 101 buffers more than revision E's (0.23 mW of clock power), which reach the spare gates' nets and the rest of the tree around the clusters, and the gates draw 0.043 mW. Revision E's goal was revision D's energy plus 2%, and revision E used 1.3% of it. No power recovery stage was tried, and the miss is listed in signoff/pending.

Figures
-------

``signoff run signoff/bragg_f.toml --record`` on the layout of commit 5d939aa ended in SIGNOFF OPEN, with the energy goal the only open item:

==========================  ==============  ==============
Figure                      Revision E      Revision F
==========================  ==============  ==============
Setup WNS, slow             +0.059 ns       +0.092 ns
Hold WNS, fast              +0.035 ns       +0.038 ns
Placed cells                55,760          58,011 (1,520 spares)
Cell area                   803,625 um²     828,689 um²
Wire length                 4.814 m         4.703 m
Static IR drop              0.074%          0.271%
``power_mw``                15.556          15.788
``workload_energy_nj``      176,465         179,096
DRC, LVS                    clean           clean
==========================  ==============  ==============
