Bragg-line current extractor specification
==========================================

The Bragg-line current extractor turns the slow-time samples of one range cell of an HF ocean radar into surface-current records. For each range cell it receives four intervals of 1,024 sweeps from three antennas (two crossed loops and a monopole), windows and transforms each interval, and averages the three auto-spectra and three cross-spectra over the four intervals. It then finds the two first-order Bragg regions in the monopole spectrum, and for every Doppler bin inside them it solves a 3x3 MUSIC problem that gives one or two bearings. A record with the radial velocity and the bearings leaves on the east edge for each such bin, followed by a trailer at a fixed time.

The ports, packets, registers and records are specified in the interface document (Bragg-line current extractor interface). This document specifies the units, their arithmetic, the memories, the schedule, the clocking and the floorplan. The reference model in ``model/`` follows it bit for bit.

Data flow
---------

===========================  ========================================================  ==========================
Unit (module)                Function                                                  Memories
===========================  ========================================================  ==========================
``bragg_ingest``             Packet parser, registers, table loads, readback, window   writes SPEC0..2, COS, PAT0..1; reads COS
``bragg_fft``                In-place FFT of the three antennas, accumulation          SPEC0..2, COS, HOLD0..2
``bragg_search``             First-order peak and region of each window                reads HOLD0
``bragg_solver`` (x N)       Jacobi eigen-decomposition, source count, bearing scan    none (fed by the control unit)
``bragg_control``            Range-cell sequence, slot schedule, solver feeding        reads HOLD0..2 and PAT0..1
``bragg_output``             Records, velocity, trailer, readback                      none
===========================  ========================================================  ==========================

N is the parameter ``NUM_SOLVERS`` of the top module ``bragg`` (1 to 3, set to 2).

A range cell is processed in two phases. In the transform phase each interval is ingested, transformed and accumulated before the next interval is accepted, because the spectrum buffers are single-port and are transformed in place. In the solve phase the search runs once, and the solvers take the bins of the two regions in lockstep slots of exactly 4,096 cycles, so that one read stream of the pattern table serves every solver.

Number formats
--------------

==================  ===============================================================
Quantity            Format
==================  ===============================================================
Sample, spectrum    signed 16-bit real and imaginary parts, stored {re, im} in 32 bits
COS table word      {cos, sin}, signed Q1.15
Window value        unsigned 15 bits, Q0.15
Holding field       signed 21 bits; three fields a 64-bit word at [20:0], [41:21], [62:42]; bit 63 zero
Pattern field       signed Q2.14, four fields a 64-bit word, upper field first
==================  ===============================================================

In the arithmetic below, ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat(n, x)`` limits x to the range of a signed n-bit number, and all intermediate values are exact integers unless a width is given.

Units
-----

.. include:: units/ingest.rst
.. include:: units/fft.rst
.. include:: units/search.rst
.. include:: units/solver.rst
.. include:: units/control.rst
.. include:: units/output.rst

Memories
--------

===========  ================================  =============================================  =====================  ===========================
Instance     Macro                             Contents                                       Written by             Read by
===========  ================================  =============================================  =====================  ===========================
SPEC0..2     RM_IHPSG13_1P_1024x32_c2_bm_bist  antenna samples, then spectrum, {re, im}       ingest, FFT            FFT
COS          RM_IHPSG13_1P_256x32_c2_bm_bist   {cos, sin} of 2πk/1024, k = 0..255             ingest (table load)    ingest (window), FFT
HOLD0        RM_IHPSG13_1P_512x64_c2_bm_bist   {P33, P22, P11}                                FFT (accumulation)     search, control
HOLD1        RM_IHPSG13_1P_512x64_c2_bm_bist   {Re C23, Re C13, Re C12}                       FFT (accumulation)     control
HOLD2        RM_IHPSG13_1P_512x64_c2_bm_bist   {Im C23, Im C13, Im C12}                       FFT (accumulation)     control
PAT0         RM_IHPSG13_1P_512x64_c2_bm_bist   pattern products, bearing b at address b       ingest (table load)    control (broadcast)
PAT1         RM_IHPSG13_1P_512x64_c2_bm_bist   pattern values, bearing b at address b         ingest (table load)    control (broadcast)
===========  ================================  =============================================  =====================  ===========================

In the holding words the first-named field is at [62:42] and the last at [20:0], so HOLD0 holds P11 at [20:0], P22 at [41:21] and P33 at [62:42]. Holding address a = 256 w + j holds bin (WINDOWw_START + j) mod 1,024 of window w.

Each macro sits in a wrapper (``bragg_sram_1024x32``, ``bragg_sram_256x32``, ``bragg_sram_512x64``) that owns its pin registers: the request (enable, write, address, write data) is registered on the way in, and the read data is captured by a bare register at the macro's outputs, with no mux or enable in front of it. A request presented by a user in cycle t is registered at the edge that ends cycle t, performed by the macro at the next edge, and its read data is captured one edge later, so the user sees it in cycle t + 3 and it stays there until the next read. The wrappers tie the BIST port off, tie ``A_DLY`` high and ``A_BM`` to all ones.

The users of one memory never access it in the same cycle, because the phases that use it are exclusive. Each user therefore drives its request signals to zero while it is not accessing a memory, and the top ORs the users' requests into the wrapper. An assertion in the top checks that two users never request one memory in the same cycle.

Schedule
--------

Cycle 0 is the edge at which the last beat of an interval is accepted.

========================================  ============================================
Step                                      Cycles after the last beat
========================================  ============================================
FFT of the three antennas                 started at 1 (first request at 16), 10 stages x 512 butterflies x 4 cycles, plus turnaround
Accumulation of 512 bins                  ends by 23,400; then ``s_axis_tready`` may rise (intervals 0 to 2)
Search of both windows (interval 3)       ends by 35,000
Slot s (interval 3)                       35,000 + 4,096 s to 35,000 + 4,096 s + 4,095
Trailer                                   exactly L = 35,712 + 4,096 x ceil(256 / N)
========================================  ============================================

The regions hold at most 256 bins together (128 for each window), so at most ceil(256 / N) slots run. With N = 2 the last slot ends at cycle 559,287 and the trailer leaves at 560,000. The schedule is fixed, so that every record time depends only on the bins found and not on the data.

Inside a slot, the timing is the same for every solver:

==========================  ================================================================
Slot cycle                  Event
==========================  ================================================================
0                           ``slot_start`` to every solver; ``bin_valid`` says whether it has a bin
i + 3 (solver i)            ``hold_load`` for solver i, with its bin's three holding words
2,048 + 4b + 3              ``pat_valid`` for bearing b (0 to 359), with the PAT0 and PAT1 words
3,998 + i                   record request for solver i, if it had a bin; transferred at edge 4,001 + i
==========================  ================================================================

A solver must have its projector ready by slot cycle 2,048 and its result by slot cycle 3,990.

Clocks, reset and test
----------------------

One clock tree is built from the ``clk`` pin on the west edge. Each unit except control and output has its own clock gate (``bragg_clock_gate``, an sg13g2_slgcp_1 whose test enable is ``scan_en``), and each memory's pin registers have a gate of their own. A unit's gate is enabled by its own busy register or by the start request that wakes it, and a memory's gate is enabled while any user of that memory may access it. The exact enables are listed in the control section. The gated trees are balanced with the ungated tree. The nine SRAM clock pins are clocked about 0.8 ns ahead of the registers around them, so that their input hold is met without delay cells. The tree is built without the SRAM clock pins, and each memory group (SPEC, COS, HOLD, PAT) then gets a copy of its clock gate, with the same enable and test enable, fed from the tree net whose arrival gives the lead. The leads are 0.65 to 0.91 ns at the slow corner, the smallest at the SRAMs furthest from the clock pin (runs record "Early SRAM clocks after the clock tree").

``rst_n`` is registered by ``bragg_reset_sync`` (two flip-flops, asserted at once and released on the second edge) and drives the asynchronous reset of every register but three groups, so recovery and removal are timed in ``func``. ``test_mode`` selects ``rst_n`` directly in place of the registered copy. The reset synchronizer is not scanned.

The three groups take no reset, so that a reset moves no macro pin or port between clock edges, where no timing check bounds it:

================================  ============================================  ==============================================================
Registers                         Module                                        At a reset
================================  ============================================  ==============================================================
Table writes                      ``bragg_ingest``                              A word whose beat was accepted is still written, and they go idle at the next edge, because each write decision is the AND of the parser's and the ``rst_n`` pin
Memory requests                   every SRAM wrapper                            Load their requesters' request, which is idle once the requesters are in reset
East port                         ``bragg_output``                              Load zero at every edge that samples the ``rst_n`` pin low
================================  ============================================  ==============================================================

The east port registers take ``rst_n`` from its pin, through an AND on their data inputs, as ``s_axis_tready`` takes it through its AND. That path is timed from the pin's 4.0 ns to the registers' setup, with 5.466 ns at 102.4 MHz and 4.578 ns at 8.87784 ns. The ingest's ready register keeps its clear, which a change of ``test_mode`` during a reset needs, and ``s_axis_tready`` is its AND with the pin. A clear from ``rst_n`` acts only while ``rst_n`` is low, so the pin holds ``s_axis_tready`` low before the clear's path reaches the gate, and the testbench fails any cycle in which ``s_axis_tready`` is high while ``rst_n`` is low. The table-write registers take the pin the same way as the east port. In the cycle in which ``rst_n`` falls, the reset clears the parser's state and ``table_select`` on paths through the registers' clear, which the timer does not time and which reach the write registers after their setup. The port does not transfer the beat offered in that cycle, and the pin's AND holds every write decision low before those paths change, so that beat is never written. The clocks of COS, PAT and SPEC stay open through a reset, because ``ingest_open`` is high while the control unit is in reset, so a table write that was under way completes at its edges. HOLD's clock closes with the FFT, so a HOLD write that its request registers hold when the reset falls is made when that clock next opens, before the next accumulation writes every holding address in interval 0. At the edge at which the reset's clears arrive, the request registers of SPEC and HOLD can load a request that the clears have only partly removed, so one word of a buffer can change. The buffers are rewritten by every range cell before they are read. At power-up the request registers of COS and PAT hold no defined value until the ingest's write registers have been clocked, which can write up to two words into tables whose contents are undefined at power-up anyway.

Scan uses eight chains of mux-D flip-flops (sg13g2_sdfrbpq_1), swapped after the floorplan and stitched by location after global placement. The scan ports exist in the RTL, with the outputs tied low until the chains are stitched.

==========  ============  ===========================================================
Mode        Clock         Period, constraints
==========  ============  ===========================================================
``func``    ``clk``       9.765625 ns; west ports 3.9 ns, east outputs 4.9 ns, ``rst_n`` 4.0 ns
``shift``   ``scan_clk``  40 ns on the same pin; every port 10 ns maximum, 0 ns minimum
==========  ============  ===========================================================

Floorplan
---------

The outline follows from the RTL freeze netlist. Its cells measure 597,121 um² and the nine macros 1,220,549 um². At 53% utilization the core needs 3.43 mm², and with a die 1.6 times as wide as tall and margins of about 12 um the core is 2,346.72 x 1,459.08 um and the die 2,370.72 x 1,481.76 um (3.51 mm²). The margins are snapped to the site and row grid, and the x margin is widened so that the die, not only the core, keeps the ratio (1.59994).

The nine SRAMs block Metal1 to Metal4 and have all their pins on the bottom edge of their LEF view, so they are placed in three rows with their pins toward two bands of logic. Macros are flipped (MX) but never rotated, sit flush with the core edge, and keep a 10 um halo.

===========  ===========  ===========================================================  ==========
Row          Orientation  West to east                                                 Pins face
===========  ===========  ===========================================================  ==========
North        R0           SPEC0, SPEC1, SPEC2, HOLD2, with channels of 103.68 um       band A
Band A       logic        ingest (west), FFT and accumulation, search                  404.42 um tall
Middle       MX           COS (flush west), gap of 180.48 um, HOLD0, channel of        band A
                          180.64 um, HOLD1 (flush east)
