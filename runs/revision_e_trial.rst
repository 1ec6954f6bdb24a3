Revision E trial
================

Revision D's RTL was laid out in revision E's flow, in the die of 2,370.72 x 1,258.74 um, through global routing after the tree and its repair. Every run took the same synthesized netlist (46,975 cells, 648,130 um2) and ran at 7 or 8 threads, except the last one at 3. The first floorplan stopped in global placement: with the ingest's region ending at x = 600 um, its cells needed 96,359 um2 on 92,897 um2 of rows (GPL-0301). The ingest's region was taken to x = 900 um, and the memory wrappers were given to the region that faces most of their macro's pins.

Overflow is given twice. The placed figure comes from ``make e-global-route`` (``flow/congestion.tcl``, the placement's layer adjustments). The figure after the tree is the flow's own global route, with the adjustments of ``flow/grt_setup.tcl``. Both count the tracks over the adjusted capacity, on edges that all had free tracks.

Runs
----

=======  ==========================  ===============  ===============  =============  ==================  ==============
Run      Band A / band B (um)        FFT region (um)  Placed overflow  After the tree  Die above 100%      Slack at GR
=======  ==========================  ===============  ===============  =============  ==================  ==============
1        207.86 / 309.06 (filled      900 to 2,120     18,688           not run        5.4% (placed)       not run
         alike)
2        230.54 / 286.38 (6 rows)     900 to 2,338     11,539           8,166          3.9%                +0.187
3        as 2, PLACE_DENSITY 0.58     900 to 2,338     13,606           10,485         3.3% (placed)       -0.596
A        245.66 / 271.26 (10 rows)    900 to 2,338     9,389            7,245          2.4% (placed)       +0.199
C        260.78 / 256.14 (14 rows)    900 to 2,338     7,670            5,791          1.1% (placed)       +0.196
F        283.46 / 233.46 (20 rows)    900 to 2,338     6,344            4,910          not read            +0.009
Final    245.66 / 271.26 (10 rows,    900 to 2,338     11,316           9,702          3.5%                +0.004
         setup repaired to zero)
=======  ==========================  ===============  ===============  =============  ==================  ==============

Slack at GR is the flow's clock slack after its repair at global routing, at the slow corner, with the repair margin taken off (0.08 ns, zero in the final run). Revision D's placed database of release 4.0, routed by the same script, reads 20,958 tracks (10,932 of them on Metal2), and its flow ended at 1,801.

Congestion
----------

With both bands filled alike (run 1), the overflow lay in band A (14,308 tracks, 77%), in the channels of the north row and above it (2,498), at the middle row (1,254) and in band B (616). Horizontal edges took 13,022 of band A's 14,308. Between x = 800 and 1,400 um, the nets on the crowded edges were the FFT's own (645 of the 3,000 most named), the ingest's, the spectrum buffers' request merge at the top level, and repair buffers. Band A is the band through which the FFT, the three spectrum buffers, the three holding buffers and the cosine table exchange data, all of it east to west once the band is too low to stack the ingest under the FFT, as revision D does. Metal3 carried 6,674 of the 8,166 tracks of run 2, and Metal5 2,119.

Run 3 spread the cells further, which lengthened the FFT's nets: both overflows grew and setup failed. Each 4 rows moved from band B to band A took about 800 tracks off the overflow after the tree while band B stayed below 700. At 20 rows band B's solvers lost their margin (+0.009 ns). Run C was kept: 14 rows, both bands about 258 um tall.

The map of the released layout's overflow after the tree (``make e-congestion-map`` on the record build of commit b4fc721, red for horizontal and blue for vertical edges, grey for the macros) shows where it lies. It is drawn from the congestion report that the flow writes at global routing, which counts 10,885 tracks over; the stage's last count is 9,702.

.. image:: ../doc/images/bragg_e_congestion.png
   :width: 640
   :alt: Global routing overflow of revision E: streaks of horizontal overflow in both bands and vertical overflow at the channel mouths

The horizontal overflow runs in upright streaks at the pitch of the TopMetal1 straps. Of its 9,314 tracks on that map, 5,839 (63%) lie within 14.4 um of a strap pair, a strip that is 38% of the width. Under every strap the grid joins each Metal1 rail to TopMetal1 by a via stack three cuts wide, one stack every row, and the stacks take horizontal tracks on Metal3 and Metal5 where the bands' east-to-west wires need them. Revision D's taller band A had the same stacks and more rows to spread its wires over. The grid is revision D's and was not changed for revision E; a grid with fewer stacks would have to be signed off again for IR drop and current.

Run C routed in detail with no violation after 8 iterations, and its closure stage ended at +0.052 ns on the flow's estimate. Its energy missed the goal, and the released layout moves 10 rows, not 14, with setup repaired to zero (runs record "Revision E closure"). That layout's 9,702 tracks over the adjusted capacity after the tree are listed as open. Detailed routing ended with no violation after 8 iterations. The two openings of the middle row are not the cause: they carry 644 crossing nets on 976 tracks at the global router's adjusted capacity (runs record "Revision E floorplan").

Worst paths of run C
--------------------

Read by ``make e-classes`` with sign-off's functional constraints at the slow corner.

=======================  =================  ================  ===============================================================
Class                    Placed (ideal)     After the tree    Worst path placed
=======================  =================  ================  ===============================================================
Registers                -1.842 (159)       +0.221            ``u_ingest.u_window.product0[14]`` to ``u_spec1.wdata_q[31]``
West inputs              -0.918 (12)        +0.621            ``s_axis_tvalid`` to ``u_ingest.u_registers.errors[15]``
Memory outputs           +0.161             +0.789            ``u_spec0.u_macro/A_DOUT[2]`` to ``u_spec0.rdata[2]``
``rst_n`` to ready       +0.231             -0.307            ``rst_n`` to ``s_axis_tready``
Reset                    +1.574             +3.008
Clock gate enables       +1.766             +1.280
East outputs             +2.610             +2.285
Memory inputs            +6.589             +5.425
=======================  =================  ================  ===============================================================

The figure in parentheses counts the failing endpoints. After the tree the report could not name the start of most paths, so the west inputs and the memory outputs are read from their units (``u_ingest.u_registers`` and ``u_spec0``). The ready path reads worse after the tree because this timer gives the reference register's clock its on-chip variation at both ends, which sign-off does not (specification, Revision D).

Not checked
-----------

The runs differ in the band split and in one setting each, and were not repeated at another thread count. Run F's share of the die above 100% was not read.
