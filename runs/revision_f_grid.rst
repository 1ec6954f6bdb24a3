Revision F grid and overflow
============================

Revision E's global route ended 9,702 tracks over the adjusted capacity, 63% of it within 14.4 um of the TopMetal1 strap pairs, whose three-cut stacks in every row took Metal2 to Metal5 tracks beside the straps. Revision F thins the stacks to what the current needs (specification, Revision F) and must then reach zero overflow before detailed routing, counted with revision E's layer adjustments, or list what is left with its map and cause after three different attempts. It did not reach zero. Each attempt below was run through global routing with revision E's adjustments (Metal2 0.65, Metal3 0.5, 0.15 above) and read from the router's final report, after the repair at global routing.

Attempts
--------

=========================================  ===========  =========  =========  =========  =========
Layout                                     Tracks over  Metal2     Metal3     Metal4     Metal5
=========================================  ===========  =========  =========  =========  =========
Revision E, release 5.0                    9,702        1,309      7,184      262        2,130
1. Stacks thinned (revision F as kept)     5,934        929        4,559      200        981
2. And 14 rows in band A, not 10           3,173        664        3,495      83         657
3. 2, and band A held to 55% under SPEC2   3,728        698        3,876      131        755
=========================================  ===========  =========  =========  =========  =========

"Tracks over" is the router's count of tracks over the adjusted capacity (``GRT-9010``). The layer columns are the router's congestion sums on the crowded gcell edges, whose totals read 10,885, 6,669, 4,899 and 5,460. Every crowded edge had free tracks. Metal2 to Metal4 together, where the metal-only changes route, fell from 8,755 in revision E to 5,688 in revision F as kept. Attempts 2 and 3 had the spare clock gates as sinks of the tree builder, and attempt 1 with them read 5,726 tracks.

1. Stacks. One stack in four straps with two cuts a level, every rail piece keeping its end stacks, took 62% of revision E's Metal2 to Metal5 pads beside the straps away (5,440 stacks to 2,073). The streaks along the strap pairs in revision E's map are gone: the share of the overflow within 14.4 um of a strap pair fell from 63% to 56%, about the share of the die that lies there. What is left lies in band A, between the FFT, the spectrum buffers and HOLD0, horizontal on Metal3.
2. Band split. With the streaks gone, about three quarters of the overflow lay in band A. Four more rows moved from band B to band A took 2,553 tracks off. The pin script spreads the pins along the bands, so every pin moved, by up to 14.7 um (``make handoff-f-compare``: ``73 of 73 east pins moved ..., largest +0.000, -14.700 um``), and revision F would no longer be a drop-in. A hook that spread the pins with the middle row lifted back to revision E's place kept them, but that layout read -1.080 ns (total -78 ns) on its extracted wires and the closure stage moved 161 start cells and stopped. The split was dropped.
3. Region. The map of attempt 2 shows what is left as one block under SPEC2, whose pins face the FFT's datapath there. A partial blockage held the cells under SPEC2, across band A's height, to 55% during the first global placement, and revision E's incremental pass then placed again from there with the mouths alone in force. The overflow grew by 555 tracks, because the datapath spread to both sides of the window and its wires to SPEC2's pins crossed the window anyway. The blockage was dropped.

Revision F keeps attempt 1, 5,934 tracks over, listed. Detailed routing of it ended with no violation. The layout kept with the later tree of inverters and small buffers (runs record "Revision F closure") ends 5,728 tracks over, with congestion sums of 903, 4,776, 155 and 1,060 on Metal2 to Metal5 (5,834 on Metal2 to Metal4), and its detailed routing also ends with no violation.

Maps
----

``doc/images/bragg_e_congestion.png`` shows revision E's overflow and ``doc/images/bragg_f_congestion.png`` revision F's as kept (the layout of the record build of commit 8b762f7), both drawn by ``scripts/congestion_map.py`` over the routed layout's macros (``make e-congestion-map`` and ``make f-congestion-map``), red for horizontal and blue for vertical.

IR drop
-------

=============================  ==============  ==============
Figure                         Revision E      Revision F
=============================  ==============  ==============
Stacks of VDD and VSS          2,717, 2,723    1,036, 1,037
Static IR drop (sign-off)      0.074%          0.244%
=============================  ==============  ==============

Revision F's first layout (commit 5d939aa), with the same grid, read 0.271%.

The drop is within the specification's derivation (0.83% at most at the densest rail) and the 3% limit.

Wire length
-----------

=============================  ===========  ===========  ===========
Figure                         Revision D   Revision E   Revision F
=============================  ===========  ===========  ===========
Routed wire length (sign-off)  4.160 m      4.814 m      4.700 m
=============================  ===========  ===========  ===========

Revision F's first layout read 4.703 m.
