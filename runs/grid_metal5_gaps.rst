Metal5 straps in the gaps between rails
=======================================

The record "Metal5 straps over the core" concluded that a Metal5 strap cannot take current from parallel rails and left the core without Metal5. That reading was wrong. The grid was tried again on the floorplan database of the current netlist, with the grid script alone (read the tap-cell database, define the grids, run the generator and the SRAM supply check), so that each variant took a few seconds.

The first variant put a VSS strap and a VDD strap, 2.0 um wide, each straight over a rail of its own net (centres 18.90 and 22.68 um, then every 75.6 um). The generator stopped as before::

    [WARNING PDN-0178] Remaining channel (12.0000, 11.1200) - (675.8400, 30.4600) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (12.0000, 86.7200) - (675.8400, 106.0600) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Read against the geometry, each channel spans the two rails under the straps of one pair (18.90 and 22.68 um) and reaches out to the next rails that still had a stack (11.12 and 30.46 um are the edges of the rails at 11.34 and 30.24 um). The generator builds a via stack only where no grid shape on an intermediate layer (Metal2 to Metal5) overlaps the stack's footprint, and it makes no exception for a shape of the same net. A strap over a rail therefore removes every stack of that rail, and the rail is left with no connection. The channel repair then has no room for a strap of its own, since the straps fill the channel. The TopMetal1 via stacks, the SRAM halos and the SRAMs' own Metal5 stripes play no part: the same channels appear left of PAT0, where there is no SRAM grid, and the rails that are not covered keep their stacks.

The straps were then put in the middle of the 3.34 um gaps between rails, VSS above a VDD rail and VDD one row higher, with offsets counted from the lowest row. Every rail kept its stack (3,622 stacks on VDD and 3,647 on VSS, as many as without straps), and the grid was built.

=========================================================  ===========================  =====================
Variant (pair every 75.6 um)                               Generator                    Rail stacks VDD/VSS
=========================================================  ===========================  =====================
No core Metal5 (grid as signed off before)                 built                        3,622 / 3,647
2.0 um over rails of their own net                         PDN-0179, 36 channels        not built
As above, with a Metal1 to Metal5 connection               built                        3,296 / 3,321
1.0 um in the gaps                                         built                        3,622 / 3,647
2.0 um in the gaps (kept)                                  built                        3,622 / 3,647
=========================================================  ===========================  =====================

The Metal1 to Metal5 connection joins each covered rail to its strap with one via along the whole rail, 664 um long. That via covers Metal2 to Metal4 in a band 0.44 um tall right across the core, which no upright signal could cross, so it was dropped.

In the kept grid each strap keeps 0.58 um from the Metal5 pads of the neighbouring stacks, against 0.24 um for wide Metal5. There are 20 pairs over the core, cut at the SRAM halos, and the floorplan check reads 346 crossings with TopMetal1 straps for each net, each with its via, and 6.0% of the Metal5 tracks outside the macros. The same check on the placed design of the old grid fails::

    FAIL grid: VDD has 0 core Metal5 straps 2.0 um wide
    FAIL grid: VSS has 0 core Metal5 straps 2.0 um wide
    FAIL grid: core Metal5 straps take 0.0% of the Metal5 tracks outside the macros (at most GRID_M5_SHARE 0.1)

Global route with the new grid
------------------------------

With the straps and nothing else changed, the first global route ended 12 tracks over the adjusted capacity on 12 gcell edges, and 4 edges by 5 tracks after repair, every one with free tracks. The congestion report placed them at the north-west corner of the cosine table on the west die edge (2 of the 4 left after repair), at the north-west corner of HOLD1 in the channel, and in the logic of solver 1 north of the channel.

The edge ones come from the input bus. Its pins are beside band A, but the placer put the window of the ingest south of the middle row, under the cosine table (input buffers at y = 555 to 590 um, pins at y = 740 to 1,124 um), so the bus crosses the middle row. The wires nearest the west edge took the 12 um strip between the die edge and the cosine table, which holds about 20 upright tracks. Holding the ingest in band A with a region was tried once: 2,828 nets between the ingest and the logic south of the middle row then had to cross the row, and global routing failed with overflow on 15% of the die, so the region was dropped.

