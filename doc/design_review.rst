Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each hunting one kind of failure (ordinary operation; limits, errors and mode changes; budgets), plus one general reading. A second reading of the plan later added the resynchronization case (S1). Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a halving at every FFT stage, 16-bit spectra and 21-bit holding fields, a range cell whose Bragg line is 44 dB below full scale rounds its noise to zero, its region edges become runs of zeros and its bearings are arbitrary; at the top, C overflows before P.
     - serious
     - FFT_SCALE and HOLD_SHIFT are set for each range cell and copied at its first header; P and C share one signed 21-bit format; FFT and holding saturation set trailer flags.
     - ``test=range``: a full-scale and a weak range cell, each with its own FFT_SCALE and HOLD_SHIFT, match the model; saturation flags in ``test=reset`` and ``test=framing``
   * - R2
     - A band-start write after interval 2 adds bin k+64 onto bin k for intervals 3 and 4; a COS load between intervals changes the window and twiddles in mid-average; neither is flagged.
     - serious
     - ``s_axis_tready`` is low from each interval's last beat until its accumulation ends; the registers are copied at the first header; a table load inside a range cell sets trailer bit 28.
     - ``test=between``
   * - R3
     - HOLD0's pin registers serve the accumulation and the search and solvers, whose clock gates are never on together, so whichever owned them would let the other read stale data. SPEC and COS alike.
     - serious
     - A memory's pin registers belong to its wrapper, on a gate enabled while any user is active.
     - Every run on the RTL and on both netlists (sign-off gatesim, 14 of 14); mutants of the gate enables (two survive, stuck at 1, see the verification document)
   * - R4
     - At 4.9 MHz and a 1 Hz sweep the lines sit at about ±231 bins, so a 512-bin band around zero Doppler leaves 24 bins a region; at 25 MHz and 2 Hz (±261 bins) the lines do not fit at all.
     - serious
     - Two windows of 256 bins, each with its own start register, searched one at a time.
     - ``test=lines`` (lines at ±231 bins with wide regions, ±261 and ±77 bins)
   * - R5
     - Shift-mode port delays written as -min and -max 10 ns exceed the locked minimum and remove the output hold check.
     - serious
     - 10 ns maximum and 0 ns minimum in ``shift``; the functional budgets apply to ``func`` only.
     - ``signoff run --early`` in CI (sdc and constrained, both modes)
   * - R6
     - A registered reset leaves ``s_axis_tready`` high in the first cycles of a reset, so a beat is handshaken and lost.
     - minor
     - ``s_axis_tready`` is the AND of its register and ``rst_n`` beside the west pins; ``m_rec_valid`` has an asynchronous reset.
     - ``test=reset`` (no handshake while ``rst_n`` is low, a record delivered at the last edge before ``rst_n`` falls, an access in the first cycle after reset)
   * - R7
     - The 1024x32 buffer reads in 7.25 to 7.55 ns at the slow corner, leaving about 1.4 ns.
     - minor
     - Bare capture registers at the SPEC pins, inside the wrappers.
     - Sign-off timing of the final layout: SPEC read paths +2.24 to +2.28 ns at the slow corner (runs record "First routed database and sign-off")
   * - R8
     - Balanced SRAM clocks leave about 560 SRAM input pins 0.8 ns short of hold at the slow corner, about 1,100 delay cells.
     - minor
     - The SRAM clock pins are tapped about 0.8 ns early after the tree is built.
     - 65 delay cells and SRAM input hold of +0.10 ns at the fast corner after the tree (runs record "Early SRAM clocks after the clock tree")
   * - R9
     - The middle-row gap is about 213 um wide, and at the east end it would send the clock on a 4.6 mm detour.
     - minor
     - The gap sits between COS and HOLD0, about 0.5 mm from the clock pin, holds repeaters only, and its width is stated in the floorplan.
     - Global route of the placed design (runs records "Middle macro row at global placement" and "Global route beside the west pins"); gap 180.48 um
   * - R10
     - VDD! of an SRAM runs only in a band about 39 um deep at its pin edge, so a uniform Metal5 grid can miss it.
     - minor
     - A macro grid for each SRAM with stripes placed by orientation.
     - Supply-pin check of the CI flow (bad input in ``tests/cases/flow_stops``); sign-off grid and macros checks pass
   * - R11
     - Each banned four-input NAND or NOR costs two or three changed instances, so about 520 of them use the whole 5% ECO budget.
     - minor
     - The banned count is printed at every synthesis and routed database against the budget; no cell is banned early.
     - Cell report of every synthesis and placement in CI; ECO what-if on the routed database (runs record "Coupling what-if on the routed database"): 390 banned instances, 780 changes against about 2,430; the ECO then replaced all 390 with 780 changes and signed off (runs record "Kit update ECO on the frozen routed database")
   * - R12
     - A core of ratio 1.6 with equal margins gives a die of 1.586.
     - minor
     - The die is 1.6 times as wide as tall.
     - Floorplan target check in CI (die 2,370.72 x 1,481.76 um, ratio 1.59994)
   * - R13
     - The flow's platform has no 1024x32 or 256x32 views, and the SRAMs' fast Liberty is at -55 C against -40 C for the cells.
     - minor
     - The PDK's SRAM views are named for every macro and corner; the documents note the -55 C view.
     - CI flow with the PDK's views; sign-off macros and corners checks pass
   * - S1
     - After a reset in mid-traffic the DMA still holds the rest of a packet or the next interval, so the block takes interval 3 as the first of a new range cell, or parses a sample beat as a header, and mixes range cells from then on.
     - serious
     - Every header carries two 16-bit markers and its interval number; after reset a packet without a header is discarded through its last beat, sample intervals are discarded until an interval 0, and sequence and length errors abandon the range cell and count in ERRORS.
     - ``test=reset`` (resets during the FFT of interval 2, at sample beat 500 and in the solve phase, each followed by resynchronization) and ``test=framing``

Review of the two-source scan revision
--------------------------------------

