Revision G trial of the two PAT places
======================================

Revision G holds the two pattern tables in one 1024x64 macro, which stands alone in the south row in MX with its pins facing band B. The plan names two places for it: PAT0's released x in revision F (685.92 um) and flush with the core's west edge. Both were run through global routing with revision G's first flow (the settings of commit c447061 with ``G_PAT_PLACE`` set to ``released`` or ``west``, four threads each, side by side) and judged by the broadcast's wire length, the read path's slack, the overflow and the bands' fill. Revision F's flow was run again at four threads beside them and gave its released 5,728 tracks exactly, and the released place run twice gave the same layout, so the figures repeat.

Figures
-------

Slack is at the slow corner. Wire lengths are those of global routing. The read path runs from PAT's ``A_DOUT`` pins to the capture registers, and the broadcast from the broadcast registers to both solvers.

=================================================  ===================  ===================  =================
Figure                                             PAT0's x (kept)      Flush west           Revision F
=================================================  ===================  ===================  =================
Broadcast registers to the solvers                 71.9 mm              122.2 mm             --
Capture to broadcast registers                     13.3 mm              22.7 mm              --
Macro pins to capture registers                    7.2 mm               4.3 mm               51.1 mm
Read path slack, placed                            +0.223 ns            +0.504 ns            +0.417 ns
Read path slack, after the tree                    +1.066 ns            +1.113 ns            --
Read path slack, global route                      +0.929 ns            +1.287 ns            +1.007 ns
Broadcast to solvers slack, global route           +3.123 ns            +2.953 ns            --
Tracks over adjusted capacity, 30 router rounds    1,268                1,073                5,728
Metal2 to Metal4 congestion, first pass            1,383                972                  5,834
Tracks over adjusted capacity, 100 router rounds   838                  1,073                --
Band fill after placement, A and B                 0.499, 0.593         0.498, 0.590         0.501, 0.637
Placed cells (spare cells)                         54,685 (1,558)       54,581 (1,539)       54,786 (1,520)
Spare clusters                                     82                   81                   80
Clock tree cells                                   1,223                1,638                1,300
Total wire, global route                           5.65 m               5.40 m               5.82 m
=================================================  ===================  ===================  =================

Revision F's read path is that of its two 512x64, whose read data went from the macros' capture registers straight to the solvers (115.0 mm).

Decision
--------

PAT is kept at PAT0's released x. Its broadcast takes 41% less wire and its clock tree 415 fewer cells than flush west, and both count against an energy goal that leaves about 0.3% for the new registers and wires. Flush west, the macro's pins lie far from both solvers, the broadcast registers are pulled west with the capture registers, and the tree must reach a spread of registers across band B. The read path closes with room at both places after the tree. Flush west had 4% less wire in all and 195 fewer tracks over at the router's stock settings, but with 100 rounds PAT0's x ends lower (838 against 1,073).

Overflow
--------

Global routing must end with no overflow against revision E's layer adjustments before detailed routing. Three attempts were made on PAT0's place, each read from the congestion map of the one before.

==============================================================================  ===========
Attempt                                                                          Tracks over
==============================================================================  ===========
Baseline, 30 router rounds                                                       1,268
1. Global placement swelling cells harder where routes crowd                       1,914
2. 100 router rounds instead of 30                                               838
3. Attempt 2, and a lower density allowed beside the middle row's openings       2,506
==============================================================================  ===========

Every crowded edge of the baseline had free tracks beside the adjusted capacity, so the router was given more rounds to move wires off them (attempt 2), which revision G keeps (``GLOBAL_ROUTE_ARGS``). Attempts 1 and 3 spread the cells and lengthened the wires through the same crossing and were dropped.

What is left lies at one crossing. Of the 838 tracks, 346 are horizontal in band A in a column at x of about 1,370 to 1,400 um, at the north-west corner of the channel between HOLD0 and HOLD1, 193 are vertical inside that channel, 92 lie at the east pin column and about 113 in band B. The wires that funnel there run from band A's west half to band B's east half: about 211 nets of the ingest unit's configuration and readback to the output unit, the holding buffers' read data to solver 0, and the FFT's wires to SPEC2 and HOLD0. The gap beside the cosine table carries almost nothing (18 tracks). A fourth fix would move that traffic to the gap or narrow the interface from the ingest unit to the output unit in the RTL, and neither is a layout setting, so the 838 tracks stand listed beside revision F's 5,728. Detailed routing ends with no violation.

Maps
----

``doc/images/bragg_g_congestion.png`` shows revision G's overflow after the tree on its routed layout's macros, drawn by ``scripts/congestion_map_g.py`` (``make g-congestion-map``), red for horizontal and blue for vertical, beside revision F's in ``doc/images/bragg_f_congestion.png``. The router's congestion report that the map draws counts 800 tracks over on 516 crowded edges, where the router's log gives 838 tracks over; the difference was not traced.

Not run
-------

The flush west place was not taken past global routing, and its power was not measured on the workload. A power estimate at the default toggle rate (not the workload) gave 4.94 mW for PAT0's x against 5.21 mW flush west, most of it in the clock.