The kept fix blocks the strip for signals, so the bus crosses through the 180 um gap beside the cosine table, and lays partial placement blockages of 35% within 100 um of both mouths of the gap and of the channel, where the wires between the bands meet the pins of the cells placed there. A later reading of the routed database found these four areas empty of cells, not at 35% (runs record "Ingest window path after the Metal5 straps"). Blocking the strip east of HOLD1 as well moved that traffic to the TopMetal1 columns beside HOLD1, where the via stacks take four of the 23 horizontal tracks of a gcell, and gave 8 edges after repair, so it was dropped.

=====================================================  ===================  =====================  ===================
Global route (adjustments unchanged)                   First route          After repair           Setup slack (flow)
=====================================================  ===================  =====================  ===================
Old grid, signed off at bb7b23c                        13 edges             10 edges, 1 or 2       +0.63 ns
Core Metal5 straps                                     12 tracks, 12 edges  5 tracks, 4 edges      +0.69 ns
Straps, ingest held to band A                          failed, 15% of die   not reached            not reached
Straps, both edge strips blocked, mouths thinned       25 edges             8 tracks, 8 edges      not read
Straps, west strip blocked, mouths thinned (kept)      8 tracks, 8 edges    4 tracks, 4 edges      +0.33 ns
=====================================================  ===================  =====================  ===================

The kept run still starts detailed routing 4 tracks over the adjusted capacity on 4 gcell edges, one track each, at the north-east corner of the cosine table, north of HOLD0 and HOLD1 and south of HOLD1, all with free tracks. This is listed as open. The detailed router ended with no violation in every run above that reached it.

Sign-off checks on the kept run
-------------------------------

The layout checks of sign-off were run on the kept layout alone (``--only`` placement, macros, grid, routing, antenna, power, ir, drc, lvs, parasitics, slack, clocks and electrical, in a copy of the configuration that names this run's DEF and GDS). All 13 passed::

    PASS  drc          3 of 3 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 453 s
    drop/VDD  0.026167 % (at most 3), 0.314 mV at clkbuf_7_19__f__1324_ (1663.66, 378.501)
    drop/VSS  0.02425 % (at most 3), 0.291 mV at clkbuf_5_4_0__1324_ (1644.46, 381.493)

==========================  =====================  ========================
Figure                      Old grid (bb7b23c)     Core Metal5 straps (kept)
==========================  =====================  ========================
Static drop, worst rail     0.052%                 0.026%
Setup slack (sign-off)      +0.569 ns              +0.393 ns
Hold slack (sign-off)       +0.071 ns              +0.069 ns
Power on the workload       17.2 mW                16.7 mW
Kit DRC markers             0                      0
Placed standard cells       48,621                 48,476
==========================  =====================  ========================

The functional, logic and timing-constraint checks were not part of this run. They are judged in the whole sign-off run of the rebuilt design.

Narrow rail stacks
------------------

In the kept run the overflow left after repair lay in the columns under the TopMetal1 straps, where the global router counts fewer tracks. A rail's via stack was as wide as its strap, 3.57 um, and so took seven upright tracks of Metal2 and of Metal4 at every rail along the whole height of the core. The stacks were cut to three cuts (1.11 um wide, ``add_pdn_connect -max_columns``), which allow 1.2 mA a stack against about 4 uA for an average stack. All upright overflow went away::

    Metal2          293021         71759           24.49%             0 /  0 /  0
    Metal3          383068        129606           33.83%             1 /  0 /  4
    Metal4          498025        112480           22.55%             0 /  0 /  0
    Metal5          850401        169095           19.88%             0 /  0 /  0

What is left is horizontal, at TopMetal1 columns next to HOLD1 and north of the channel. There the Metal3 and Metal5 pads of the stacks, on the rails' own tracks, each take three horizontal tracks. Moving the VDD straps half a pitch away from the VSS straps, so that no gcell holds both columns, doubled the columns and gave 11 edges after repair, so the pairs were kept.

=====================================================  ===================  =====================  ===================
Global route                                           First route          After repair           Setup slack (flow)
=====================================================  ===================  =====================  ===================
Kept run above, stacks as wide as the straps           8 tracks, 8 edges    4 tracks, 4 edges      +0.33 ns
Stacks of three cuts (kept)                            4 tracks, 4 edges    3 tracks, 3 edges      +0.35 ns
Stacks of three cuts, VDD straps half a pitch over     15 tracks, 15 edges  11 tracks, 11 edges    +0.20 ns
=====================================================  ===================  =====================  ===================

Detailed routing therefore still starts 3 tracks over the adjusted capacity on 3 gcell edges, each with free tracks, and this stays listed as open. The detailed router ended with no violation.
