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