Band B       logic        solvers, control and output (east)                           335.52 um tall
South        MX           PAT0, PAT1 toward the east, channel of 103.68 um             band B
===========  ===========  ===========================================================  ==========

The band heights are chosen so that both bands have the same free area. The plan first gave the middle row a gap of about 257 um and a channel of 104 um, but the solvers then pulled the holding buffers' read data through the narrow channel and global routing overflowed at its mouths, so the spare width of the row is split equally between the gap and the channel (runs record "Middle macro row at global placement"). The gap lies beside the clock pin's band on the west side. Channels are blocked to cells during placement and take only buffers. Every wire between the two bands crosses the middle row through the gap or the channel, so a partial placement blockage of 35% is laid within 100 um of each of their mouths, and the strip of about 12 um between the cosine table and the west die edge is blocked for signals (runs record "Metal5 straps in the gaps between rails"). The routed databases of both releases hold no cell at all in these four areas, filler cells included, where 35% was meant, and the ingest window that sat over the north mouth of the gap spread around it (runs record "Ingest window path after the Metal5 straps"). The blockages are kept as they are in the released scripts.

Inputs enter on the west edge beside band A (111 pins on Metal3) and records leave on the east edge beside band B (73 pins). Signals route on Metal2 to Metal5, and nothing goes above TopMetal1.

The power grid has Metal1 rails along the rows, Metal5 straps over the core logic and TopMetal1 straps 3.6 um wide at a pitch of 75.6 um, which are also the block's supply pins. The rails reach the TopMetal1 straps through a via stack at every crossing, three cuts wide so that most of the upright Metal2 and Metal4 tracks under a strap stay free for signals (three cuts allow 1.2 mA, against about 4 uA for an average stack), and the Metal5 straps, 2.0 um wide, join every TopMetal1 strap of their net that they cross, so Metal5 and TopMetal1 form the mesh. Each SRAM has its own Metal5 grid placed by the instance's orientation, whose first pair of stripes lies in the band about 39 um deep at the pin edge where VDD! runs, and the core straps stop at the SRAMs' halos. The chip's TopMetal2 straps are assumed to cross the TopMetal1 pins every 100 um, which is where the IR analysis feeds the block.

A Metal5 strap must never lie over a rail. The grid generator drops a rail's via stack wherever any grid shape on Metal2 to Metal5 overlaps it, of either net, so a strap over a rail cuts that rail off from TopMetal1. Each strap therefore sits in the middle of the 3.34 um gap between two rails: VSS above a VDD rail, and VDD one row higher. It keeps 0.58 um from the Metal5 pads of the neighbouring stacks, against a spacing of 0.24 um for wide Metal5.

Over the logic, Metal5 and Metal3 are the horizontal layers, and Metal5 carries most of the long west-to-east wires, since it is the only signal layer above the SRAMs. The straps may take at most 10% of the Metal5 tracks outside the macros (``GRID_M5_SHARE``), counting each strap's width and its wide-metal spacing on both sides, 2.48 um, against the 0.42 um track pitch. Before the straps, global routing used 19% of the Metal5 resource that it sees, which excludes the 15% of each layer that it keeps back, so straps on 10% of the tracks still leave Metal5 more than three times its demand. One pair every 20 rows (75.6 um, the same pitch as TopMetal1) takes 6.6% by this count, and the floorplan check measures 6.0% once the straps are cut at the halos.

Sizes and margins
-----------------

=================================  ==================  =========================================
Quantity                           Figure              Derivation
=================================  ==================  =========================================
Spectrum buffer read path          about 1.4 ns spare  9.77 ns less 7.55 ns read, 5% derate, 0.3 ns uncertainty, scan flip-flop setup
SRAM clock lead                    about 0.8 ns        1.05 ns input hold less a register's clock-to-output
Solver slot                        3,497 of 4,096      result and ``busy`` low at slot cycle 3,497 (solver section)
Accumulation end                   23,072 of 23,400    FFT section
Trailer latency L                  560,000             35,712 + 4,096 x 128 with two solvers
Range cell                         637,426 cycles      testbench workload, against the limit of 660,000
ECO budget                         5% of cells         about 2,100 changed instances for 42,400 synthesized cells
=================================  ==================  =========================================

RTL freeze
----------

The RTL is frozen with ``NUM_SOLVERS`` = 2 and the trailer latency L = 560,000. One solver would come nearest the planned 31,000 cells (30,605 synthesized), but it needs 256 slots of 4,096 cycles, over 1,000,000 cycles a range cell against the limit of 660,000, so two solvers are kept. The freeze netlist sets the planned size below. Later RTL changes need a reason from a report, a review or a failing test.

Planned size
------------

The planned size is that of the RTL freeze netlist with two solvers, the count that the range-cell limit needs: 42,436 synthesized and 48,576 placed standard cells, besides the nine SRAMs. It corrects the first estimate of about 28,000 synthesized and 31,000 placed cells, which was made unit by unit before the RTL was written. The block holds no logic added to reach a size, and no function was cut to come nearer the estimate.

Each register is one cell, so the 5,066 registers are counted as they are. Most of the rest is arithmetic. A registered product, synthesized alone at the slow corner and the block's clock, takes about 1,000 cells at 16 x 16 bits and about 1,600 cells at 24 x 18 bits (a trial outside the build). The solver's two products alone therefore take about half of its first estimate of 6,500 cells. Layout adds 6,140 cells to the synthesized count: buffers from timing and hold repair, a tie cell for each SRAM pin that is tied off, and the clock tree.

=========================  ========  ===========  =========  ======  ==========================================================
Unit                       First     Synthesized  Registers  Placed  Main contributors
                           estimate
=========================  ========  ===========  =========  ======  ==========================================================
Ingest                     4,500     5,241        690        5,735   window 3,918 with three 16 x 15-bit products, registers
                                                                     and table loads 914, packet parser 409
FFT and accumulation       6,000     8,423        687        8,853   datapath 8,266: three 16 x 17-bit products, butterfly
                                                                     adders with rounding and saturation, accumulation of
                                                                     six spectra into 21-bit fields
Search                     1,500     857          120        939     peak and null comparisons in each window
Solver 0                   6,500     11,546       1,168      12,219  multiplier block 5,817 (two 24 x 18-bit products into a
                                                                     42-bit sum), sequencer and register file 3,168, CORDIC
                                                                     1,459, bearing scan 1,102
Solver 1                   6,500     11,563       1,168      12,210  as solver 0
Control                    1,500     458          94         508     range-cell sequence, slot schedule, solver feeding
Output                     1,000     1,640        143        1,773   velocity product (17 x 16 bits), record and readback
                                                                     selection
Memory wrappers (nine)     none      1,727        994        4,358   pin registers and read capture; after layout 1,484 tie
                                                                     cells on tied SRAM pins and 1,213 buffers
Request merge (top level)  none      966          0          872     ORs of the users' requests into each wrapper, and logic
                                                                     that synthesis moved across unit borders
Clock, reset and scan      none      15           2          1,101   nine clock gates and the reset synchronizer; after layout
                                                                     1,071 clock tree cells and four SRAM clock gate copies
Tie cells without a load   none      0            0          8       left on the scan outputs by the stitching of that run
Total                      27,500    42,436       5,066      48,576
=========================  ========  ===========  =========  ======  ==========================================================

Units are found by instance name. Both netlists are flat and keep the path of each synthesized cell in its name (``g_solver[0].u_solver.u_mac._1234_``). Cells that layout adds have names of their own (``rebuffer12``, ``hold34``, ``clkbuf_leaf_5_clk``). A clock tree cell is counted with the clock, and any other added cell with the unit whose cells it drives, or whose cells drive it where it feeds only a port. The figures are printed by ``make unit-size`` (``scripts/unit_size.py``) from the synthesized netlist of RTL freeze and the routed netlist of the signed-off layout run at commit bb7b23c. The placed count leaves out 45 antenna diodes and the filler cells. The scan stitching now removes the eight tie cells without a load, so a new layout run has none.

The placed count moves by a few percent between layout runs of the same netlist. A run with only those eight tie cells and their buffers removed before global placement built a different clock tree, and repair then left 49,983 cells (runs record "Tie cells without a load").

Revision B
----------

Revision B, the level ``bragg_b``, carries the revised two-source scan (solver section, Revision of the two-source scan) in a new layout built on the updated kit. It is meant to replace the ECO database ``bragg_eco`` in the chip. The outline, pins, supply straps and ports are those of release 1.2, so you keep the chip's floorplan, grid and wiring and re-close only what the integration notes list (section Revision B). This section gives what revision B changes from release 1.2.

The RTL is the released RTL with two revised modules, ``rtl/revision_b/bragg_solver.sv`` and ``rtl/revision_b/bragg_solver_scan.sv``, which the file list ``design_b.json`` takes in place of the released ones. The top module is ``bragg`` with ``NUM_SOLVERS`` = 2, so the chip's instance and views keep their names. The function is that of the scan revision, and no port, register, memory or record time changes. ``bragg`` and ``bragg_eco`` take the same two files, so every level has one source for the solver.

Revision B is built from settings, hooks and a make include of its own in ``flow/revision_b/`` (``config.mk``, ``revision_b.mk``), into the build root ``build/bragg_b``, which holds its synthesis, the layout flow of variant ``revision_b``, the platform copy, the hand-off and the sign-off.

Kept from release 1.2
~~~~~~~~~~~~~~~~~~~~~

Everything that the chip connects to or relies on is kept from the ECO database of release 1.2:

==============  ===================================================================================
Item            Kept
==============  ===================================================================================
Die             2,370.72 x 1,481.76 um
Signal pins     Layer, size and place of each of the 184 pins, and the pin order
Supply          TopMetal1 straps, which are the supply pins, and the feed points of the IR analysis
                (``signoff/bragg.feeds.toml``)
Ports           Names and directions, the clock pin ``clk`` and the ports of the eight scan chains
Macros          Place and orientation of the nine SRAMs
==============  ===================================================================================

The released macro script is reused unchanged, so the rows, bands, gap and channel of Floorplan hold for revision B.

What changes
~~~~~~~~~~~~

=================  ================================================  ===================================================
Item               Revision B                                        Reason
=================  ================================================  ===================================================
Solver             Revised solver and scan modules                   Removes the false second bearings
Kit                Updated kit at every stage                        The layout is new, so the update is designed in
                                                                     rather than repaired by ECO
Band B             Held by a placement region during global          Keeps the solvers and the output sequencer south
                   placement                                         of the middle row
Ingest, output     Held beside their pins during global placement    Short port paths, as the plan places them
Density            ``PLACE_DENSITY`` 0.65 in place of 0.55           Global placement converges inside band B
Mouth blockages    Released after global placement                   The detailed placer emptied them
Port cells         Kept from repair, inputs sized to release 1.2's   The chip's antenna check and interface models
                   gate area
Input hold         Repaired in layout against -0.25 ns               Keeps the inputs' hold and setup at the pins
                                                                     nearer release 1.2's models
Closure            Last misses repaired on the routed database       The flow's estimate read the worst path 0.49 ns
                                                                     better than extraction
=================  ================================================  ===================================================

Updated kit
~~~~~~~~~~~

Synthesis reads the PDK's cell Liberty 0.1.4 and bars the four banned cells (``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2`` and ``sg13g2_dlygate4sd1_1``). The layout flow runs on a copy of the flow's platform that ``scripts/kit_platform.py`` makes at run time. Its cell Liberty is 0.1.4, whose revision string is checked, its ``setRC.tcl`` is the scaled placement RC, and its extraction rules are the updated ones (document "Late kit update", sections Placement-stage RC and Extraction rules). Each stage that sources the platform's RC therefore reads the scaled values, detailed placement included, and the timing report after detailed placement names the RC file that it read. The banned cells are on the don't-use list of every layout stage: scan swap, placement repair, clock tree, and timing and hold repair, the closure stage included.