The revision of the bearing scan for the functional ECO ``bragg_scan`` (solver section, Revision of the two-source scan) was reviewed before the RTL patch was finalized, by a reviewer who had no part in it and had the requirements, the solver specification and the model change. The reviewer worked clipping, flat and stepped curves, minima 10 and 11 degrees apart, the wrap from 359 to 0, SOURCE_RATIO 0 and 0xFF, one and two sources, and the schedule through the patched model, and found the five faults below. The draft that was reviewed reported a run of equal values at its last bearing and clipped each part of u^H a at ±2. The covering tests run on the patched design only: the solver unit testbench on the patched RTL (``make scan-unit``, 339 bins bit for bit against the patched model) and the bearing accuracy of the patched model (``make scan-bearing``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A run counted at its last bearing moves the minimum by up to the run's length, and suppression measures from there. In sea bin 951 of lines_77 the runs 20 to 22 and 30 to 33 become minima 22 and 33, 11 degrees apart, so the bin reports two sources where double precision has minima at 21 and 31, 10 apart, and one source.
     - medium
     - A run stands, ranks and is measured at its middle bearing, the earlier of two.
     - ``make scan-bearing``: 0 of 791 bins differ in source count from double precision; unit vectors with runs 10 and 11 degrees from another minimum, a run of two and a run across the wrap
   * - V2
     - With two sources and one kept minimum, the result took the lowest bearing with the smallest Q, which on a flat bottom is not the kept minimum (sea bin 251 of strong_231: minimum at 96, result 95; a falling staircase: minimum 359, result 357).
     - low
     - One kept minimum is reported at its own bearing; the lowest smallest bearing is used only when none is kept.
     - ``make scan-unit``: falling and rising staircases and a lower run inside a run, each with one kept minimum
   * - V3
     - Clipping each part at ±2 gives QMAX to one bearing and can make its unclipped neighbour a minimum (a built bin with \|u^H a\| passing 2.04 reports a second source at 284), and which bearings clip depends on the eigenvector's arbitrary phase.
     - low
     - No clip. The parts take 19 bits, which hold any PAT1 table, and Q stays below 2^23 - 1 (Ranges).
     - Range derivation in the solver section; trial synthesis of the patched RTL
   * - V4
     - The revision left the released wrap rule, the test cycles of bearings 359 and 0 and the solver slot of 3,497 standing for the revised design.
     - low
     - The revision states the new wrap rule, the cycles 3,495 to 3,498 and the slot of 3,498 for ``bragg_scan``.
     - ``make scan-unit`` reports the result at slot cycle 3,498
   * - V5
     - A part has five terms, four products and the third row of u with the rounding, and the multiply-accumulate operations carry no base for the third row, so the text's datapath could not form it.
     - low
     - An adder after the accumulator adds the third row's term and the rounding before the squarer; its timing was checked by trial synthesis.
     - Trial synthesis of the patched RTL: clock met with 0.15 ns to spare by synthesis's estimate

Review of revision B
--------------------

The plan of revision B (specification, Revision B) was reviewed by a reviewer who had no part in it, given the requirements and the plan, with the released project for facts. The reviewer found B1 to B5. B6 to B12 come from the placement, closure and hand-off runs of the release 1.2 rebuild and of revision B, and from the placer's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With the top module still ``bragg``, revision B shares the synthesized netlist, the frozen DEF and the flow results of ``bragg``, and the files that its build reads: the mouth blockages, the placement density, the hooks and the synthesis cell lists. A mouth blockage changed for revision B rebuilds ``bragg`` with another ingest window placement, so the ECO of ``bragg_eco`` starts from another database, and its 822 changes and +0.044 ns are lost.
     - serious
     - Revision B has settings, hooks, a make include and a build root (``build/bragg_b``) of its own. The files that ``bragg`` and ``bragg_eco`` read stay byte for byte as released.
     - The record checks of ``bragg`` and ``bragg_eco`` in the same ``make signoff`` run that builds ``bragg_b``
   * - B2
     - The chip is closed against the 1.2 models (``s_axis_tdata`` hold 0.657 ns at fast, ``m_rec_data`` latest output 4.280 ns at slow, insertion 0.796 to 1.979 ns at slow). A new clock tree that reaches the port registers 0.1 ns later raises the hold of ``s_axis_tdata`` to about 0.76 ns. Antenna figures and scan chain lengths change too.
     - serious
     - The 2.0 models keep the insertion and each pin's setup, hold and output delay within 0.1 ns of the 1.2 ECO models at each corner, or the integration notes list each pin beyond that, with both figures, as an item that the chip re-closes. No pin's antenna gate area is smaller than in 1.2. The integration notes state the new chain lengths.
     - ``make handoff-b-compare`` (2.0 views against the 1.2 ECO views) and the pin access trial of the 2.0 abstract: pins and pin order kept, 1,527 arcs listed as chip items, the clock pin's gate area open (runs record "Revision B drop-in")
   * - B3
     - Detailed placement sources the platform's RC by name, so the placed report that decides whether the squarer gets a pipeline stage would lack the 12 to 13% of added wire capacitance (the coupling rise cost a solver path 0.48 ns in 1.2). ``make handoff`` takes the cell Liberty 0.1.3 and the kit's rules by default, so 2.0 views would pass their checks while about 0.42 ns optimistic.
     - serious
     - The layout flow runs on a platform copy whose RC is the scaled one, so each stage that sources it reads the scaled values. The views are written with 0.1.4 and the updated rules.
     - The report after detailed placement, which names its RC file in the placed report log, and the hand-off revision stop
   * - B4
     - Band B holds about 0.35 mm² of synthesized cells and takes the whole growth of about 0.063 mm² (+18%). With scan and repair it places at about 0.53 to 0.56 against a density of 0.55, and the fixed pins hold the middle row in place, so solver logic spills across the row. The release 1.2 rebuild placed 85.5% of solver 0's cells and 46.8% of solver 1's north of the middle row, and a first placement of revision B without a region 99% of solver 1.
     - serious
     - The first synthesis gives band B's own utilization (solvers and output 374,867 um², 0.42 of its free rows), and band B is held by a placement region during global placement (specification, Revision B, Bands and density).
     - Revision B's global placement and global route runs, with the band utilization check of ``make b-check`` (band B 0.519, band A 0.317, no solver or output cell north of the middle of the middle row) in CI and ``make signoff``
   * - B5
     - The cell report fails only when replacing the banned cells would exceed the 5% budget, and sign-off has no check of banned cells, so revision B could again hold about 400 four-input gates and still pass CI and sign-off.
     - serious
     - Synthesis, scan swap, placement repair, the clock tree and timing and hold repair bar the banned cells. The cell report fails on any banned instance in revision B's synthesized, placed and routed netlists.
     - ``make b-cells-test`` (fails on ``tests/cases/cell_report_banned.v``), and the cell report in CI and ``make signoff``; first synthesis 0 banned
   * - B6
     - The detailed placer takes a partial blockage as a full one. In the rebuild of release 1.2 the four mouth blockages of 35% held 592, 289, 408 and 279 cells after global placement (13.8% to 18.5% of their area) and none after detailed placement, so the ingest window left the north mouth of the gap and its worst path lost about 1.0 ns.
     - serious
     - Revision B removes the mouth blockages after global placement, and legalization keeps the cells where global placement put them. The hooks count the cells in each area after both placement stages.
     - Revision B's placement logs: 302, 323, 388 and 440 cells after detailed placement (22.7% to 26.2% of the areas, commit 80cf130)
   * - B7
     - With band B held by the region at the released density of 0.55, global placement reported 51.1% utilization inside the region and stopped at an overflow of 0.148 without converging. The placed design had -2.34 ns of worst setup slack, on chains cut between the bands.
     - serious
     - Revision B's settings raise the placement density to 0.65, and global placement converges with an overflow of 0.096.
     - Revision B's global placement run (runs record "Revision B placement")
   * - B8
     - The region admits only the cells of its group. Cells that placement repair, the clock tree and hold repair add belong to no group (``rebuffer12``, ``hold34``, ``clkbuf_leaf_5_clk``), so with the region kept after global placement the buffers and clock cells of the solvers could be placed only north of the middle row or in the edge strips.
     - minor
     - The region serves global placement only and is removed after it.
     - The band check of ``make b-check`` on the placed design, whose band utilization counts the added cells by their place

   * - B9
     - The hand-off check's Liberty reader split each table row after a line continuation into single numbers. On release 1.2's models every lookup fell at zero slew and below the second load point, where the wrong rows do not count, so the check passed. A revision B output whose own load passed the second load point stopped the check.
     - serious
     - The reader keeps each row whole. Release 1.2's six models pass as before.
     - ``make handoff`` and ``make handoff-b`` in the release run (runs record "Revision B closure")
   * - B10
     - The flow's wire estimate read the worst path of revision B's first routed database 0.49 ns better than sign-off's extraction, so a layout that met timing in the flow missed by 0.33 ns at sign-off.
     - serious
     - Revision B's repair aims 0.4 ns past zero, and the last misses are repaired on the routed database with extracted wires (``make b-close``).
     - Sign-off of revision B at the slow corner in ``func`` (runs record "Revision B closure")
   * - B11
     - Hold repair put delay cells and single-strength buffers on port nets and turned the ready output's port buffer into a delay cell. The gate area behind 28 input pins shrank against release 1.2, and the ready output's model failed the hand-off check's interpolation bound.
     - serious
     - Every input port buffer is sized to release 1.2's gate area from a generated table, and the cells and nets on every port are kept from repair.
     - ``make handoff-b`` and ``make handoff-b-compare``; the clock pin stays smaller (signoff/pending, bragg_b_dropin)
   * - B12
     - A second global placement that ran after the mouth blockages were released filled the mouths to 40% to 57% of their area.
     - minor
     - The second placement runs before the blockages are released.
     - Revision B's placement logs (runs record "Revision B placement")

The review also recomputed and found sound the slot and latency (3,498 or 3,499 cycles of 4,096 with a squarer stage, trailer 560,000, range cell 637,426), the core utilization of about 55%, the size (about 46,900 synthesized and 53,000 placed cells against the ceiling of 62,000), the SRAM read margin with the early clocks, the IR drop headroom and the time of CI with both designs.

The plan of revision C (specification, Revision C) was reviewed in the same way, given the requirements, the plan and the released project, which gave C1 to C5. C6 to C12 come from revision C's verification, layout and closure runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The power run, its plusargs and a window are settings of the revision's own configuration and design file, so a window over the solver phases alone, or another run, would change the figure with no change in power.
     - serious
     - The locked limits of ``bragg_c`` fix the power definition (the ``workload`` run on revision B's cases, mode ``func``, typical corner, from time 0) and bound ``workload_ns`` from below. Revision B's sign-off takes the run named ``workload`` of its design file, the same run, by default. The README gives ``power_mw``, ``workload_ns`` and ``workload_energy_nj`` of both.
     - Sign-off's power and goals checks of ``bragg_b`` and ``bragg_c``, with the same ``workload_ns`` of 12,478,250
   * - C2
     - The accumulation of the spectra reuses the butterfly's multipliers and product registers, so a gate on the transform phase alone corrupts every cross-spectrum. The FFT runs in only 14.6% of the workload's cycles, and undoing revision B's layout regressions returns at best to about 17.38 mW plus the squarers, so at least 0.9 mW must come from the solvers.
     - serious
     - No FFT register is gated. The budget takes each lever at its duty, and the solvers' share comes from revision B's breakdown (12.40 mW, 6.89 mW of it at register clock pins) before layout.
     - The breakdown and budget in the specification, the port trace compare, and each lever's measured saving (runs record "Revision C power")
   * - C3
     - A shallower clock tree, or gates that move the tree, shifts every clock-to-output and input-hold arc, so about 600 arcs a corner would be listed against revision B and the chip would re-close a second time.
     - serious
     - The port registers must keep revision B's clock arrival within 0.05 ns at each corner. ``make c-port-clock`` compares the arrival at all 608 port registers after the clock tree and on the first routed database with revision B's.
     - ``make c-port-clock``, which fails: the nested phase gates put the port registers up to 0.20 ns later at the slow corner (signoff/pending, bragg_c_port_clock); the drop-in compare lists each moved arc
   * - C4
     - Revision B equals revision C with every new enable stuck at 1, so no port run catches such a mutant, and the target "mutants at least revision B's" depends on the draw.
     - serious
     - Mutants meet the sign-off bars. Each gate has an idle assertion that catches its enable stuck at 1, each seen to fail by a planted fault, and each gate's enabled fraction on the workload is reported against its budget.
     - Sign-off's mutant check (29 of 30 and 18 of 20), its fault check with the fourteen gate faults, and ``make c-gate-fractions``
   * - C5
     - Downsizing to +0.044 ns by the flow's timer leaves a wall of endpoints at the floor, and the input port buffers, sized for gate area, have nanoseconds of slack and would be downsized first.
     - serious
     - The recovery stage leaves port cells and nets, the clock tree and root, and the reset, scan-enable and test-mode trees alone, keeps slew, capacitance and fanout 10% inside their limits, times both modes and every corner, and stops at +0.044 ns plus the router's spread against sign-off (0.006 ns), on extracted wires.
     - The correlation tables (runs record "Revision C correlation"), sign-off's slack and electrical checks, and the drop-in compare
   * - C6
     - With the phase and multiplier stage gates beside the solver's own gate rather than behind it, the clock tree put every register, the port registers among them, 0.4 ns later than revision B's at the slow corner.
     - serious
     - The new gates stay behind the solver's gate, which leaves the port registers 0.20 ns late. No setting of the tree builder that was tried moved them back.
     - ``make c-port-clock`` on both layouts (runs record "Revision C closure")
   * - C7
     - The closure stage, aimed at 0.1 ns as in revision B, added 171 buffers to raise the ready output's path from 0.066 ns, whose port cells it may not touch, and moved two placed cells to fit them, which the stage refuses.
     - minor
     - Closure aims at sign-off's margin plus the router's spread against sign-off, 0.05 ns.
     - Revision C's closure log: one cell added and one resized
   * - C8
     - The recovery stage judged each downsizing by the paths through the cell alone, so later steps on the same path left it at 0.047 ns, below its floor of 0.050 ns.
     - minor
     - Cells on any path under the floor take their old size back before the end check.
     - Revision C's recovery log: 9 cells restored in the first trial
   * - C9
     - The scan gate's load assertion left out the clear at a slot start, so an enable without the slot start passed every assertion and failed only at the ports.
     - minor
     - The assertion covers the slot start.
     - Fault ``scan_clear_left_out`` in sign-off's fault check
   * - C10
     - The recovery stage timed mode ``func`` with the layout's earlier arrival on the west inputs, which sign-off does not use, and started from a hold slack of -0.107 ns at the fast corner that it could only keep.
     - minor
     - The stage times both modes with sign-off's constraints. It leaves the port cells alone.
     - Revision C's recovery log: hold +0.055 ns at the start and +0.054 ns extracted at the end
   * - C11
     - Repair left ``scan_en`` behind an inverter with 1.9344 um² of gate area where revision B has 3.3852 um², and the other inputs behind buffers of 0.18 to 0.73 um², which would fail the drop-in compare.
     - serious
     - A hook after the clock tree enlarges the cells on every input net to at least revision B's gate area, from a table generated from revision B's abstract (``signoff/bragg_c.pin_gates.csv``).
     - ``make handoff-c-compare``: every pin's gate area at least revision B's
   * - C12
     - An FFT region that reached the west core edge took the rows of the scan-enable tree to the solvers, whose path then missed setup by 0.75 ns at placement.
     - minor
     - The FFT region starts at x = 240 um.
     - Revision C's placement runs

The plan of revision D (specification, Revision D) was reviewed in the same way, given the requirements, the plan, the draft locked limits of ``bragg_d`` and the released project, which gave D1 and D2 and seven minor points, each fixed in the plan or the limits. D3 to D10 come from revision D's trial, layout and verification runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``s_axis_tready`` is the AND of the ready register and ``rst_n``, a path from pin to pin with 8.878 - 4.0 - 3.9 - 0.3 = 0.678 ns, against 0.889 to 0.944 ns in revision C's models at the slow corner. Repair leaves port cells alone, and a registered ``rst_n`` would accept a beat in the first cycle of a reset.
     - serious
     - The path stays combinational. The AND gate takes an input buffer of its own on the pin's net, the old buffer keeps the synchronizer, the AND gate and both port buffers sit between the two neighbouring pins, and repair leaves the path alone so that hold repair adds no delay to it.
     - The trial's port classes (runs record "Revision D trial"), sign-off's slack at slow and fast: setup +0.202 ns and hold +0.103 ns on this path in the record run (runs record "Revision D closure")
   * - D2
     - Revision C's layout repaired the west inputs' hold against revision B's target of -0.25 ns, which put about 1 ns of delay behind their buffers. At 8.878 ns ``s_axis_tdata[64]`` needs 5.155 ns against 4.678 ns.
     - serious
     - Revision D's layout repairs the west inputs' hold against the specification's 0 ns, with the flow's hold margin of 0.1 ns. Sign-off keeps 0 ns. The moved hold arcs are drop-in items.
     - The trial: west input setup +0.704 ns against +0.301 ns with the old target, hold +0.102 ns; sign-off's port budgets; the drop-in list
   * - D3
     - The trailer's record count was an adder in the control unit on the search unit's region bounds, and its sum crossed the die to the output sequencer: -2.774 ns at placement.
     - serious
     - The search unit keeps the count as a register, loaded with both regions' bins in the cycle that stores a region.
     - The port trace compare on all eight runs, the assertion ``record_count_sum``, and fault ``record_count_stale``
   * - D4
     - The FFT's mode decode and its fanout to the datapath's lane selects left +0.023 ns at sign-off, under the +0.044 ns target.
     - serious
     - The decodes are registers loaded with the next mode's, with copies of their own for the datapath.
     - The port trace compare, the assertion ``mode_decode_current``, fault ``lane_decode_late``, and sign-off's slack (+0.074 ns)
   * - D5
     - The layout's constraints timed ``scan_en`` and ``test_mode`` in the functional clock with the west interface's 3.9 ns, so the scan-enable paths read -3.122 ns at placement and repair buffered a net that sign-off holds constant.
     - minor
     - The layout times the scan controls from the pin's edge. Shift mode gives them 29.7 ns at sign-off.
     - The trial's placed reading and sign-off's shift mode
   * - D6
     - Timing-driven global placement took the port buffers off ``scan_in[6]``, ``scan_in[7]`` and ``scan_out[0]`` in some runs, and sign-off's electrical check failed on ``scan_in[6]``.
     - serious
     - A hook after global placement puts a buffer beside every signal port that has none.
     - Sign-off's electrical check, 19 of 19 items
   * - D7
     - The layout's timer gives the reference register's clock its on-chip variation at both ends of the ready path, about 0.45 ns more than sign-off. Its repair is weighed against the worst path, which it may not touch, so the closure stage left two solver endpoints 0.05 ns short at a margin of 0.08 ns, and at 0.4 ns it added 93 cells and moved a placed cell, which the stage refuses.
     - serious
     - Once the tree is built, the layout's constraints count ``rst_n`` and ``s_axis_tready`` from the mean arrival as a number, the slow corner's for late budgets and the fast corner's for early ones. Sign-off keeps the specification's constraints.
     - The closure logs (runs record "Revision D closure"): closure then repaired the last endpoints with five resized cells
   * - D8
     - A repair margin is read first by the floorplan's repair, before placement, so the margin changes the netlist that placement and the tree start from, not only the repair after the tree.
     - minor
     - The margin is set for synthesis's floorplan and for the layout alike, and chosen from two whole layouts.
     - Runs records "Revision C's two layouts" and "Revision D closure"
   * - D9
     - The floorplan check reads one settings file, and revision D's settings take revision C's by an include, so the first check found no grid straps and no chains.
     - minor
     - Revision D's floorplan check reads revision C's settings, which hold every floorplan, grid and scan target that revision D keeps.
     - ``make d-check`` and ``make d-check-routed``
   * - D10
     - The scan's ``clear`` stuck at 0 in the logic of ``run_start`` survives the mutants, and a monitor over the runs is no proof that the term never matters.
     - minor
     - The assertion ``scan_clear_idle`` is bound into every run of revision D's trace compare, and it is proven by induction on the scan alone. The proof assumes that the solver sends at most 360 values in a slot, none in the slot start cycle, and starts a slot only before the first value or after the scan has ended, and the same runs check both.
     - ``make d-trace-compare`` and ``make d-scan-clear-proof`` (verification, Revision D)

The plan of revision E (specification, Revision E) was reviewed in the same way, given the requirements, the plan, revision D's locked limits, the kit's LEF and Liberty and the platform's track and grid settings, which gave E1 and three minor points (E6 to E8), each fixed in the plan. E2 to E5, E9 and E10 come from revision E's trial and layout runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Included limits add up, so revision D's die window of 3,512,000 to 3,513,700 um² beside a ceiling of 2,985,000 um² leaves no outline that passes. The snapped die of 2,370.72 x 1,258.74 um (2,984,120 um²) misses the window's minimum by 527,880 um², and revision D's energy goal of 196,000 nJ would stand beside the new one.
     - serious
     - The limits of ``bragg_e`` are a standalone copy of revision D's without the die window, with the die at most 2,985,000 um² and the workload energy at most 177,700 nJ (revision D's 174,159 plus 2%, rounded up) in place of revision D's goal. The plan and the limits say that the outline is the chip's request for this derivative (1.88 to 1) and that the ratio of 1.6 and the 53% belong to the released outline.
     - ``signoff validate`` and ``signoff lock`` on ``signoff/bragg_e.limits.toml``, and the sign-off run of ``bragg_e``
   * - E2
     - Revision D's layout gave the earliest arrival of ``rst_n`` as the fast corner's mean clock arrival, a number, which the two-corner session also put against the slow corner's later clock at the reset synchronizer. Hold repair laid five delay cells (3.2 ns at slow) ahead of the synchronizer for a removal miss that sign-off does not see, so the chip must deliver ``rst_n`` 1.479 ns before the clock at slow.
     - serious
     - Revision E's layout constraints leave the earliest arrival of ``rst_n`` at the block's reference register, as sign-off times it. The late budgets of ``rst_n`` and ``s_axis_tready`` still count from the mean arrival.
     - ``constraints/revision_e/layout_ports.sdc`` and runs record "Revision E reset synchronizer"
   * - E3
     - Timing-driven global placement kept its resizing and removed port buffers that were placed ahead of it, which revision D only rebuilt afterwards.
     - serious
     - Global placement keeps no resizing (``GPL_KEEP_OVERFLOW`` = 0), and repair after placement sizes the cells.
     - The check after global placement in ``flow/revision_e/global_place.tcl``, which stops the flow when a signal port has lost its buffer
   * - E4
     - The drop-in compare printed the wrong revision names for the two sides of each moved arc.
     - minor
     - ``scripts/interface_compare.py`` takes the names of both revisions.
     - ``make handoff-e-compare-test``
   * - E5
     - Band A carries the memory traffic: every wire between the FFT, the spectrum buffers and the holding buffers runs east to west in it. With both bands filled alike, global routing overflowed by 18,688 tracks over the adjusted capacity, 77% of them in band A and 3% in band B.
     - serious
     - Band A takes 10 rows from band B after the equal-fill split (``BAND_A_ROWS_ADDED``). At 0.08 ns of repair margin the overflow after the tree fell from 8,166 tracks (6 rows) to 7,245 (10 rows); the released layout, repaired to zero (E9), ends at 9,702, all on edges with free tracks, and detailed routing ends clean. The overflow stays open.
     - Runs record "Revision E trial"
   * - E9
     - Revision E's wires are about 10% longer than revision D's, because the low band A puts the ingest and the FFT side by side, so that both reach all three spectrum buffers along the band. At revision D's repair margin of 0.08 ns every layout tried took more than the energy goal of 177,700 nJ (179,260 and 181,830 nJ).
     - serious
     - Setup is repaired to zero in place of 0.08 ns, which saved 0.47 mW at 0.008 ns less setup between two layouts that differ only in the margin. This departs from the plan's rule, which keeps 0.08 ns unless another margin is better in setup and energy; zero is better in energy only.
     - Runs record "Revision E closure" and the sign-off run of ``bragg_e`` (energy goal)
   * - E10
     - Nets from the ingest's configuration registers cross band A and came out 3 to 4% over the 300 fF load limit once extracted, and ``repair_design`` on the routed database left one over.
     - serious
     - Layout repair keeps 15% of every load limit in hand (``CAP_MARGIN``), and the closure stage buffers every net loaded beyond 90% of its limit on the extracted wires (``tools/eco_repair_e.tcl``).
     - Sign-off's electrical check of ``bragg_e``
   * - E6
     - Pins spread over the whole west and east edges would sit in front of macros, which block Metal1 to Metal4 over about 36% of the west edge and 46% of the east edge.
     - minor
     - The west pins stay beside band A and the east pins beside band B, in revision D's order.
     - The pin-span check of ``make e-check`` (``scripts/check_floorplan_e.py``) and ``make e-check-test``, which refuses a west pin moved below band A
   * - E7
     - The ratio-1.6 alternative was mis-sized. Its die is 2,185.4 x 1,365.9 um and its core 2,161.4 um wide, so the middle row keeps 176 um for the gap and channel together, not 159 um.
     - minor
     - The choice of revision D's width stands (176 against 361 um).
     - Specification, Revision E, Outline
   * - E8
     - ``bragg_scan`` was missing from the protected levels.
     - minor
     - The checksum list of release 4.0 holds the files that ``bragg_scan`` reads, and its size-gate figure is checked in the same run.
     - ``signoff/release_4_0.sha256`` with ``make release-inputs`` and ``make release-inputs-test``, and the size-gate figure in ``make signoff``

The review also recomputed and found sound the snapped die height (333 rows, 1,258.74 um), the bands (516.9 um against 739.9 um), free rows of about 1.39 mm² filled to about 0.58, the core utilization of about 65%, the middle row's crossing tracks (about 1,430 on Metal2 and Metal4 for about 600 nets), the pin counts, and the synchronizer's removal (at most 0.034 ns in the kit). ``make e-crossings`` counts 650 nets and 1,502 tracks on the record build's placed layout, 976 of them at the global route's adjusted capacity. The review could not judge IR drop, the band split or CI time without revision D's measured figures.

The plan of revision F and of metal revision 2 (specification, Revision F and Metal revision 2) was reviewed in the same way, given the requirements, the plan, the draft limits of ``bragg_f`` and ``bragg_f_eco`` beside revision E's, the kit's LEF and Liberty and the sign-off command's help. It gave F1 to F3 and six minor points (F4 to F9), each fixed in the plan. F10 to F16 come from revision F's layout runs and the ECO's tests.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A clear of ERRORS on the count's flip-flop inputs sits on the west inputs' worst class (``s_axis_tvalid`` to ``u_ingest.u_registers.errors[15]``, +0.53 ns after the tree in revision E, before routing). A spare gate 110 um away (about 150 um of route and 26 fF each way) slows the count's XOR from 0.22 to 0.46 ns and adds 0.36 ns for the AND, about 0.63 ns with the 5% derate at slow, which is 0.14 ns more than the 0.49 ns left above +0.044 ns. The clear's 16 loads also exceed the fanout limit of 8.
     - serious
     - The clear is taken from the readback's own registers and applied on the count's feedback ahead of the increment, with the same behaviour at the edge, so the new gates sit on register-to-register paths. The clear's loads are driven through spare buffers, at most four each, and the slack is read from the ECO's routed database.
     - ``make metal-timing`` (setup and hold through every new net on the ECO's extracted wires) and the ECO's sign-off timing. The same-edge case of the register file's testbench (``make metal-unit``), which the top-level testbench cannot reach (F10)
   * - F2
     - Spare flip-flops with their clocks tied low cannot be used by a metal-only ECO. To use one, it must join a leaf net of the tree, whose leaves already drive up to eight sinks (the fanout limit), and the locked frozen table keeps ``clock_tree``, which the plan's list of kept items left out. About 140 flip-flops, 46% of the spare area, would be unusable.
     - serious
     - Each cluster's flip-flops take the tree's clock through a spare clock gate whose enable is tied low, so an ECO reties only the enable and the flip-flop's inputs. The plan's kept items match the limits. A first sign-off timing run on revision F's first routed database shows whether the tied spares are accepted before the plan is built on.
     - That first timing run, in which the constrained and electrical checks accepted the tied spares. The constrained check passed 19 of 19, and the electrical check's only miss was an SRAM output pin (``u_hold0.u_macro/A_DOUT[14]`` at 66.28 fF against 64 fF), not a spare. ``make f-spares`` and ``make f-spares-test`` (the clusters' mix)
   * - F3
     - Thinning the stacks can leave a Metal1 rail piece with no stack. Each net has a strap about every 55 um, so the rails in the middle row's gap (180.48 um) and channel (180.64 um) cross about three straps of each net. One stack in four, staggered, leaves some of them unfed, and skipping the same rows at every strap floats three quarters of the rails, which fails sign-off's grid check.
     - serious
     - Every rail piece keeps a stack at the first and the last strap of its net that it crosses, and only the stacks between them are thinned, staggered from row to row. A check counts the stacks on every rail piece.
     - ``make f-stacks`` and ``make f-stacks-test``, which refuses the gap's rail without its west end stack. Sign-off's grid and IR checks of revision F
   * - F4
     - One row of clusters in each band misses the spacing, and the plan's count of about 1% of the cells was too low. Each cluster also needs at least four tie cells for the fanout limit.
     - minor
     - The specification derives the count from the mix and the grid. The mix needs 19 cells a cluster, four of them tie cells, and the bands' extra rows need 16 clusters beyond two rows in each band. Revision F has 80 clusters of 1,520 cells, 2.64% of its other standard cells' area.
     - ``make f-spares`` (count, mix, ties and share) and ``make f-spares-test``, which refuses a layout without one cluster
   * - F5
     - Zero overflow can be reached by lowering the layer adjustments.
     - minor
     - The overflow is counted with revision E's layer adjustments unchanged, with Metal2 to Metal4 reported apart.
     - Revision F's global route before detailed routing: 5,934 tracks over, 5,688 of the congestion on Metal2 to Metal4, listed after three attempts (runs record "Revision F grid and overflow")
   * - F6
     - Spares placed after global placement would not be in CI's flow, which stops there.
     - minor
     - The spares are placed as fixed instances before global placement.
     - ``make f-place`` and ``make f-spares`` on the placed layout that CI's flow writes
   * - F7
     - A locked power workload that read ID or ERRORS would change its records, and the locked power definition would no longer apply to the ECO.
     - minor
     - The workload reads only CELLS, once. The other cases are regenerated by the patched model for the ECO.
     - ``make metal-cases``, which fails unless the workload's stimulus and records are byte-identical to the committed ones, and ``make metal-cases-test``
   * - F8
     - The held layers hold fill too, so a density fill would change Metal5 and TopMetal1.
     - minor
     - The ECO flow runs no metal fill.
     - ``make metal-masks`` (the layer-by-layer compare of revision F's GDS and the ECO's) and ``make gds-layers-test``
   * - F9
     - The spacing was given only in a straight line (106 um), while the timing budget needs the distance along the route (about 150 um).
     - minor
     - The spacing is given both ways.
     - ``make f-spares-routed``, which reports both: 93.3 and 95.1 um in a straight line and 131.1 and 134.1 um along the route in bands A and B of revision F's routed layout
   * - F10
     - An error cannot be counted at the clearing edge from the ports, because a beat is accepted at most every second cycle. The top-level testbench therefore cannot tell the planned clear from one on the flip-flops' inputs, and the planted fault ``clear_loses_error`` passes the runs configuration, clearing and clear_on_read.
     - minor
     - The register file's testbench drives an error and a read in the same cycle, and it is part of the ECO's tests and of its planted faults.
     - ``make metal-unit`` and ``make metal-faults-test``, in which ``clear_loses_error`` is caught by the register file's testbench only
   * - F11
     - Sign-off's setup read 0.007 to 0.034 ns below the closure stage's timer on paths that end in a long net behind a small gate, so a closure that aims at revision E's 0.05 ns can end below +0.044 ns at sign-off.
     - serious
     - Revision F's closure aims at 0.09 ns. The closure stages of revisions B to G and the kit ECO's repair stage run in rounds: each round's routed DEF is extracted as sign-off extracts it and timed again, and a round under the specification's setup target plus 0.006 ns starts another, because the incremental route also moves nets whose cells did not change.
     - Revision F's sign-off timing; ``make e-close-test``, in which the routed check refuses a SPEF without one net and asks for another round under a floor of 1 ns; revision E's record run of the reset mends' fourth layout
   * - F12
     - Four more rows in band A cut global routing's overflow from 5,934 to 3,173 tracks, but the pin script spreads the pins along the bands, so every pin moved by up to 14.7 um and revision F was no longer a drop-in. With the pins held at revision E's places the routed layout read -1.08 ns and the closure stage failed.
     - serious
     - Revision F keeps revision E's band split, and the overflow stays listed.
     - ``make handoff-f-compare`` (pins kept against revision E's views); runs record "Revision F grid and overflow"
   * - F13
     - The spare clock gates as sinks of the tree builder each took a branch of their own: 178 more clock buffers and 0.8 mW, 185,889 nJ on the workload against at most 177,700. With them, the closure stage also failed to legalize its resized cells beside the fixed spares.
     - serious
     - The tree is built without them, and each gate then joins the nearest net of clk's tree with room for a sink, through an even count of inverters.
     - Revision F's first layout's sign-off power and goals: 179,096 nJ against at most 177,700, 0.79% over (runs record "Revision F closure"); closed by F15
   * - F14
     - The metal-only change rerouted nets that had wire on Metal5, the count bits whose readback copy runs east and the address bits, and the router used Metal5 for some new branches, so Via4 and Metal5 change.
     - serious
     - First, nets that only gain a load kept their wire and copies with wire on a held layer counted 300 um farther: Metal5 and Via4 still changed (56 changes). Then the held-layer route: each changed net's wire pruned to the pins it keeps, every other net fixed as special wire, Via4 blocked around the changed nets but for windows at the cuts already there.
     - ``make metal-masks`` (Via4, Metal5, TopVia1 and TopMetal1 unchanged); the splice's comparison of each changed net's held wire; sign-off's ``frozen`` check (runs record "Metal revision 2 mapping and route")
   * - F15
     - Revision F's first layout had 101 more clock tree cells than revision E for the same sinks (0.23 mW), from the placement around the clusters, and tree-stage trials of cluster diameter and skew bound moved nothing. Its 148 buffers drew 0.677 mW of internal power, an ``sg13g2_buf_8`` 7.5 uW against 0.7 uW for an ``sg13g2_inv_8``.
     - serious
     - The tree is built from inverters and buffers no larger than ``sg13g2_buf_2``: clock power 3.486 mW against 3.733. The clock then arrives up to 0.32 ns later at slow, and 1,852 interface arcs move beyond 0.1 ns against revision E's, all listed.
     - Revision F's sign-off power and goals: 176,598 nJ within 177,700 (runs record "Revision F closure"); ``make handoff-f-compare`` (runs record "Revision F drop-in")
   * - F16
     - With revision F's later clock at the readback registers, the change's first mapping missed setup by up to 0.914 ns at slow, on the clear's path and on the ID path, where the gate of ID bit 8 had gone to a farther cluster.
     - serious
     - Literals weigh each copy's arrival, decode gates lean toward their loads and take an AND or OR where nearer, and the ID bits' gates are taken first, near their data's driver and flip-flop.
     - ``make metal-timing`` (new paths +0.210 ns) and the ECO's sign-off timing (runs record "Metal revision 2 mapping and route")
   * - G1
     - Revision G reads the 1024x64 twice in each of the workload's 92,160 bearing steps, 2 x 91.83 pJ against 2 x 68.90 pJ for the two 512x64 by the typical Liberty: 45.86 pJ more a step and 4,227 nJ on the workload. Revision F measured 176,598 nJ against at most 177,700 nJ, so revision E's and F's goal would fail by the reads alone, and no lever in the derivative gives the energy back.
     - serious
     - Revision G's own goal is revision F's measured energy plus the reads' Liberty cost plus 0.3% for the registers and wires, at most 181,400 nJ, stated as the derivative's cost. The capture and broadcast registers load only in their cycles behind a clock gate.
     - Revision G's sign-off power and goals on its first routed database and in the release run, and the power breakdown's pattern tables against revision F's (runs record "Revision G power")
   * - G2
     - PAT's extra 145.12 um of height covers band B's lower row of spare clusters over 784 um, and the freed south row lies 200 um or more from any of revision F's cluster rows, so revision F's count cannot be kept at its spacing.
     - minor
     - Revision G derives its own count from revision F's grid, clipped by PAT and its halo and extended over the freed south row, and the floorplan and spare checks hold that count.
     - ``make g-spares`` and ``make g-spares-test``; ``make g-check`` and ``make g-check-test``
   * - G3
     - Global routing had lost its target after revision F's three attempts. Revision G keeps the spares for a later metal ECO, which needs free tracks on Metal2 to Metal4.
     - minor
     - Global routing must end with no overflow against revision E's layer adjustments before detailed routing, Metal2 to Metal4 reported apart, or the miss is listed with its figure after three attempts.
     - Revision G's global route report (runs record "Revision G closure")
   * - G4
     - The plan's first figures for the slow clock-to-output, the area saved and the BIST instances were wrong.
     - minor
     - The slow clock-to-output is 7.27 to 7.58 ns for the 1024x64 and 6.42 to 6.73 ns for the 512x64 over the Liberty table, leaving 0.62 ns before the tree's early macro clock. The saving is 36,258.67 um². No BIST instance is saved, since the wrappers tie the BIST ports off.
     - The read path's slack from the macro's pins after placement, after the tree and routed (specification, Revision G)
   * - G5
     - One clock gate for the capture and broadcast registers cannot serve both: the capture register takes two words in each step while the broadcast registers may change at one edge only, because the solvers read them for four cycles. Load enables instead would put a multiplexer between the macro's pins and the capture register, on the path with 0.62 ns of room.
     - serious
     - Two gates, ``u_pat_capture_gate`` open in the step's first two cycles and ``u_pat_broadcast_gate`` in its third, each with a closed and an idle assertion, and ``pat_broadcast_valid``.
     - The bench's runs on RTL and netlists; the planted fault ``capture_gate_stuck_closed`` (caught by ``pat_capture_gate_closed``); the read path's slack (specification, Revision G)
   * - G6
     - Global routing of revision G's first layout ended 1,268 tracks over adjusted capacity. Two attempts that spread the cells made it worse, and 100 router rounds left 838 tracks at the crossing from band A's west half to band B's east half beside HOLD0 and HOLD1.
     - minor
     - Revision G keeps 100 router rounds, and the 838 tracks stand listed beside revision F's 5,728. Detailed routing ends with no violation.
     - Runs record "Revision G trial of the two PAT places"; the congestion map ``doc/images/bragg_g_congestion.png``
   * - G7
     - With band B filling the south row's east part, the tree's sinks lie further east and the clock arrives 0.145 ns later on average than in revision F, and the hold repair after global routing padded 62 of the 65 east output paths. 1,372 of 2,184 interface arcs move beyond 0.1 ns against revision F's views.
     - minor
     - Revision G keeps revision F's tree rules, and every moved arc stands in the generated interface list with both figures and the cause of each class's largest move in the integration notes.
     - ``make handoff-g-compare`` (pins, order, straps and clock gate kept; every moved arc listed)
   * - G8
     - Other draws of sign-off's mutants left survivors in revision G's files: a write of WINDOW1_START, LINE0 or LINE1 inside a range cell and a read of an address that holds no register were never made, and the ingest unit's busy output stuck at 1 changes no port.
     - minor
     - ``pattern_halves`` makes those writes and reads, and the planted fault ``ingest_busy_stuck`` shows ``ingest_gate_closed`` catching the busy term.
     - Sign-off's bench, mutants and fault checks on revision G
   * - G9
     - A four-state run of the workload reports ``scan_gate_closed`` failed once in each solver at the second edge of their gated clock, where ``$past(scan_value_valid, 2)`` has no sample and reads unknown. It is in revision C's solver file, which revisions D to G take.
     - minor
     - Mended with the reset mends (R3 below): the check's history is kept in registers cleared at reset.
     - ``make unit-solver-gate``; the four-state run of the workload (verification, Revision G)

The review also recomputed and found sound the limits files (figures equal to revision E's, with four zero goals and the frozen table in the ECO's), the die (2,984,120 um²), the stacks' current (about 3.9 uA a stack against 1.2 mA for three cuts at 0.4 mA, and a rail at about 60 uA for one stack against 0.44 mA), the register cases (a clear with an error at the same edge, a reset during a read, a read with ``s_axis_tlast`` low, and the ID change) and scan and hold around the new gates.

The review of revision G recomputed and found consistent the 126.14 um that band B keeps over PAT and the 1,562.24 um of the south row that it gains, the east edge that a PAT flush east would cover up to about 358 um, the 1024x64's pins on one long edge as the 512x64's, each table's wrap within its own half at any start address and length with a load for table 3 malformed, table writes and pattern reads that cannot meet, two reads in each four-cycle step issued about two cycles earlier that keep ``pat_valid`` at slot cycle 2,048 + 4b + 3, and the 1024x64's hold figures, equal to the 512x64's, with a fast clock-to-output of about 2.64 ns.

Review of the reset mends
-------------------------

The reset mends change the reset of every level (specification, Clocks, reset and test): the table-write registers, the memories' request registers, the east port registers and the ingest's ready register take no reset, the east port and the table writes take the ``rst_n`` pin on their data inputs, the solvers' gate checks keep a history cleared at reset, release 1.2's level takes revision B's solver, and the scan outputs are held low in functional mode. R1 to R4 are the faults that the change mends. A review of the change, made from the requirements, the RTL change and the documents alone, then worked resets at each cycle around a table beat, a record, a trailer and a readback, power-up from unknown states, scan, and the clear-arc paths through the RTL, and found R5 to R10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table data beat accepted at edge E, with ``rst_n`` first sampled low at E + 1 or E + 2, is never written: the ingest's write registers and the wrappers' request registers, which hold the write until the macro's edge, were cleared by the reset. The range cell after the reset uses the old word.
     - serious
     - The write registers and the request registers take no reset. The clocks of COS, PAT and SPEC stay open in reset, so the write completes.
     - ``test=reset``, whose last part loads one word of COS, PAT0 and PAT1 with resets first sampled at E + 1, E + 2 and E + 3, then checks a range cell that uses the words
   * - R2
     - The east port registers were cleared from ``rst_n`` through the synchronizer, the reset tree and their clear, a path that no check times. With ``rst_n`` at its 4.0 ns budget and the port's 4.9 ns, it has 0.566 ns at 102.4 MHz and -0.322 ns at 8.87784 ns before any delay of its own, so ``m_rec_valid`` falls inside the packer's setup window. The macros' pins moved the same way.
     - serious
     - The port registers take no clear and load zero at each edge that samples the ``rst_n`` pin low, through a timed AND. The record on the port in the cycle in which ``rst_n`` falls is transferred (interface, Reset).
     - ``make reset-arcs-test`` and the reset arc check of each routed level (clear arcs enabled); the output unit bench (``make unit-back``); the regenerated ``reset`` run
   * - R3
     - ``scan_gate_closed`` fires on legal input: its ``$past`` history runs on the solver's gated clock, which does not tick in reset, so the first two ticks after power-up or a reset read values from before it.
     - minor
     - The history of every check on a gated clock is kept in registers cleared at reset, outside synthesis.
     - ``make unit-solver-gate`` (one to three solvers, four-state and random power-up over 32 seeds, resets at slot cycles 2,630, 2,747, 3,019 and 3,158, and a planted history that survives reset); ``test=reset``, whose last part cuts four range cells with NULL_SHIFT 0 by resets in the bearing scan
   * - R4
     - Release 1.2's two-source scan forms Q(b) from PAT0's four separately rounded products, whose ripple gives second bearings that a MUSIC on the same covariance does not have.
     - serious
     - The levels ``bragg`` and ``bragg_eco`` take revision B's solver, which forms Q(b) from PAT1 alone.
     - ``make unit-solver-reference`` (17 bins of the sea cases against the double-precision reference; release 1.2's solver misses 11 of them); ``make bearing-b``
   * - R5
     - With the write registers free of reset, a reset that falls in a cycle in which the DMA offers a table beat clears ``table_select`` and the parser's state on untimed paths that reach ``cos_write`` after its setup at the slow corner. During a PAT load the beat, which the port did not transfer, could be written into COS.
     - serious
     - Each write decision is the AND of the parser's and the ``rst_n`` pin, which holds it low on a timed path before the clears change it.
     - Reasoning and the reset arc check's figures for the write registers' inputs; no simulation with delays shows it
   * - R6
     - The AND at each scan output breaks the project's chain tracers, which follow only buffers and inverters.
     - serious
     - The tracers pass one AND whose other input comes from ``test_mode`` and refuse any other gate.
     - The scan shift simulation and the floorplan check with their bad inputs
   * - R7
     - The unit benches of the output and control units left the new pin input unconnected.
     - minor
     - Connected, and the output bench checks that the port holds its record until the edge that samples the reset.
     - ``make unit-back``
   * - R8
     - At power-up COS and PAT can take up to two writes of undefined words, and at the edge at which the clears arrive the SPEC and HOLD request registers can load a partly cleared request.
     - minor
     - Stated in the specification. The tables are undefined at power-up, and the buffers are rewritten by every range cell before they are read.
     - None
   * - R9
     - The east port is undefined from power-up until the first ``clk`` edge with ``rst_n`` low, where the clear used to act at once.
     - minor
     - The integration notes ask for ``clk`` through the power-up reset.
     - None
   * - R10
     - ``product_gate_idle`` and ``acc_gate_idle`` compare a stage register with a copy of it that has the same input, clock and reset, so they fail only when the stage register's own logic changes.
     - minor
     - Kept, because that is the change they guard against (the mutant of ``live_operand`` stuck at 1).
     - Sign-off's mutants on revision C's files

The review also found sound: every table word with ``rst_n`` first sampled at E + 1 to E + 3, because the memory gates stay open and the other users are idle during a load; the east port at each cycle of a record, a trailer and a readback, with the model's rules; ``s_axis_tready`` and the test-mode reset; the pending HOLD write, made before the next accumulation writes every address; the clock-gate enables, reached through clear arcs 2.6 to 6.2 ns before their setup at slow on release 1.2's routed layout; and the solvers' scan history.
