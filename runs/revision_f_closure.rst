Revision F closure
==================

Revision F's flow is revision E's with the spares and the thinned stacks, and its closure stage on the routed database is revision E's, with the same hook that buffers nets near their load limit. Four things had to change before it closed, timed as sign-off times it and met its energy goal. This record gives the paths and figures before and after. Figures are sign-off's unless named as the closure stage's.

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

The 14-row layouts moved every pin and were dropped. The first layout of revision F kept (commit 5d939aa) drew 0.232 mW more than revision E, 179,096 nJ on the workload, 0.79% over the goal of 177,700 nJ, and was listed in signoff/pending. Revision E's goal was revision D's energy plus 2%, and revision E used 1.3% of it.

Clock tree cells
----------------

All of that layout's extra power was clock power: the tree had 1,179 cells against revision E's 1,078 for the same 5,227 sinks, while the sequential and combinational groups drew what revision E's did (7.408 and 4.485 mW against 7.422 and 4.470). What was read, from sign-off's power of each instance and the routed DEF:

- The clock wire was not longer: 118.6 mm against revision E's 119.0 mm.
- The spare gates cost little: they joined nets behind the units' clock gates, so the part of those nets' switching that their pins take is below 0.001 mW, and the 80 gates drew 0.043 mW.
- The tree builder made fuller clusters in revision E: 6.8 sinks a leaf against 7.5. The extra cells lay under every unit's gate, 3 to 20 more under each, so they follow the placement rather than one region. Two trials each from revision F's placed database moved nothing: a cluster diameter of 80 and 120 um gave 1,304 and 1,178 cells, and a bound on skew of 0.15 and 0.3 ns gave 1,214 and 1,179.
- The cells' own power did differ: the tree's 148 buffers drew 0.677 mW of internal power of the tree's 1.109 mW. An ``sg13g2_buf_8`` drew 7.5 uW and an ``sg13g2_buf_16`` 8.8 uW of internal power, an ``sg13g2_inv_8`` 0.7 uW and an ``sg13g2_inv_16`` 1.6 uW, since a buffer switches its inner stage on every edge.

The tree builder's cell list was therefore tried at the tree stage from the same placed database, with the flow's power report on placement estimates (slow corner, default activity; the clock group drew 3.85 mW with every cell):

==========================================  ===========  ==============  ===============
Cells of the tree                           Tree cells   Clock group     Setup, tree
==========================================  ===========  ==============  ===============
Every inverter and buffer (first layout)    1,179        3.85 mW         +0.20 ns
Inverters alone                             none         none            none
Inverters, ``sg13g2_buf_1`` to ``_buf_4``   1,249        3.73 mW         +0.17 ns
Inverters, ``sg13g2_buf_1`` and ``_buf_2``  1,300        3.62 mW         +0.14 ns
==========================================  ===========  ==============  ===============

With inverters alone the tree builder stopped (``CTS-0900``: the tree does not reach its root). Revision F takes the last list (``CTS_BUF_LIST`` in ``flow/revision_f/config.mk``, commit 8b4cf8b). On sign-off's power the tree's 1,300 cells draw 0.841 mW of internal power against 1.109 mW, and the clock group 3.486 mW against 3.733 mW, less than revision E's 3.502 mW. The price is a later clock: the slow model's insertion runs from 1.314 to 2.782 ns against 1.195 to 2.458 ns in revision E, so more interface arcs move against revision E's models (runs record "Revision F drop-in"). The closure stage, aimed at 0.09 ns as before, added 6 cells and resized 14, and sign-off reads +0.060 ns.

Figures
-------

``signoff run signoff/bragg_f.toml --record`` through ``make signoff-f SIGNOFF_FLAGS=--record`` on the layout of commit 8b762f7 (layout inputs as in commit 8b4cf8b) ended in SIGNOFF PASS, 30 checks passed. The first layout's run (commit 5d939aa) is beside it:

==========================  ==============  ==============  ==============
Figure                      Revision E      Revision F,     Revision F
                                            first layout
==========================  ==============  ==============  ==============
Setup WNS, slow             +0.059 ns       +0.092 ns       +0.060 ns
Hold WNS, fast              +0.035 ns       +0.038 ns       +0.063 ns
Placed cells                55,760          58,011          57,721 (1,520 spares)
Cell area                   803,625 um²     828,689 um²     831,046 um²
Clock tree cells            1,078           1,179           1,300
Wire length                 4.814 m         4.703 m         4.700 m
Static IR drop              0.074%          0.271%          0.244%
Clock power                 3.502 mW        3.733 mW        3.486 mW
``power_mw``                15.556          15.788          15.568
``workload_energy_nj``      176,465         179,096         176,598
DRC, LVS                    clean           clean           clean
==========================  ==============  ==============  ==============

Revision F is within its energy goal of 177,700 nJ by 0.62%, and the item has left signoff/pending.