The cell report (``scripts/cell_report.py --no-banned``) fails on any banned instance in the synthesized, placed and routed netlists of revision B. ``make b-cells-test`` shows it failing on a netlist with one. Sign-off times the slow, typical and fast corners with the cell Liberty 0.1.4 and the updated rules, and the hand-off views are written with both.

Bands and density
~~~~~~~~~~~~~~~~~

The solvers and the output sequencer belong in band B, beside the pattern tables and the east pins. Without a constraint the placer pulls the solvers toward the holding buffers' pins in the middle row. The rebuild of release 1.2 placed 85.5% of solver 0's cells and 46.8% of solver 1's north of the middle row, and a first placement of revision B with the released settings placed 99% of solver 1 there.

Global placement of revision B therefore runs in placement regions, which the macro hook lays after the macros:

=================  ==============================================================  =============================================
Region             Area                                                            Cells
=================  ==============================================================  =============================================
Band B             From the south core edge to the middle of the middle row        Both solvers, the pattern table wrappers,
                   (y = 633.87 um), west of x = 2,080 um, and above the south      control, and every other cell whose
                   row east of it                                                  neighbours all lie in band B
Output             Band B east of x = 2,080 um, above the south row                The output sequencer
Ingest             Band A's south-west corner, up to x = 800 um and y = 1,000 um   The ingest and the cosine table's wrapper
=================  ==============================================================  =============================================

Strips of 20 um (``BAND_EDGE``) along the west and the east core edge stay outside every region for the port buffers, which global placement adds. The first global placement starts every cell at the middle of its region, so a second, incremental one follows in the same regions. The regions are then removed, so that legalization, the clock tree and repair place their cells freely, and every port buffer is set beside its pin.

Band B has 897,502 um² of free rows outside the macros, halos and channels, and band A 1,013,014 um². The solvers and the output sequencer alone take 374,867 um² in the synthesized netlist, 0.42 of band B. At the released density of 0.55, global placement in band B did not converge (overflow 0.148), because the band's units with scan flip-flops and timing-driven sizing fill about 0.55 of it. Revision B's settings raise the density to 0.65, which the released databases do not read. The placed design of commit 80cf130 gives:

===============================  ==========  ==========
Figure                           Band A      Band B
===============================  ==========  ==========
Free rows (um²)                  1,013,014   897,502
Placed utilization               0.317       0.519
===============================  ==========  ==========

No solver or output cell lies north of the middle of the middle row. ``make b-check`` prints both bands' utilization and fails on any solver or output cell north of it. Global route ends 698 gcell edges over the adjusted capacity by 756 tracks, each with free tracks left, and detailed routing ends with no violation. The runs record "Revision B placement" gives the trials.

Mouth blockages
~~~~~~~~~~~~~~~

The released macro script lays the four partial blockages of 35% at the mouths of the gap and the channel (Floorplan). The detailed placer takes a partial blockage as a full one. In the rebuild of release 1.2 the four blockages held 592, 289, 408 and 279 cells after global placement, 13.8% to 18.5% of their area, and none after detailed placement. This is why the released mouths are empty. The ingest window, which had sat over the north mouth of the gap, spread and lost about 1.0 ns on its worst path (runs record "Ingest window path after the Metal5 straps"), and the kit update took another 0.54 ns from that path before the ECO repaired it (document "Late kit update", section Cell Liberty 0.1.4).

Revision B keeps the blockages through both global placements, which keep to their density, and removes them before legalization, which then leaves the cells where global placement put them. After detailed placement at commit 80cf130 the four areas hold 302, 323, 388 and 440 cells, 22.7% to 26.2% of their area. The hooks print these counts after both placement stages.

Ports
~~~~~

Revision B keeps release 1.2's interface as closely as its new layout allows (integration notes, Revision B). Every input port buffer is sized to the smallest buffer whose gate reaches release 1.2's gate area behind that pin, from a table generated from the 1.2 abstract (``signoff/bragg_eco.pin_gates.csv``). The cells and nets on every port are then kept from repair, so that hold delay goes behind the port buffers and each output keeps a buffer as its driver. Revision B's clock tree reaches the port registers later than release 1.2's, so layout repairs the west inputs' hold against an earliest arrival of -0.25 ns (``constraints/revision_b_ports.sdc``). Sign-off keeps the specification's 0 ns.

Closure
~~~~~~~

The flow estimates wires until routing ends, so the last setup misses are repaired on the routed database by the ECO script's repair stage (``eco/eco.tcl``): sizes and buffers on the extracted wires, new cells legalized around locked ones, and the nets on changed cells routed again. The incremental route also moves nets whose cells did not change, and a long net behind a small gate can then lose several tenths of a nanosecond, so the stage runs in rounds. Each round's routed DEF is extracted as sign-off extracts it and timed again (stage ``check``). A round whose setup at the slow corner is under the level's floor starts the next round from its result, up to four rounds, and the stage fails if the last one is still under. The floor is the specification's setup target plus the router's spread against sign-off, 0.006 ns: 0.05 ns for revisions B to G, and 0.006 ns for the kit ECO's repair stage (late kit update, section ECO). On internal paths the check reads the setup that sign-off reads. On port paths it follows the level's closure constraints, which read revision D's ``rst_n`` path 0.007 ns and revision F's west inputs 0.014 ns better than sign-off. The check judges setup alone, because with both corners loaded the stage's timer reads the ready output's hold up to 0.03 ns below sign-off. The frozen database's own closure stage keeps a single round.

Size
~~~~

The table compares the first synthesis of revision B (commit afa981d) with the released netlist.

=================================  ============  ============
Figure                             Released      Revision B
=================================  ============  ============
Synthesized cells                  42,436        46,546
Cell area (um²)                    596,880       643,188
Solver 0 (um²)                     154,191       176,700
Solver 1 (um²)                     154,404       176,757
Core used by cells and macros      53.1%         54.4%
=================================  ============  ============

The two solvers take 44,862 um² of the growth of 46,308 um². The output sequencer has 21,410 um², and the netlist holds no banned cell. The core is 2,346.72 x 1,459.08 um as released, and the macros take 1,220,549 um² of it. The outline stays that of the released freeze netlist (0.597 mm² of cells at 53%).

Squarer and budgets
~~~~~~~~~~~~~~~~~~~

The revised scan squares the two parts of u^H a in one squarer per solver, in the cycle in which each sum is ready, and registers the two-source value in ``value_two`` (solver section, Revision of the two-source scan, Datapath and timing). Synthesis of revision B estimates the clock met with 0.21 ns to spare, on the path that ends at ``g_solver[1].u_solver.value_two[21]``.

A pipeline stage is added to this path in the RTL if placed timing at the slow corner, with the scaled RC, leaves it within 5% of the period (0.488 ns). Such a stage may delay a solver's result within its slot, but the slot of 4,096 cycles, the trailer and the range cell must keep their cycles. At placement of commit 80cf130, at the slow corner with the scaled RC, the cell Liberty 0.1.4 and ideal clocks, every ``value_two`` register has more than +0.79 ns of setup slack. No stage is added, and the schedule of the scan revision stands:

===================  =======================  ===========================================
Budget               Limit                    Revision B
===================  =======================  ===========================================
Solver result        slot cycle 3,990         3,498 with two sources, 3,497 with one
Slot                 4,096 cycles             4,096 cycles
Trailer latency      exactly 560,000 cycles   560,000 cycles
Range cell           at most 660,000 cycles   637,426 in the workload run, at most 639,180
===================  =======================  ===========================================

Revision B must pass sign-off on the specification's locked limits at every corner and mode, with the updated rules and the cell Liberty 0.1.4. Its setup slack at the slow corner must be at least that of the released ECO database, +0.044 ns, because the kit update is designed into this layout rather than repaired afterwards. It signed off at +0.184 ns of setup and +0.068 ns of hold in its first whole sign-off run, ``make signoff-b SIGNOFF_FLAGS=--record`` in a clean checkout of commit 57c5ba2.

Revision B's RTL froze at that commit. A later change to ``rtl/revision_b/`` needs a reason from a report, a review finding or a failing test.

Revision C
----------

Revision C, the level ``bragg_c``, takes back power from revision B at its causes, in the RTL and in the layout. It has revision B's function at every port, cycle for cycle, and revision B's interface, so the chip can take it in place of ``bragg_b``. The top module is ``bragg`` with ``NUM_SOLVERS`` = 2. Three modules change, each in a file of its own under ``rtl/revision_c/`` that the file list ``design_c.json`` takes in place of revision B's: the top (``bragg.sv``), which passes ``scan_en`` and ``test_mode`` to the solvers, the solver (``bragg_solver.sv``) and its multiplier stages (``bragg_solver_mac.sv``). Every file that ``bragg``, ``bragg_eco`` and ``bragg_b`` read stays as released, and ``make release-inputs`` holds 251 of them to release 2.0 by checksum. Revision C is built from its own settings and hooks in ``flow/revision_c/`` into the build root ``build/bragg_c``, on the updated kit and the cell Liberty 0.1.4 at every stage, with the banned cells barred as in revision B.

Function
~~~~~~~~

Every record, readback and trailer leaves in the same cycle with the same bits as in revision B, on every run of the locked testbench. Range cell, trailer, bin and slot figures are therefore revision B's: 637,426 cycles, exactly 560,000, 3,498 and 4,096. ``make c-trace-compare`` builds the locked testbench twice, with revision B's and with revision C's RTL, records each output port whenever it changes, and stops at the first cycle in which the two traces differ, on each of the eight runs on revision B's cases. ``make c-trace-compare-test`` shows the compare failing on a copy of revision C whose readback records leave one cycle late, which the testbench itself accepts.

Power measurement
~~~~~~~~~~~~~~~~~

The locked limits fix the figure: sign-off's power of the final netlist over the whole ``workload`` run on revision B's cases, in mode ``func`` at the typical corner, from time 0. The run lasts 1,277,724 cycles (``workload_ns`` 12,478,250). Revision B's breakdown and revision C's figures come from the same definition. ``scripts/power_breakdown.py`` splits sign-off's per-instance power (``power/instances.tsv``) by unit and by group. A clock tree cell belongs to the unit whose registers and memories it feeds, or to the shared tree where it feeds several. A register's internal power is counted as its clock pin's, and its switching power as the register's own.

Revision B's figures from the release 2.0 run (``make signoff SIGNOFF_FLAGS=--release`` at commit 18f642a), in mW:

================  =======  ==============  =========  =============  ======  =======  ======
Unit              Clock    Register clock  Registers  Combinational  Macros  Leakage  Total
                  network  pins
================  =======  ==============  =========  =============  ======  =======  ======
Solver 0          1.380    3.442           0.160      1.291          0       0.002    6.275
Solver 1          1.311    3.446           0.103      1.259          0       0.002    6.121
FFT               0.154    0.523           0.078      0.342          0       0.001    1.099
Output            0.387    0.580           0.003      0.001          0       0        0.971
Top-level cells   0        0               0          0.968          0       0.002    0.969
Control           0.343    0.376           0.025      0.010          0       0        0.753
PAT               0.186    0.378           0.024      0.003          0.031   0.001    0.623
SPEC              0.078    0.216           0.043      0.018          0.099   0.001    0.455
HOLD              0.144    0.250           0.004      0.001          0.011   0.002    0.411
Shared tree       0.403    0                0          0              0       0        0.403
Others            0.104    0.120           0.005      0.021          0.002   0.001    0.253
All               4.491    9.331           0.445      3.912          0.143   0.014    18.335
================  =======  ==============  =========  =============  ======  =======  ======

The solvers draw 12.40 mW, two thirds of the block, and 6.89 mW of it at their registers' clock pins. Each solver's clock runs in 70.1% of the workload's cycles, whenever the solver is busy, although each of its register groups loads in one phase only. The top-level cells are layout's: 6,244 repair buffers (``rebuffer*``, 0.748 mW) and 1,834 fanout buffers (0.137 mW), against 1,126 hold cells (0.017 mW). The FFT runs in 14.6% of the cycles, and its registers' clock pins draw 0.523 mW in that time. The memories draw 0.143 mW in all.

Budget
~~~~~~

Target: ``power_mw`` at most 16.5, a saving of at least 1.835 mW. A lever stays in only if the breakdown shows a saving. The duty is the share of the solver's clocked cycles in which a gate is open, from ``make c-gate-fractions`` on the workload run. A gate's expected saving is the clock pin power of its registers in revision B times the share in which it is closed, for both solvers. The measured saving comes from the breakdowns of revision B and of revision C's signed-off layout (runs record "Revision C power").

===============================  ======================  ========  ===========  ===========
Lever                            Group                   Duty      Expected     Measured
===============================  ======================  ========  ===========  ===========
Jacobi gate (1,282 registers)    register clock pins     43.8%     1.76 mW      1.730 mW
Scan gate (528)                  register clock pins     56.2%     0.60 mW      0.591 mW
Multiplier stage gates (428)     register clock pins     57.6%     0.71 mW      0.531 mW
Rotation gate (160)              register clock pins     42.0%     0.28 mW      0.233 mW
Tree below the new gates         clock network           as above  -            0.759 mW
Held multiplier operands         combinational           57.6%     -            0.128 mW
FFT placement                    FFT                     14.6%     small        -0.008 mW
Repair margin of 0.08 ns         top-level cells         100%      0.75 mW      0.024 mW
                                                                   at most
Recovery stage                   all                     100%      0.04 mW      0.048 mW
FFT phase gates                  register clock pins     14.6%     not taken    -
Memory enables                   macros                  100%      not taken    -
===============================  ======================  ========  ===========  ===========

The solvers' levers were expected to give 3.35 mW at their registers' clock pins, well over the 0.9 mW that must come from the solvers, and gave 3.08 mW there and 3.96 mW in all. The FFT's phase-exclusive registers are not gated: the accumulation of the spectra reuses the butterfly's multipliers and product registers, the FFT's whole register clock power is 0.523 mW at a duty of 14.6%, and the registers that one phase alone uses hold a small part of it. The memories are no lever, because the macros draw 0.143 mW in all, each is already enabled only on its accesses, and the pattern tables are read once per bearing for both solvers.

Clock gates
~~~~~~~~~~~

Each new gate is a ``bragg_clock_gate`` with ``scan_en`` as its test enable, as the released gates are, and sits below the solver's own gate. Its enable is a registered phase, or a bit carried along the multiplier pipeline, that is high in every cycle whose closing edge loads the gated registers. The gate is thus open in the cycle before each first load of its phase, and no first edge is lost.

=================  ======================================================  =================================================  ==========
Gate               Registers                                               Enable                                             Open
=================  ======================================================  =================================================  ==========
Jacobi             Covariance, eigenvectors, temporary, rotation           ``state`` is LOAD, NORMALIZE, ROTATE or PROJECT    43.8%
                   factors, eigenvalue flags, ``two``, ``flip``
Rotation           CORDIC ``x``, ``y``, ``z``, ``turn``                    ``state`` is ROTATE                                42.0%
Scan               Every register of the bearing scan, ``square_re``,      ``slot_start`` or ``state`` is SCAN                56.2%
                   ``value_two``, ``value_two_valid``
Operand            Multiplier operands and base                            ``live``: the issued operation names an operand    57.6%
                                                                           or a destination
Product            Products and their base                                 ``live`` one cycle later                           57.6%
Sum                Accumulator                                             ``live`` two cycles later                          57.6%
=================  ======================================================  =================================================  ==========

The open share is of the solver's clocked cycles, which are 70.1% of the workload's. The destinations that an operation names reach the accumulator three cycles after its issue, and the last of them falls inside PROJECT, so the Jacobi gate needs no extension past the phase. The CORDIC reads the sum of step 37 at step 40 without naming a destination, and the sum gate's assertion counts that read.

Beside each gate the solver asserts two properties, held off while the internal reset is asserted and while ``scan_en`` or ``test_mode`` is high. ``<gate>_gate_closed`` states that the gated registers would load nothing, or nothing that is read, while the gate is closed. ``<gate>_gate_idle`` states that the gate is closed outside its phase, and so catches an enable stuck at 1, which changes no port. The enables are timed at the slow corner with the tree below each gate, as every clock gate enable is.

Datapath holds
~~~~~~~~~~~~~~

The multipliers, the CORDIC adders and the squarers hold their inputs while their result is unused, through the gates on their input registers rather than gates in the path. Between operations the operand registers keep the last operation's values, so the two multipliers and the adder see no new inputs. The squarer's input is the sum, which the sum gate holds. The CORDIC's adders see ``x`` and ``y``, which the rotation gate holds outside the rotations.

Floorplan
~~~~~~~~~

The rows, bands and macro places are revision B's, and no macro moves. Revision C's first synthesis (46,187 cells) fills band A's free rows to 0.233 and band B's to 0.440. Revision B placed the FFT east of its three spectrum buffers' pins, with up to 321 fF on a memory net. Revision C holds the FFT, the spectrum buffers' wrappers and the top-level cells that connect only to them in a placement region between those pins and the cosine table (x = 240 to 1,560 um, y = 929.88 um up to the halo under the spectrum buffers) during global placement, as revision B holds its bands. The ingest region ends at y = 930 um and reaches x = 900 um to leave it room. The FFT's memory nets then total 42,198 fF against 73,664 fF, with at most 154 fF on an address net (runs record "Revision C closure"). ``make c-check`` applies revision B's floorplan, band and scan checks to revision C.

Clock tree
~~~~~~~~~~

The new gates sit behind each solver's own gate, and the early SRAM clocks of the released tree are kept. The tree's root is an ``sg13g2_inv_8``, as in release 1.2, so ``clk`` drives 1.9344 um² of gate, and ``make c-clock-root`` fails on any smaller area. The port registers must keep revision B's clock arrival within 0.05 ns at each corner, and ``make c-port-clock`` compares all 608 of them after the tree and on the first routed database. The tree is rebuilt around the new gates and misses this at the slow and typical corners, by up to 0.173 ns routed, which signoff/pending lists with its cause. The interface arcs that moved are listed for the chip (integration notes, Revision C).

Repair and recovery
~~~~~~~~~~~~~~~~~~~

Repair aims 0.08 ns past zero (``SETUP_SLACK_MARGIN``), the median optimism of the flow's estimate against sign-off over the endpoints within 0.5 ns of sign-off's worst on revision B. The endpoints that the estimate reads far more optimistic lie on nets that detailed routing took round detours, and the closure stage repairs them on the routed database with extracted wires, aiming at sign-off's margin plus the router's spread against sign-off, 0.05 ns (runs record "Revision C correlation").

A scripted recovery stage (``flow/revision_c/recovery.tcl``, ``make c-recover``) then sizes cells down on the closed database, one drive step at a time, with the most slack first. It leaves alone the cells and nets of every port, every cell on a clock net with the root, and the reset, scan-enable and test-mode trees. It times modes ``func`` and ``shift`` at every corner with sign-off's constraints and extracted wires, keeps each net 10% inside its slew and capacitance limits, and stops at a setup floor of 0.050 ns and a hold floor of 0.002 ns: sign-off's margin plus the router's spread against sign-off. Cells on a path left under the floor take their old size back. Each round is routed, extracted and checked against +0.044 ns and 0 ns before it is taken.

Sign-off
~~~~~~~~

Revision C must pass sign-off on the locked limits of ``bragg_c``, the power goals among them, with the updated rules and the cell Liberty 0.1.4, with at least +0.044 ns of setup and hold met at every corner and mode, and no banned instance. Its port traces must equal revision B's on every run. ``bragg``, ``bragg_eco`` and ``bragg_b`` must pass their record checks in the same run.

Revision C's figures were recorded by ``make signoff-c SIGNOFF_FLAGS=--record`` in a clean checkout of commit 240134a, and its RTL froze at that commit. A later change to ``rtl/revision_c/`` needs a reason from a report, a review finding or a failing test.

Revision D
----------

Revision D, the level ``bragg_d``, is the 112.64 MHz speed grade of revision C: revision C's function at every port, cycle for cycle, with ``clk`` at 8.87784 ns, as a new layout with revision C's outline, pins, pin order, straps and feed points, so the chip can take it in place of ``bragg_c``. The top module is ``bragg`` with ``NUM_SOLVERS`` = 2. Four modules change, each in a file of its own under ``rtl/revision_d/`` that ``design_d.json`` takes in place of the earlier one: the top (``bragg.sv``), the search unit (``bragg_search.sv``), the control unit (``bragg_control.sv``) and the FFT's sequencer (``bragg_fft.sv``). Every file that ``bragg``, ``bragg_eco``, ``bragg_b`` and ``bragg_c`` read stays as released, and ``make release-inputs`` holds 310 of them to release 3.0 by checksum. Revision D is built from its own settings and hooks in ``flow/revision_d/`` into the build root ``build/bragg_d``, on the updated kit and the cell Liberty 0.1.4 at every stage, with the banned cells barred.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The SDC (``constraints/revision_d/``) writes the period as the literal 8.87784 ns, because 1000/112.64 (8.8778409 ns) is longer than the specification's bound. Uncertainty stays 0.3 ns for setup and 0.05 ns for hold, with 5% derates early and late on cells and wires, setup at the slow corner and hold at the fast one. ``scan_clk`` stays at 40 ns in mode ``shift``. The port budgets keep their nanoseconds, because the DMA and the packer keep their own delays, so the block's share of every port path shrinks by 0.888 ns. Every budget counts from the mean clock arrival at the registers:

================================  =========  ===========  ===========================================
Path                              Outside    Block        Note
================================  =========  ===========  ===========================================
West inputs to a register         3.9 ns     4.678 ns     less the register's setup and clock offset
Register to ``s_axis_tready``     3.9 ns     4.678 ns     clock to output and wire
Register to the east outputs      4.9 ns     3.678 ns     across the die to the east pins
``rst_n`` to a register           4.0 ns     4.578 ns     recovery at the synchronizer
``rst_n`` to the east registers   4.0 ns     4.578 ns     data input of the east port registers
``rst_n`` to ``s_axis_tready``    7.9 ns     0.678 ns     from pin to pin, less the clock's variation
================================  =========  ===========  ===========================================

Each block figure is 8.878 ns less the outside delays and the 0.3 ns of uncertainty, before the 5% derate and each register's offset from the mean arrival.

The ready output stays the AND of the ingest's ready register and ``rst_n``, because a registered ``rst_n`` would accept a beat in the first cycle of a reset. Its 0.678 ns must hold an input buffer, the AND gate and an output buffer, since sign-off wants a buffer at every port. The layout gives the AND gate an input buffer of its own on the pin's net, the buffer that ``rst_n`` had keeps the synchronizer and the test-mode reset select, the AND gate and both port buffers are placed between the two pins, which are neighbours in the pin order, and repair leaves the path alone. Hold repair would otherwise put delay on it. The layout's timer reads this path about 0.45 ns worse than sign-off does, because it gives the reference register's clock its on-chip variation at both ends, and its repair, which weighs each step against the worst path, then stops. Once the tree is built, the layout's constraints (``constraints/revision_d/layout_ports.sdc``) therefore count these two ports from the mean arrival as a number, the slow corner's for the late budgets and the fast corner's for the early ones, which leaves the path its 0.678 ns. Sign-off times it with the specification's constraints. Since the reset mends, the east port and table-write registers take the ``rst_n`` pin on their data inputs, and the layout and closure read ``constraints/revision_d/layout_ports_reference.sdc`` and ``close_reference.sdc``, in which the two late budgets count from the late clock arrival at sign-off's reference register as a number instead, as sign-off counts them; the ready path keeps its 0.678 ns. Counted from the mean, revision D's first layout of the reset mends met the paths from ``rst_n`` into the table-write registers where sign-off read +0.020 ns (runs record "Reset mends").

The west inputs carried revision B's hold target of -0.25 ns into revision C's layout. At the new period that delay costs 0.40 ns of their setup (runs record "Revision D trial"), so revision D's layout repairs their hold against the specification's 0 ns (``constraints/revision_d/layout_ports.sdc``), with the flow's hold margin of 0.1 ns. The hold arcs that move are drop-in items. The layout times ``scan_en`` and ``test_mode`` in the functional clock from the pin's edge. Sign-off's functional mode holds them constant and its shift mode gives them 29.7 ns, so the west interface's 3.9 ns would only have buffered a static net.

Path classes and RTL changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C's RTL was first laid out in revision D's flow (runs record "Revision D trial"). At placement, with ideal clocks, the worst class ran from the search unit's region bounds to the trailer word of the output sequencer and to the control unit's bin counter (-2.774 ns). After the tree and hold repair only the ready path missed. Each change below keeps every port cycle, and the port trace compare with revision B's RTL passes on all eight runs after it.

=====================================  ==============================================================  ==========================================
Change                                 Reason                                                          Why no port cycle moves
=====================================  ==============================================================  ==========================================
Record count as a register of the      ``u_search.region_low1`` to ``u_output.m_rec_data[43]`` and     The register loads the sum of both
search unit                            ``u_control.remaining[8]``, -2.774 and -2.731 ns placed: the    regions' bins in the cycle that stores a
                                       control unit's adder sat on the wires across the die            region, so it equals the old sum in every
                                                                                                       cycle (assertion ``record_count_sum``)
FFT mode decodes registered a cycle    ``u_fft.mode[0]`` to ``u_fft.u_datapath.lane0[14]``, +0.023 ns  The decodes load the next mode's, so they
ahead, with copies for the datapath    at sign-off: the comparator and its fanout to the lane's        equal the mode's decodes in every cycle
                                       selects                                                         (assertion ``mode_decode_current``)
=====================================  ==============================================================  ==========================================

After both changes the placed worst path is the pattern table's read data (-0.283 ns, ``u_pat0.u_macro/A_DOUT[51]``), within the -0.444 ns (5% of the period) at which layout starts, and the SRAMs' early clocks take it past zero after the tree. No path needed a cycle at a port.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The rows, bands, macro places, die, pins, pin order, straps and feed points are revision C's, and revision D's settings take revision C's by an include and set only what differs. No macro moves. ``make d-check`` applies revision C's floorplan, band and scan checks to revision D. The tree keeps revision C's ``sg13g2_inv_8`` root (``clk`` drives 1.9344 um² of gate), its early SRAM clocks and the solvers' phase gates behind the solvers' own gates. Revision D adds no delay behind the root for the port registers, because every ns of insertion widens the clock variation that the ready path loses. ``make d-port-clock`` reports the port registers' arrival against revision C's after the tree and routed, without a limit.

Repair
~~~~~~

The flow repairs setup 0.08 ns past zero and hold 0.1 ns past zero, and a closure stage on the routed database, as in revision C, repairs the last misses on extracted wires aiming at 0.05 ns. The margin was chosen from two layouts of revision D's own (runs record "Revision D closure"): at 0.4 ns the floorplan's repair builds a larger netlist and the layout drew 4.1% more energy, while its closure moved placed cells and stopped. Revision D has no recovery stage. Revision C's recovery saved 0.048 mW for 0.015 ns of setup (runs record "Revision C's two layouts"), and revision D's setup margin has no room for that.

Power
~~~~~

The locked limits time the workload at revision D's period, on revision B's cases, in mode ``func`` at the typical corner, from time 0. The run is 1,277,724 cycles, and the testbench rounds the half period to 1 ps, so ``workload_ns`` is 11,343,631, inside the window of 11.3 to 11.4 ms. ``workload_energy_nj`` must be at most 196,000, revision C's 178,220 plus 10%. The switched energy of each cycle hardly changes with the period, so revision D's energy is close to revision C's and its power is higher by about the ratio of the periods (runs record "Revision D power").

Sign-off
~~~~~~~~

Revision D must pass sign-off on the locked limits of ``bragg_d`` at 8.87784 ns with the updated rules and the cell Liberty 0.1.4, with at least +0.044 ns of setup at the slow corner and hold met in both modes at every corner, the energy and window goals, and no banned instance. Its port traces must equal revision B's on every run. ``bragg``, ``bragg_eco``, ``bragg_b`` and ``bragg_c`` must pass their record checks in the same run.

Revision D's figures were recorded by ``make signoff-d SIGNOFF_FLAGS=--record`` in a clean checkout of commit cdaef6a, and its RTL froze at that commit. A later change to ``rtl/revision_d/`` needs a reason from a report, a review finding or a failing test.

Revision E
----------

Revision E, the level ``bragg_e``, is revision D, cycle for cycle at the same 8.87784 ns clock, in a die 15% smaller for the chip's next floorplan. The chip's column keeps its width, so the die keeps revision D's width of 2,370.72 um and gives back height. The RTL is revision D's file list, unchanged (``design_e.json``), so the port traces equal revision B's on every run and coverage and mutants are revision D's. Revision E is not a drop-in for ``bragg_d``, because its outline and pin places change. The pins stay on the same edges in revision D's order, and the TopMetal1 straps and the chip's feed points keep their x positions. Every file that ``bragg``, ``bragg_eco``, ``bragg_scan``, ``bragg_b``, ``bragg_c`` and ``bragg_d`` read stays as released, and ``make release-inputs`` holds them to release 4.0 by checksum (``signoff/release_4_0.sha256``). Revision E is built from its own settings and hooks in ``flow/revision_e/`` into the build root ``build/bragg_e``, on the updated kit and the cell Liberty 0.1.4 at every stage, with the banned cells barred.

Outline
~~~~~~~

The outline is the chip's request for this derivative: revision D's width and at most 2,985,000 um² (15% below revision D's die), snapped to the row grid with revision D's core margins. It is 1.88 times as wide as tall. The specification's ratio of 1.6 and its 53% starting utilization belong to the released outline, which ``bragg`` to ``bragg_d`` keep. A ratio-1.6 die of the same area (2,185.4 x 1,365.9 um) would leave the middle macro row 176 um for its gap and channel together, against 361 um at revision D's width.

=========================  =======================  =======================
Figure                     Revision D               Revision E
=========================  =======================  =======================
Rows of 3.78 um            392                      333
Die                        2,370.72 x 1,481.76 um   2,370.72 x 1,258.74 um
Die area                   3,512,838 um²            2,984,120 um² (-15.05%)
Core margins               12.00 um, 3 rows         12.00 um, 3 rows
Core                       2,346.72 x 1,459.08 um   2,346.72 x 1,236.06 um
Width to height            1.60                     1.88
=========================  =======================  =======================

The die height is the largest whole number of rows within 1,259.1 um (2,985,000 um² over the width). ``flow/revision_e/outline.tcl`` sets the die and core from ``E_DIE_WIDTH``, ``E_DIE_ROWS`` and the margins, and the floorplan's report gives the core's fill:

================================  ===============
Synthesized cells                 648,379 um²
Macros                            1,220,549 um²
Core                              2,900,687 um²
Utilization                       0.644
================================  ===============

Macro rows
~~~~~~~~~~

The three macro rows stay, at revision D's x places, orientations and halos (10 um), because every wire between the bands still crosses the middle row through the gap beside the cosine table and the channel between HOLD0 and HOLD1. The north row is flush with the top of the core in R0, with its pins facing band A. The middle and south rows are in MX, with their pins on their north edges. The core loses 223.02 um of height, all of it from the two bands. ``make e-check`` holds every macro to revision D's x place.

==========  =======  ======  ============================  ====================
Macro       x (um)   Orient  Size (um)                     Row
==========  =======  ======  ============================  ====================
u_spec0     12.00    R0      416.64 x 336.46 (1024x32)     north, flush west
u_spec1     532.32   R0      416.64 x 336.46               north
u_spec2     1052.64  R0      416.64 x 336.46               north
u_hold2     1574.24  R0      784.48 x 191.34 (512x64)      north, flush east
u_cos       12.00    MX      416.64 x 118.78 (256x32)      middle, flush west
u_hold0     609.12   MX      784.48 x 191.34               middle
u_hold1     1574.24  MX      784.48 x 191.34               middle, flush east
u_pat0      685.92   MX      784.48 x 191.34               south
u_pat1      1574.24  MX      784.48 x 191.34               south, flush east
==========  =======  ======  ============================  ====================

The north row's channels are 103.68 um wide. The middle row's gap beside the cosine table is 180.48 um and its channel between HOLD0 and HOLD1 is 180.64 um, as in revision D. Placement is blocked in every channel, and the cells within 100 um of both mouths of the gap and the channel are held to 35% during global placement. The 12 um strip between the cosine table and the west die edge is blocked for signals on Metal2 to Metal5, because global routing took it as a short cut for the input bus and overflowed there.

Bands
~~~~~

The band heights are derived again from the units' placed area, not scaled from revision D. Band A, between the middle and north rows, holds the ingest, the FFT and accumulation and the search. Band B, between the south and middle rows, holds the two solvers, control and output. ``flow/revision_e/macros.tcl`` shares the 516.92 um left by the macro rows so that both bands are filled alike with revision D's placed cells in each band (release 4.0 layout: band A 324,104 um², band B 480,435 um²). Besides the rows across the core, band A has the area under HOLD2 and band B the core west of the south row and the strip below the cosine table. Band A then takes ``BAND_A_ROWS_ADDED`` rows from band B. With both bands filled alike, global routing overflowed by 18,688 tracks over the adjusted capacity, 77% of them in band A, where every wire between the FFT, the spectrum buffers and the holding buffers runs east to west, and 3% in band B (runs record "Revision E trial"). Moving 14 rows left band B too full for the closure stage at the repair margin of zero (Clock tree and repair), so 10 rows move.

==============================  ==========  ==========
Figure                          Band A      Band B
==============================  ==========  ==========
Revision D's placed cells       324,104     480,435
Height at equal fill            207.86 um   309.06 um
Rows moved to band A            10          -10
Height                          245.66 um   271.26 um
Free rows                       641,659     746,702
Synthesized cells               239,617     401,396
Fill with synthesized cells     0.373       0.538
Placed cells                    311,271     464,548
Fill with placed cells          0.485       0.622
==============================  ==========  ==========

Areas are in um². The bands split at the middle of the middle row (y = 569.61 um), and their free rows leave out the macros, their halos and the channels. ``scripts/band_area_e.py`` (``make e-bands``) gives the synthesized fill on the floorplan and ``make e-check`` the placed fill.

Placement regions
~~~~~~~~~~~~~~~~~

The regions of revision B (the bands) and revision C (the FFT) are recomputed from the new rows. Band A is too low to stack the FFT above the ingest, so the ingest takes band A's west end and the FFT the band's full height east of it. Each memory wrapper goes with the region that faces most of its macro's pins. HOLD2's pins face the free rows above the FFT's region, and its wrapper takes no region. Strips of 20 um along the west and east core edges stay outside the regions for the port buffers. The regions serve global placement only and are removed after it.

===========  ======================  =====================  ==========================================
Region       x (um)                  y (um)                 Units
===========  ======================  =====================  ==========================================
Ingest       32.00 to 900.00         567.00 to 900.94       ``u_ingest``, ``u_cos``, ``u_spec0``, ``u_spec1``
FFT          900.00 to 2,337.60      675.28 to 900.94       ``u_fft``, ``u_spec2``, ``u_hold0``, ``u_hold1``, and top-level cells that connect only to them
Band B west  32.00 to 685.92          up to 567.00           solver 0 and the band B cells that connect only to it
Band B       685.92 to 2,080.00      up to 567.00           solver 1, ``u_pat``, ``u_control`` and the other cells that connect mostly to them
             2,080.00 to 2,338.72    up to 212.68
Output       2,080.00 to 2,338.72    212.68 to 567.00       ``u_output``
===========  ======================  =====================  ==========================================

The ingest region reaches from the middle of the middle row, through the gap beside the cosine table, to the north row's halo. The FFT region lies between the middle and north rows' halos, under SPEC2's pins and over HOLD0's and HOLD1's. The output region keeps the record registers beside the east pins.

Band B is split at the south row's west edge since the reset mends (``E_BAND_B_WEST_UNITS`` in revision E's make include, which revisions F and G do not read). Release 5.0's layout had one band B region from 32.00 um. In both layouts of the reset mends with it, global placement put each solver's bearing scan at the east end of band B beside the output sequencer, up to 1.4 mm from the rest of its solver, with which a scan exchanges its partial sums at every bearing, while only its final bearings go to the output sequencer; the workload then missed its energy goal (runs record "Reset mends").

Middle row crossings
~~~~~~~~~~~~~~~~~~~~

Only Metal2 and Metal4 run vertically below the grid, and the macros block Metal1 to Metal4, so every net between the bands crosses the middle row in the gap or the channel. ``make e-crossings`` counts the signal nets with pins both north and south of the middle of the middle row (the middle row's own pins count on their north side) and the vertical tracks in both openings. The tracks are the layout's track grid of 0.48 um, which is the LEF's pitch on both layers. The grid's via columns cover 14 tracks of each layer in each opening. The global route figures apply the layer adjustments of the router's set-up (Metal2 0.5, Metal4 0.15). The figures below are from the placed layouts of revision D's release 4.0 run and of revision E's record build.

==================================  ============  ============
Figure                              Revision D    Revision E
==================================  ============  ============
Signal nets across the middle row   1,346         644
Band B end west of x = 1,483.92 um  752           301
Band B end east of it               594           343
Tracks on Metal2 and Metal4         1,502         1,502
Tracks clear of the via columns     1,446         1,446
Capacity at global route            976           976
Nets per track at global route      1.38          0.66
==================================  ============  ============

The split at x = 1,483.92 um is the middle of the channel. A net can take more than one track through an opening, and its band B end west of the channel may still cross at the channel.

Pins, straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros sit flush with the core edges and block Metal1 to Metal4 over about 36% of the west edge and 46% of the east edge, so each pin class stays beside its band. The 111 west pins beside band A and the 73 east pins beside band B are on Metal3, in revision D's order, spread evenly along each band's span. ``make e-check`` holds each pin within its band's span, and ``make e-check-test`` shows it refusing a west pin moved below band A.

The grid is revision D's, with TopMetal1 straps 3.6 um wide at 75.6 um for each rail at revision D's x places. The chip's feed points lie where its horizontal TopMetal2 straps cross a TopMetal1 strap of their own net, VDD at y = 50 + 100k um and VSS at y = 100 + 100k um. ``make e-power-feeds`` generates them in ``signoff/bragg_e.feeds.toml``, which the sign-off configuration includes, and ``make e-check`` refuses a stale file.

Port constraints for layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's port constraints (``constraints/revision_e/layout_ports.sdc``) are revision D's with one change. As in revision D, the west inputs' hold is repaired against the specification's 0 ns, the scan controls are timed from the pin's edge, and once the tree is built the late budgets of ``rst_n`` and ``s_axis_tready`` and the early budget of ``s_axis_tready`` count from the mean clock arrival as a number (the slow corner's for late budgets, the fast corner's for the early one).

Since the reset mends, revision E's layout and closure read ``constraints/revision_e/layout_ports_reference.sdc`` and ``close_reference.sdc``, in which the two late budgets count from the late clock arrival at sign-off's reference register as a number instead, as sign-off counts them. The ready path keeps its 0.678 ns, because both of its ends move alike, and the paths from ``rst_n`` into the east port registers, which now take the pin on their data inputs, are timed as sign-off times them: with the later tree of revision F's cells, the reference register's late arrival lay 0.29 ns after the mean at slow, and a layout timed from the mean met ``rst_n`` to ``m_rec_data[26]`` by 0.058 ns where sign-off missed it by 0.205 ns (runs record "Reset mends"). Revision G reads the same files; revision F reads the first.

The earliest arrival of ``rst_n`` now keeps the block's reference register, as sign-off times it. Revision D gave it the fast corner's mean as a number, which the layout's two-corner session also put against the slow corner's later clock at the reset synchronizer. Hold repair then laid five delay cells (3.2 ns at the slow corner) ahead of the synchronizer for a removal miss that sign-off does not see, and the chip must deliver ``rst_n`` 1.479 ns before the clock at the slow corner (runs record "Revision E reset synchronizer"). The synchronizer's removal in the kit is at most 0.034 ns. Revision E also places the synchronizer's two flip-flops beside the ``rst_n`` pin. The hold arc of +1.486 ns at slow counts from the ``clk`` pin, and the chip's reset synchronizer, clocked at the block's mean arrival, meets it by its own clock arrival (integration notes, Revision E).

=========================================  ==============  ==================
``rst_n`` in the hand-off model            Revision D      Revision E
=========================================  ==============  ==================
Delay cells ahead of the synchronizer      5               1
Setup arc at slow                          1.479 ns        -1.007 ns
Hold arc at slow                           -0.778 ns       +1.486 ns
=========================================  ==============  ==================

The ready path keeps its own input buffer, and its AND gate and port buffers between the two pins, as in revision D.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven with ``GPL_KEEP_OVERFLOW`` = 0, so it keeps none of its resizing and the port buffers placed ahead of it stay. A second, incremental pass from the places found, with the regions and mouth blockages still in force, draws band A's units together. After it the mouth blockages and the regions are removed, every port buffer is set beside its pin, and the flow stops if a signal port lost its buffer. Repair after placement sizes the cells. ``PLACE_DENSITY`` stays 0.65: a target of 0.58, the bands' mean fill, spread the FFT's cells, lengthened its nets and added 2,319 tracks of overflow (runs record "Revision E trial").

Global routing must end with no overflow against the adjusted capacity before detailed routing starts. Revision E does not reach it: the bands' horizontal tracks set the overflow, which every band split tried only shifted, and the openings of the middle row are not crowded. The congestion map and its cause are in the runs record "Revision E trial", and detailed routing ends with no violation after 8 iterations.

===============================  ==================
Global route figure              Revision E
===============================  ==================
Overflow after placement         11,316 tracks
Overflow at global route         9,702 tracks, 3.5% of the die above 100%
===============================  ==================

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The tree is revision D's: an ``sg13g2_inv_8`` root (``clk`` drives 1.9344 um² of gate), the SRAMs' clocks 0.8 ns early, and the solvers' phase gates behind the solvers' own gates. Since the reset mends its cells are revision F's, inverters and buffers no larger than ``sg13g2_buf_2`` (``E_CTS_BUF_LIST`` in revision E's make include), which draw less internal power than the larger buffers of the same drive (section Revision F). ``make e-port-clock`` reports the clock arrival at the port registers against revision D's after the tree and routed, without a limit. The flow repairs setup to zero and hold 0.1 ns past zero, with 15% of every load limit in hand (``CAP_MARGIN``), and the closure stage on the routed database repairs the last misses on extracted wires aiming at 0.05 ns, in rounds checked against a floor of 0.05 ns (section Revision B, Closure). Revision D's setup margin of 0.08 ns missed the energy goal in every layout tried. Of two layouts that differ only in the margin, zero drew 15.557 mW against 16.029 mW and kept setup at +0.059 against +0.067 ns, so it is better in energy and 0.008 ns worse in setup, which the plan's rule does not allow and the review table lists (E9). The closure stage also buffers every net whose driver is loaded beyond 90% of its limit on the extracted wires, because three configuration nets across band A came out 3 to 4% over 300 fF (runs record "Revision E closure").

Power
~~~~~

The locked limits time the workload as revision D's do (11.3 to 11.4 ms). ``workload_energy_nj`` must be at most 177,700, revision D's 174,159 plus 2% (177,642) rounded up, because shorter wires should save energy rather than cost it.

==========================  ==============  ==================
Figure                      Revision D      Revision E
==========================  ==============  ==================
``workload_energy_nj``      174,159         176,465
``power_mw``                15.353          15.556
Static IR drop              0.048%          0.074%
==========================  ==============  ==================

Revision E's wires are 15.7% longer than revision D's (4.81 against 4.16 m routed), because the ingest and the FFT lie side by side in the lower band A and both reach the three spectrum buffers along it, so it takes 1.3% more energy than revision D, within the goal (runs record "Revision E power").

Sign-off
~~~~~~~~

Revision E must pass sign-off on the locked limits of ``bragg_e`` at 8.87784 ns with the updated rules and the cell Liberty 0.1.4. These limits are a standalone copy of revision D's without its die window, with the die at most 2,985,000 um² and the energy goal above. Setup must be at least +0.044 ns at the slow corner, and hold must be met in both modes at every corner, with the energy and window goals, IR drop within 3% and no banned instance. Its port traces must equal revision B's on every run. ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c`` and ``bragg_d`` must pass their record checks in the same run, and ``bragg_scan`` must still stop at its size gate with release 4.0's figure.

====================  ==================  ==================
Figure                Target              Revision E
====================  ==================  ==================
Setup at slow         at least +0.044 ns  +0.059 ns
Hold, worst           at least 0 ns       +0.035 ns
Die area              at most 2,985,000   2,984,120 um²
====================  ==================  ==================

The figures are those of ``make signoff-e SIGNOFF_FLAGS=--record`` in a clean checkout of commit b4fc721, which ended in SIGNOFF PASS.

Revision F
----------

Revision F, the level ``bragg_f``, is revision E with spare cells and with grid stacks that follow the current, so that a later functional change can be made in metal and vias alone. The RTL is revision E's file list (``design_f.json``), so the port traces equal revision B's on every run. Revision F keeps revision E's outline, macro rows, bands, regions, pins, pin order, TopMetal1 straps and feed points, and it is a drop-in for ``bragg_e``. Its only layout changes are the spares and the thinned stacks. It is built from its own settings and hooks in ``flow/revision_f/`` into the build root ``build/bragg_f``, on the updated kit and the cell Liberty 0.1.4 at every stage, with the banned cells barred. Every file that the seven earlier levels read stays as released, and ``make release-inputs`` holds them to release 5.0 (``signoff/release_5_0.sha256``).

Spare cells
~~~~~~~~~~~

Every cluster holds the same mix of the updated kit's allowed cells, none of them banned. The cells of a cluster stand side by side in two adjacent rows, 35.52 x 7.56 um.

=====================  ============  =============
Cell                   In a cluster  Area (um²)
=====================  ============  =============
``sg13g2_dfrbpq_1``    2             97.98
``sg13g2_lgcp_1``      1             27.22
``sg13g2_inv_1``       2             10.89
``sg13g2_nand2_1``     1             7.26
``sg13g2_nor2_1``      1             7.26
``sg13g2_and2_1``      1             9.07
``sg13g2_or2_1``       1             9.07
``sg13g2_a21oi_1``     1             9.07
``sg13g2_o21ai_1``     1             9.07
``sg13g2_mux2_1``      1             18.14
``sg13g2_xor2_1``      1             14.52
``sg13g2_buf_2``       2             18.14
``sg13g2_tielo``       3             21.77
``sg13g2_tiehi``       1             7.26
Cluster                19            266.72
=====================  ============  =============

Every input is tied to a tie cell of its own cluster and every output is left open. An input is tied to the level at which the cell passes another input's signal (high on the NAND and AND inputs, on ``A1`` of the AOI and on ``A2`` and ``B1`` of the OAI, low elsewhere), so a change makes a gate into a buffer or an inverter by moving one pin. The flip-flops are plain reset flip-flops, not scan flip-flops, and stand in no chain. Their ``D`` and ``RESET_B`` are low, so they hold reset. Their clock comes from the tree through the cluster's own clock gate, whose ``GATE`` is low, so they draw no clock power, and a change that uses one reties only the gate's enable and the flip-flop's inputs and leaves the tree's cells, places and sinks as built (review finding F2). The tree is built without the spare gates, and the post-tree hook then joins each gate's ``CLK`` to the nearest net of ``clk``'s tree that drives fewer than eight sinks through an even count of inverters (the farthest 146.4 um away). That net may lie behind a unit's clock gate, so a spare flip-flop is clocked while the unit around it is. As sinks of the tree builder the gates took 178 more clock buffers and 0.8 mW (runs record "Revision F closure"). The 28 tied inputs, 21 low and 7 high, take three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` at seven loads each, within the Liberty's fanout limit of 8.

The clusters stand in 16 columns over the core's 2,346.72 um, one every 146.67 um. A point at the edge of a column is 73.33 um from the column's centre, so for no point of a band to lie more than 106 um from a cluster in a straight line, the clusters of a column may be at most 2 (106² - 73.33²)^½ = 153.07 um apart, and each column takes as many clusters in each band as that step needs over its free rows. Between the macro rows this is two rows of clusters in each band. The rows under HOLD2 (band A) and west of PAT0 (band B) take more. Along the route the bound is 73.33 + 76.53 = 149.9 um.

=======================================  ==============  ==============
Figure (revision F's routed layout)          Band A          Band B
=======================================  ==============  ==============
Height between the macro rows            245.66 um       271.26 um
Clusters                                 38              42
Greatest distance, straight line         93.3 um         95.1 um
Greatest distance, along the route       131.1 um        134.1 um
=======================================  ==============  ==============

That gives 80 clusters (``SPARE_CLUSTERS``) of 1,520 cells and 21,337 um², 2.64% of the other standard cells' area in revision F's routed layout (at most 3%). The plan's estimate of about 70 clusters, 1,000 cells and 1.9% assumed 14 cells a cluster, where the mix above needs 19, and no rows outside the strips between the macro rows. ``flow/revision_f/spares.tcl`` finds the macro rows and the bands by query, places the clusters as fixed instances after the power grid and ahead of global placement, so that the placer and CI's flow see them, and stops if the grid gives another count. The combinational spares, the ties and the tie nets are kept from repair by ``dont_touch``, and the clock gates and flip-flops once the tree has reached them (``flow/revision_f/spares_keep.tcl``). Every cell figure counts the spares apart (``scripts/cell_report_f.py``). ``make f-spares`` holds a placed or routed layout to the count, the mix, the ties, the open outputs, the clock paths, the 3% and the 106 um, and ``make f-spares-test`` shows it failing on a cluster without its XOR and on a layout without one cluster.

Grid
~~~~

The TopMetal1 straps keep revision E's x positions and widths (3.6 um, one strap of each net every 75.6 um), so the chip's feed points and ``signoff/bragg_e.feeds.toml`` serve revision F too, and the Metal5 straps stay. Below them each Metal1 rail piece, a continuous rail between the core edges and the macro halos, keeps a stack at the first and the last strap of its own net that it crosses. Between them it keeps strap *j* when (*j* + *k*) mod ``GRID_STACK_STRIDE`` is 0, where *j* counts the net's straps from the west and *k* the net's rails from the lowest row, so the kept stacks step one strap east from rail to rail. The rails in the middle row's gap and channel cross two straps of each net and keep both (review finding F3). ``flow/revision_f/stacks.tcl`` removes the other stacks with all their cuts after the grid is built, and ``make f-stacks`` counts the stacks on every rail piece, which ``make f-stacks-test`` shows failing on a gap rail without its west end stack.

The block draws 15.556 mW in revision E's workload, 12.96 mA at 1.2 V, and the derivation takes 14.4 mA (the same power at 1.08 V) as a bound. The densest 302.4 um of any rail draws 0.55 uA/um at that bound, eight times the mean. The kit rates Via1 to Via4 at 0.4 mA and TopVia1 at 1.4 mA a cut. A rail drawing *i* per um, fed by stacks *L* apart, drops *i r L*\ :sup:`2`/8 midway (*r* = 0.307 ohm/um for the 0.44 um Metal1 rail), and a stack of *c* cuts has 84/*c* ohm. The specification's limit is 3% on each rail, shared with the chip, whose drop to the feed points adds to the block's, so the rails and stacks are given at most 1% of 1.08 V at the densest rail.

========  ======  ===========  ============  ==========  ===============
Stride    Cuts    Rail drop    Stack drop    Of 1.08 V   Stack rating
========  ======  ===========  ============  ==========  ===============
1         3       0.20 mV      1.97 mV       0.20%       6%
4         3       1.94 mV      4.69 mV       0.61%       14%
**4**     **2**   **1.94 mV**  **7.04 mV**   **0.83%**   **21%**
4         1       1.94 mV      14.08 mV      1.48%       42%
8         2       4.75 mV      8.61 mV       1.24%       26%
========  ======  ===========  ============  ==========  ===============

Revision F keeps one stack in four straps with two cuts a level (``GRID_STACK_STRIDE`` 4, ``GRID_STACK_COLUMNS`` 2), the widest stride within 1%. One cut would carry the current but misses the budget. These figures bound the drop from above: the same calculation gives 0.20% for revision E's grid, where sign-off measured 0.074%.

================================  ================  ================
Figure                            Revision E        Revision F
================================  ================  ================
Stacks of VDD and VSS             2,717 and 2,723   1,036 and 1,037
Cuts a level                      3                 2
Mean current of a stack           5.3 uA            13.9 uA
Static IR drop (sign-off)         0.074%            0.244%
================================  ================  ================

Global routing
~~~~~~~~~~~~~~

Global routing must end with no overflow against the adjusted capacity before detailed routing, counted with revision E's layer adjustments, with Metal2 to Metal4 apart because the metal-only changes must find free tracks there. With the stacks thinned, the streaks beside the strap pairs that made most of revision E's overflow are gone, and what is left lies in band A between the FFT, the spectrum buffers and HOLD0, where the wires run east to west. Zero overflow was not reached in three attempts (runs record "Revision F grid and overflow"). Four more rows in band A took the overflow to 3,173 tracks, but the pins, which are spread along the bands, moved by up to 14.7 um, and with the pins held at revision E's places the routed layout lost 1.08 ns and the closure stage failed, so revision F keeps revision E's band split. Detailed routing ends with no violation.

=================================  ==============  ==============
Global route, after repair         Revision E      Revision F
=================================  ==============  ==============
Tracks over adjusted capacity      9,702           5,728
Congestion on Metal2               1,309           903
Congestion on Metal3               7,184           4,776
Congestion on Metal4               262             155
Congestion on Metal5               2,130           1,060
=================================  ==============  ==============

The congestion rows are the router's per-layer sums of demand over capacity on the crowded gcell edges, whose totals read 10,885 and 6,894. Revision F's figures are those of the layout with its final tree (below); its first layout, on which the three attempts were made, read 5,934 tracks.

Repair and closure
~~~~~~~~~~~~~~~~~~

The repair margin of zero and the port constraints are revision E's. Revision F was not laid out at another repair margin, so revision E's stands. The tree keeps revision E's settings and inverter root, but its cells are inverters and buffers no larger than ``sg13g2_buf_2`` (``CTS_BUF_LIST``): with every buffer, revision F's first layout had 101 more tree cells than revision E for the same sinks, and the larger buffers draw five to ten times the internal power of inverters of the same drive, so the clock group drew 3.733 mW and the workload took 179,096 nJ, 0.79% over the goal. With the smaller cells it draws 3.486 mW; the clock reaches the registers up to 0.32 ns later at slow, which moves the interface arcs that the drop-in list gives (runs record "Revision F closure"). The closure stage on the routed database aims at 0.09 ns, not revision E's 0.05 ns, because sign-off read 0.007 to 0.034 ns below the closure stage's timer on revision F's paths that end in a long net behind a small gate (runs record "Revision F closure").

Sign-off
~~~~~~~~

Revision F must pass sign-off on the locked limits of ``bragg_f`` at 8.87784 ns with the updated rules and the cell Liberty 0.1.4: setup at least +0.044 ns at slow, hold met in both modes at every corner, no banned instance, IR drop within 3%, the die at most 2,985,000 um², and ``workload_energy_nj`` at most 177,700. A first timing run on its first routed database showed that sign-off's constrained and electrical checks accept the tied spares (runs record "Revision F spare plan"). Release 6.0's record run gave SIGNOFF PASS: setup +0.060 ns and hold +0.063 ns, IR drop 0.244%, no banned instance, 15.568 mW and 176,598 nJ on the workload, within the energy goal (runs record "Revision F closure"). The record run of the reset mends' layout fails only the RTL check's cycle 0 on HOLD2's pins, which stands as the command's (runs record "Reset mends").

Metal revision 2
----------------

The level ``bragg_f_eco`` changes revision F's routed database in metal and vias alone, with revision F's spare cells. ERRORS is cleared when it is read, and the ID register reads 2 in bits [15:8], so that software can tell the two revisions apart. The behaviour at the ports and registers is given in the interface document (Bragg-line current extractor interface, section Metal revision 2). Revision F's own RTL, documents and cases keep revision E's behaviour.

Read clear
~~~~~~~~~~

The clear is taken from the readback's own registers, ``readback_valid`` and ``readback_address``, so it acts at the edge at which the output unit forms the readback record. It is applied on the count's feedback ahead of the increment. The next count is the old count with the clear taken off, plus the malformed packet of that edge:

.. code-block:: text

   read_clear  = readback_valid & (readback_address == 0x10)
   errors_kept = errors & ~{16{read_clear}}
   errors'     = errors_kept + (error & (errors_kept != 0xFFFF))

The clear must not act on the flip-flops' inputs. Their input path is the west inputs' worst class (``s_axis_tvalid`` to ``u_ingest.u_registers.errors[15]``), which had +0.53 ns after the clock tree in revision E, before routing. A spare gate about 150 um away along the route would add about 0.63 ns there at the slow corner with the 5% derate, against 0.49 ns left above +0.044 ns (design review, F1). On the feedback the new gates sit on paths from the count's flip-flops and from the readback registers, which have the whole period. In the patched RTL ``errors_kept`` carries a keep attribute, so that synthesis keeps the 16 gates in front of the adder, where the layout has them.

Gates
~~~~~

A metal ECO cannot size or add cells, so the change is built from two-input spare gates near the logic that they join, and its timing is closed by the choice of spares and the route alone.

=========================  ==================================================================================
Function                   Spare gates
=========================  ==================================================================================
Read decode of ERRORS      An AND of ``readback_valid`` and the eight address bits as a tree of NAND, NOR, AND and OR gates, with inverters where polarities differ and one more for the clear's other polarity
Count feedback             16 gates, one for each bit: an AND with the low-true clear, a multiplexer whose other input stays tied low, or a NAND or AOI followed by an inverter of its cluster
Clear buffers              One buffer for each group of at most four of the clear's 16 loads, within the fanout limit of 8
ID bits 8 and 9            A decode of a read of 0x00 of the same form, an AND that clears record bit 8 and an OR that sets record bit 9
=========================  ==================================================================================

In revision F's netlist the ID's constant bits are merged into the readback's selection logic, and no tie cell carries them. The ID is therefore changed at the inputs of the record register's bits 8 and 9, on a read of 0x00. This is exact, because bits 8 and 9 of a record come only from a readback. Bin records and trailers hold zero there.

Cases and power
~~~~~~~~~~~~~~~

The locked power workload reads only CELLS, once, and neither ERRORS nor ID, so its stimulus and records are unchanged and the locked power definition applies to the ECO as it stands. The patched model regenerates the other cases. The records ``configuration.rec``, ``framing.rec`` and ``bad_record.rec`` change, because their reads of ID and ERRORS give new values, and the run ``clearing`` is added. The patched testbench adds the directed run ``clear_on_read``, which builds its stimulus and readbacks from the interface document alone.

The change is kept as patches in ``eco/metal/`` (RTL, model and testbench) that make applies to copies under ``build/metal`` (``make metal-copies``), and the cases are regenerated there (``make metal-cases``). ``make metal-cases`` fails unless the workload's files are byte-identical to the committed ones. The locked testbench, revision F's RTL and the committed cases are not changed. The flow, the tests and the script's rules are given in the document "Late kit update", section Metal revision 2.

Sign-off
~~~~~~~~

The sign-off configuration ``signoff/bragg_f_eco.toml`` includes the locked limits of the ECO. They hold revision F's figures unchanged, goals of zero on ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``, and a frozen table of the specification's limits. The configuration adds the start database.

========================  ============================================================
Frozen item               Held against revision F's routed database
========================  ============================================================
Kept                      Base layers, clock tree, ports, pins, pin order and outline
Held layers               Via4, Metal5, TopVia1 and TopMetal1, with their fill
Start database            Revision F's routed database (``build/bragg_f/flow/final/bragg.def``)
Cells                     None added, removed, resized or moved
========================  ============================================================

The ECO therefore changes the masks from Metal1 to Metal4 and Via1 to Via3 only, and it runs no density fill on the held layers. Holding Metal5 is a target. If it cannot be held, the masks that change are listed in ``signoff/pending`` with the reason. The router's own incremental route changed Via4 and Metal5, so the changed nets are routed in a session of their own: each keeps its old wire cut back to the pins that it keeps, every other net is fixed, and Via4 is blocked around them but where cuts already stand (document "Late kit update", section Metal revision 2; runs record "Metal revision 2 mapping and route").

====================================================  ====================  =============================
Figure                                                Target                Metal revision 2
====================================================  ====================  =============================
Spares used                                                                 53
Largest distance of a spare from the logic it joins                         255.2 um
Nets changed                                                                119 (sign-off counts 122)
Cells added, removed, resized, moved                  0                     0
Worst setup through the new nets, slow                at least +0.044 ns    +0.210 ns
Setup at slow                                         at least +0.044 ns    +0.063 ns
Hold, worst                                           at least 0 ns         +0.063 ns
Masks changed                                         Metal1 to Metal4 and  Metal2 to Metal4, Via1 to
                                                      Via1 to Via3          Via3
``workload_energy_nj``                                at most 177,700       176,611
====================================================  ====================  =============================

Revision G
----------

Revision G, the level ``bragg_g``, holds the two pattern tables in one 1024x64 macro and has metal revision 2's register change written into its source, as a new base-layer revision does. It is a drop-in for revision F. At every port it behaves as metal revision 2, cycle for cycle, except that ID reads 0x4252_03NN (interface document, section Revision G). The RTL is revision F's file list with six files of ``rtl/revision_g/`` (``design_g.json``): the top, the control unit, the two files of the register change, the 1024x64's wrapper and the broadcast stage. Revision G is built from its own settings and hooks in ``flow/revision_g/`` into the build root ``build/bragg_g``, on the updated kit and the cell Liberty 0.1.4 at every stage, with the banned cells barred. Every file that the released levels read stays as released, and ``make release-inputs`` holds them to release 6.0 (``signoff/release_6_0.sha256``).

Memory map
~~~~~~~~~~

PAT is the ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` behind the wrapper ``bragg_sram_1024x64``, 784.48 x 336.46 um, with its BIST port tied off as in the other wrappers. It replaces two 512x64 macros of 150,102.40 um² each with 263,946.14 um², 36,258.67 um² less, which is given to band B.

=========  ==================  ===============================================
Table      Macro address       Load
=========  ==================  ===============================================
PAT0       b (0 to 511)        table 1, wrapping from 511 to 0
PAT1       512 + b             table 2, wrapping from 1,023 to 512
=========  ==================  ===============================================

The macro address is the ingest unit's 9-bit table address with PAT1's load request as bit 9, so a load of one table never reaches the other's half at any start address or length. A load for table 3 stays malformed, because the ingest unit is unchanged there. Table writes and pattern reads never meet, because ``s_axis_tready`` is low through the solve phase, and the top's assertions of revision D still hold that.

Read schedule
~~~~~~~~~~~~~

Each bearing step of four cycles starts at slot cycle *s* = 2,048 + 4b. Its two words are read in two cycles, captured in the wrapper's registers beside the macro's pins and then loaded together into the broadcast stage, so that ``pat_valid`` keeps slot cycle *s* + 3 and the solvers see the same words in the same cycles as in revision F.

=========  =========================================================================
Cycle      Step
=========  =========================================================================
*s* - 2    The control unit requests word 0 (address b), registered by the wrapper
*s* - 1    The control unit requests word 1 (address 512 + b), and the macro reads word 0
*s*        The capture register takes word 0, and the macro reads word 1
*s* + 1    The capture register takes word 1, and the broadcast stage keeps word 0
*s* + 2    The broadcast registers take both words
*s* + 3    ``pat_valid``, the words holding until the next step's broadcast
=========  =========================================================================

The capture register and the broadcast stage load only in their cycles, each behind a clock gate of its own (``u_pat_capture_gate`` open in cycles *s* and *s* + 1, ``u_pat_broadcast_gate`` open in cycle *s* + 2). One gate would not do, because the capture register takes two words a step while the broadcast registers may change at one edge only, and load enables would put a multiplexer between the macro's pins and the capture register. The assertions ``pat_capture_gate_closed``, ``pat_capture_gate_idle``, ``pat_broadcast_gate_closed``, ``pat_broadcast_gate_idle`` and ``pat_broadcast_valid`` hold the enables to these cycles. The pattern clock window of the macro starts two cycles earlier, at slot cycle 2,046, and ends at 3,484.

Read path
~~~~~~~~~

The 1024x64's clock-to-output at the slow corner is 7.27 to 7.58 ns over the PDK's Liberty table, against 6.42 to 6.73 ns for the 512x64. In the period of 8.878 ns, less 0.3 ns of uncertainty and the 5% derate, about 0.62 ns is left at the table's top for the wire and the setup from the macro's pins, before the tree's early macro clock. Revision D's worst placed path was already the pattern read data. Revision G therefore captures ``A_DOUT`` in the wrapper's registers with no logic between, placed beside the macro's pins, and drives the solvers from the broadcast registers a cycle later, which have the whole period for the wire to both solvers. No multicycle path is used. The macro's clock is early, as every SRAM clock in revision F's tree.

==========================================  ==========================
Read path slack from PAT's pins, slow       Revision G
==========================================  ==========================
After placement                             +0.223 ns
After the clock tree                        +1.066 ns
At global routing                           +0.929 ns
Routed, sign-off                            +0.897 ns
==========================================  ==========================

Floorplan
~~~~~~~~~

Revision G keeps revision F's die, pins, pin order, TopMetal1 straps and feed points, and its north and middle macro rows. PAT stands alone in the south row at PAT0's released x (685.92 um), in MX with its pins facing band B, and clear of the east edge and its pins. Over PAT's width band B keeps 126.14 um between the macro halos, and the south row's other 1,562.24 um become band B. Of the two places that the plan names, PAT0's x gave the broadcast 72 mm of wire against 122 mm flush west and a clock tree of 1,223 cells against 1,638, with the read path's slack alike (runs record "Revision G trial of the two PAT places"). The bands and regions are derived again from revision F's placed area, 311,282 um² in band A and 464,169 um² in band B without the spares, on revision G's free rows: band A keeps its height and fill (0.485), and band B falls from 0.622 to 0.574. No unit changes band. Since the reset mends, band B's region is split at PAT's middle (x = 1,078.08 um) during global placement: solver 0 (``BAND_B_WEST_UNITS``) and the band B cells that connect only to it take the west part, and solver 1, the control unit, PAT's wrapper and the broadcast the east part. The first layout of the reset mends, with one band B region, put solver 1's body west of PAT and its bearing scan beside the output sequencer at the east end, solver 0 east of PAT and the control unit over PAT between them, and its global route ended 12,764 tracks over with the workload's energy above the goal (runs record "Reset mends"). ``make g-check`` holds the eight macros, PAT's place and orientation and each pin class within its band's span, and ``make g-check-test`` shows it failing on a bad floorplan.

Spare cells and grid
~~~~~~~~~~~~~~~~~~~~

The clusters keep revision F's mix and grid of 16 columns, clipped by PAT and its halo and extended over the freed south row, with revision F's rule that no point of a band lies more than 106 um from a cluster in a straight line. Band A keeps its 38 clusters, and band B takes 44.

=======================================  ==============  ==============
Figure (revision G's placed layout)          Band A          Band B
=======================================  ==============  ==============
Height between the macro rows            245.66 um       126.14 um over PAT
Clusters                                 38              44
Greatest distance, straight line         93.3 um         101.7 um
Greatest distance, along the route       131.1 um        143.9 um
=======================================  ==============  ==============

That gives 82 clusters (``SPARE_CLUSTERS``) of 1,558 cells and 21,871 um², 2.81% of the other standard cells' area. ``make g-spares`` holds the count, the mix, the ties, the clock paths, the 3% and the spacing, and ``make g-spares-test`` shows it failing. The grid keeps revision F's stack rule (one stack in four straps with two cuts a level, every rail piece keeping its end stacks), held by ``make g-stacks`` and shown failing by ``make g-stacks-test``.

Global routing
~~~~~~~~~~~~~~

Global routing must end with no overflow against revision E's layer adjustments before detailed routing, with Metal2 to Metal4 apart, because a later metal change needs free tracks there beside the spares. The router is given 100 rounds instead of 30 (``GLOBAL_ROUTE_ARGS``), which took the overflow from 1,268 to 838 tracks. Zero was not reached in three attempts: what is left lies where the ingest unit's configuration and readback wires, the holding buffers' read data and the FFT's wires cross from band A's west half to band B's east half at the channel between HOLD0 and HOLD1, and no layout setting moves that traffic (runs record "Revision G trial of the two PAT places"). The 838 tracks stand listed beside revision F's 5,728. The layout of the reset mends, with band B split at PAT's middle, ends 7,382 tracks over, every edge with free tracks, the tightest area at PAT's north-west corner. Detailed routing ends with no violation.

Energy
~~~~~~

The workload caps both regions of both range cells, so it runs 256 slots of 360 bearings, 92,160 bearing steps. Revision F reads each 512x64 once a step, 2 x 68.90 pJ by the PDK's typical Liberty, and revision G reads the 1024x64 twice, 2 x 91.83 pJ, so the reads cost 45.86 pJ more a step and 4,227 nJ more on the workload, 2.4% of revision F's 176,598 nJ. Leakage is unchanged (792 nW against 2 x 396 nW at typical). No lever in the derivative gives that back, because the memories were ruled out as a power lever and revision F's tree is already of small cells. Revision G's goal is revision F's measured energy plus the reads' cost plus 0.3% for the capture and broadcast registers and their wires, rounded up:

.. code-block:: text

   (176,598 + 92,160 x 45.86 / 1,000) x 1.003 = 181,367, so at most 181,400 nJ

It is checked by sign-off's power on the routed database, beside the pattern tables' share of the power against revision F's (runs record "Revision G power").

Sign-off
~~~~~~~~

Revision G must pass sign-off on the locked limits of ``bragg_g`` at 8.87784 ns with the updated rules and the cell Liberty 0.1.4: setup at least +0.044 ns at slow, hold met in both modes at every corner, no banned instance, IR drop within 3%, the die at most 2,985,000 um², and ``workload_energy_nj`` at most 181,400. The placed and final netlists must be proven equal to the RTL, scan must shift through every chain, and the four-state check and the spoiled reset cases must pass. Release 7.0's record run gave SIGNOFF PASS: setup +0.097 ns and hold +0.038 ns, IR drop 0.266%, no banned instance, 15.172 mW and 172,104 nJ on the workload (runs record "Revision G closure"). The record run of the reset mends' third layout gives SIGNOFF PASS: setup +0.093 ns and hold +0.047 ns, IR drop 0.296%, no banned instance, 15.504 mW and 175,867 nJ (runs record "Reset mends").
