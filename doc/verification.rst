Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/bragg_tb.sv``, against the block model in ``model/bragg``. The testbench was written from the interface document and the specification, not from the RTL. It instantiates the top module ``bragg`` once as ``dut`` with its default ``NUM_SOLVERS`` of 2, clocks it at 9.765625 ns, and reads each run's stimulus and expected records from ``tests/cases/``. The model reproduces the RTL bit for bit, so every record is compared in full.

Testbench
---------

A run is selected with ``+test=NAME``. The testbench loads three files with ``$readmemh``:

==========================  ======================================================================
File                        Contents
==========================  ======================================================================
``tests/cases/beats.hex``   Sample intervals of every simulated range cell and the table loads, shared by all runs
``NAME.stim``               The run's stimulus: single beats, blocks of beats from ``beats.hex``, idle cycles, resets, repeated beats, and the watchdog limit
``NAME.rec``                Every record that the run must produce, in order, with its exact edge where the specification fixes one
==========================  ======================================================================

Inputs change a quarter period after the rising edge. The testbench samples the ports at the falling edge and judges the cycle at the next rising edge, so the checks do not depend on the order in which the simulator evaluates the gated clocks. ``s_axis_tvalid`` is held high whenever a beat is waiting, which is the full input rate. A reset is scheduled a given number of edges after the last transfer, is held for 8 cycles, and leaves the next beat presented throughout, as the upstream DMA would. Its stimulus entry also gives the edge at which that beat must be transferred.

Checks in every run
~~~~~~~~~~~~~~~~~~~

==============================================  ===================================================================================
Check                                           Rule
==============================================  ===================================================================================
Record content and order                        Every record equals the model's, and no record is missing or extra (256 cycles are watched after the last one)
Trailer edge                                    The trailer is transferred exactly L = 560,000 edges after the last beat of interval 3, with L computed in the testbench for two solvers
Trailer latency figure                          Every run that ends a range cell prints ``FIGURE trailer_latency_cycles N``, the latency of its range cell furthest from L
Bin record edges                                Bin record e is transferred at 35,000 + 4,096 s + 4,001 + i after that beat, with e = 2 s + i
Readback bound                                  Each readback leaves within 16 cycles of its read header, in the order of the reads
One beat in two                                 ``s_axis_tready`` is never high in two consecutive cycles
Reset gating of the input                       ``s_axis_tready`` is low in every cycle with ``rst_n`` low and in the two cycles after it rises, so no beat is transferred while the block is in reset
Reset gating of the output                      ``m_rec_valid`` is low from the first edge that samples ``rst_n`` low until the internal reset releases
Idle output                                     ``m_rec_data`` is zero in every cycle in which ``m_rec_valid`` is low
Scheduled resets                                No beat is transferred between the scheduling of a reset and its assertion, which the model assumes
First access after a reset                      The beat held through a scheduled reset is transferred at edge 4 after the last edge with ``rst_n`` low, because the internal reset releases at edge 2 and the ready register rises at edge 3
Unknown values                                  No output is unknown after the first reset (an assertion, effective in four-state runs)
Test-mode reset (``configuration`` run)          After its records, the run resets once in operation and once with ``test_mode`` high, and ``s_axis_tready`` must rise exactly two cycles earlier in test mode (the mutant check found the bypass untested)
Watchdog                                        The run ends within 1.25 times its expected length plus 20,000 cycles
==============================================  ===================================================================================

A run passes when its last line is ``BENCH PASS``. Each failure prints ``BENCH FAIL`` with the cycle, the record received and the record expected, decoded into fields, and the run stops after eight failures. The testbench prints a line at every range cell start, trailer and reset, and names the record that is on the port when ``rst_n`` falls. ``+trace`` adds every transfer and record.

Block model and cases
---------------------

``model/bragg/top.py`` takes the transferred beats one at a time and a reset between any two of them. It parses packets and keeps the registers, ERRORS, CELLS and the tables as the interface document and the ingest section of the specification state, copies the cell registers at the header of interval 0, and passes each completed interval through the unit models (``ingest.window``, ``fft.fft``, ``fft.accumulate``). After interval 3 it runs ``search.search_window`` on both windows, ``solver.solve_bin`` on every bin of the regions, and packs the records with ``output``, together with the edge of each.

A reset clears the registers and the range cell in progress but not the tables. The record that is on the port in the cycle in which ``rst_n`` falls is transferred at the first edge that samples ``rst_n`` low, and every later one is lost. This holds for a trailer and a readback as well. The generator places a readback at the second edge after its read header, as the output section of the specification gives. When a reset takes a readback, the generator also clears the read flag of that read in the stimulus, so that the testbench does not wait for its answer.

``model/gen_cases.py`` writes every file in ``tests/cases/`` and checks that each run still shows what it is meant to show (for example, that both regions of the workload's range cells are capped). Run it with ``make cases`` after any change to the model. The files it writes are the same on every run. The simulated range cells contain:

- first-order Bragg lines at ±231 bins (4.9 MHz carrier, 1 Hz sweep), ±261 bins (25 MHz, 2 Hz) or ±77 bins (4.9 MHz, 3 Hz), one echo per degree of a 180-degree sea sector, shifted by a radial current that varies with bearing, so that most Doppler bins see one bearing and some see two;
- a second-order continuum 26 dB below the first order, kept clear of the first-order regions by four bins so that the regions end at nulls;
- independent receiver noise on each antenna about 38 dB below the Bragg peaks, and Gaussian echo amplitudes with new phases in each interval;
- in one range cell, two ship echoes at bearings 0 and 359.

The antenna pattern is that of ideal crossed loops with a smooth distortion of a few percent in gain and a few degrees in phase, and the same pattern fills PAT0 and PAT1 (Q2.14). The COS table holds round(32,767 cos) and round(32,767 sin) of 2πk/1024. Every run loads the three tables first, each from a start address that makes it wrap, with nonzero data in the bits that the table ignores.

FFT_SCALE and HOLD_SHIFT are chosen for each range cell from the model: the FFT keeps the halving of as few of its early stages as it can without saturating, and the holding shift is the smallest that does not saturate. SOURCE_RATIO is 0xA0 in every range cell.

Running
-------

=======================  ====================================================================================
Command                  Action
=======================  ====================================================================================
``make bench``           Builds the testbench as the sign-off bench check does and runs every run of ``design.json``
``make bench-bad``       Runs the configuration stimulus against a record file with one wrong bit, which must fail
``make bench-4state``    Runs every run on the four-state simulator, where the unknown-value assertion acts
``make cases``           Regenerates ``tests/cases/`` from the model
``make model-test``      Runs the model tests in ``tests/model/``
``make reset-spoiled``   Runs the reset run on the committed cases and on every spoiled one, and fails unless the first passes and each of the others fails
=======================  ====================================================================================

``python3 model/gen_cases.py --out DIR --spoil CASE`` writes the cases with one wrong expectation in the reset run, which the testbench must refuse when you give it ``+cases=DIR/``. The generator refuses to write spoiled cases anywhere in ``tests/cases/``. ``make reset-spoiled`` writes each of them into ``build/tb/spoiled/`` and runs them.

The tool commands are in ``tools/bench.mk``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Content
     - Covers
   * - ``workload``
     - Two range cells back to back at the full input rate, with the lines at ±231 and ±261 bins and both regions of both cells capped at 128 bins (256 bins, 128 slots). It prints ``FIGURE range_cell_cycles`` for the longer cell and is also the power workload.
     - Throughput limit, exact trailer time, R3, R4
   * - ``configuration``
     - Every register read at its reset value, then written with all ones, 0x5555_5555, 0xAAAA_AAAA and zero and read back. Writes to read-only and unmapped addresses, reads of unmapped addresses, every malformed packet of the interface document with a read of ERRORS after each, malformed packets whose discarded beats look like headers, table loads in pieces with wrapping, ERRORS saturating after 65,540 malformed beats, and reads at the full rate.
     - Registers and packet rules of the interface document, S1
   * - ``range``
     - A full-scale range cell, then one 44 dB weaker, each with its own FFT_SCALE and HOLD_SHIFT written between them. Regions and bearings of both match the model.
     - R1
   * - ``between``
     - A range cell with a region in window 0 only. Between its intervals 2 and 3 every cell register is written (PEAK_MIN to its maximum, WINDOW0_START moved by 64 bins), and COS and part of PAT1 are loaded with their own contents. Its records follow the old settings and its trailer has the table flag. The next range cell takes the writes and has no region in either window, so it sends a trailer alone.
     - R2, one region and no region
   * - ``reset``
     - Resets of 8 cycles during the FFT of interval 2 (the DMA then offers interval 3), after sample beat 500 (the rest of the packet and the later intervals follow), and in the solve phase two cycles before the records of the third slot (the records of the first two slots must have left, the rest and the trailer must not come, and a register read waiting at the input is taken as soon as the block is out of reset). The registers are written again after each reset, and a complete range cell whose holding fields saturate follows.

       Three more resets follow. The first comes 21,800 cycles after the last beat of interval 1, in the accumulation, and the DMA then offers intervals 2 and 3, which are discarded with two errors. The second falls in the cycle in which the bin record of slot 20, solver 0 is on the port, so that this record is transferred at the first edge that samples ``rst_n`` low and the one of solver 1 behind it is lost, and the waiting packet is a load of PAT1 with the antenna pattern turned by 20 degrees. The third comes after 180 of its 360 words, and the rest of the load is discarded as one malformed packet. The DMA pauses for four cycles before this reset, so that the last word accepted is in its table. A last range cell runs on the half-loaded PAT1, which changes all 56 of its bin records against the old table and 15 against the whole new one.

       Two more resets follow. The first falls in the cycle in which the trailer of that last range cell is on the port, so that its 56 bin records and the trailer leave. The read of CELLS that waits at the input is the first beat after the reset and reads zero. VSCALE is then written with 0x1234 and read, and LINE0 is read at the full rate behind it. The second reset falls in the cycle in which the readback of LINE0 is on the port, so that the readbacks of VSCALE (0x1234) and of LINE0 both leave. The read of VSCALE that waits at the input returns the reset value of 0x1000.

       The last reset is placed one cycle later than the one at the bin record of slot 20. The registers are written again, a range cell runs into its solve phase, and ``rst_n`` falls in the cycle in which the bin record of slot 20, solver 1 is on the port. The record of solver 0 is transferred at the last edge that samples ``rst_n`` high, so it must leave at its exact edge, and the record of solver 1, which is on the port as ``rst_n`` falls, is transferred at the first edge that samples it low. Every later record and the trailer are lost. The read of CELLS that waits at the input reads zero.

       The run ends with the reset mends' cases. After COS, PAT0 and PAT1 are loaded in full, each table gets three loads of one word, each followed by an 8-cycle reset first sampled at edge E + 1, E + 2 or E + 3 after the edge E that accepts the data beat. A range cell at full rate with the registers at reset follows, whose records change without each of the nine words (46, 32, 30, 1, 1, 3, 5, 5 and 9 of its 50 bin records). Four range cells with NULL_SHIFT 0, so that both solvers are busy in one slot, are then cut by resets first sampled at slot cycles 2,631, 2,747, 3,019 and 3,159 of their first slot, in the bearing scan, and a whole one follows. Before the mends the run failed at the east port, at the table words and at ``scan_gate_closed``.
     - R6, S1, reset rules of the interface document
   * - ``framing``
     - A truncated interval 0, an interval header with ``s_axis_tlast`` high, a long interval 1 whose extra beats include a read header, intervals out of sequence with and without a range cell in progress, a truncated interval 3, an interval 0 that restarts a range cell, idle cycles inside sample packets, and then a complete range cell whose FFT saturates and whose velocities in window 0 saturate (LINE0 of 0x7FFF and VSCALE of 0xFFFF).
     - S1, framing rules of the interface document
   * - ``lines``
     - A range cell with the lines at ±261 bins and ordinary currents, so that its regions are not capped, with NULL_SHIFT and PEAK_MIN changed. Then a range cell at 4.9 MHz with a 3 Hz sweep, whose lines at ±77 bins put both windows across bin 0, so that the held bins wrap modulo 1,024.
     - R4, window wrapping

Each trailer in every run is checked at its exact edge, and each range cell's records are checked in content and order, so the exact trailer time and the record format are covered wherever a range cell completes.

Results
-------

The runs were made on the RTL with ``NUM_SOLVERS`` of 2 and the four solver files in the file list, built as the sign-off bench check builds it (Verilator, two states). The seconds are the simulator's processor time of each run in the sign-off bench check.

=================  ==========  =======  =======  ============
Run                Cycles      Records  Seconds  Result
=================  ==========  =======  =======  ============
``workload``       1,277,724   515      2.5      pass
``configuration``  134,936     93       0.3      pass
``range``          1,277,724   75       1.9      pass
``between``        1,278,284   24       1.9      pass
``reset``          1,943,694   217      3.5      pass
``framing``        827,490     265      1.9      pass
``lines``          1,277,724   190      2.4      pass
=================  ==========  =======  =======  ============

These figures come from ``signoff run signoff/bragg.toml --only design,bench,goals``, in which the design and bench checks passed. The seven runs take 13.8 seconds together. The reset row is from ``signoff run signoff/bragg.toml --only bench -j 2``, run after the reset at the last edge with ``rst_n`` high was added, in which all seven runs passed in 21.2 seconds together. The workload prints ``FIGURE range_cell_cycles 637426``, against the specification's limit of 660,000 cycles. The framing run's range cell takes 639,180 cycles, because the input pauses inside its sample packets. The goals check computed the trailer latency goals and the range cell goal as passed, and reported an error for ``die_area_um2``, which needs a layout that this run does not read.

With these runs, the sign-off coverage check counted 99.8% of the RTL's lines and 99.5% of its branches (1,176 of 1,178 and 624 of 627). The branches not reached are a start of the FFT while it is busy, the search's step at offset 0, and one arm of the solver's state decode.

The mutant check caught 30 of 30 mutants over all modules and 18 of 20 in control logic. The two survivors are the FFT clock enable stuck at 1 and a term of the ingest's busy stuck at 1. Each keeps a clock running while its unit is idle, which changes no output, and the check's proof did not settle either within its time. These figures come from ``signoff run signoff/bragg.toml --only mutants -j 3`` (371 seconds) and ``--only design,bench,coverage -j 3`` on the RTL of commit aa343ce, and every check in both passed.

Beside each clock gate, the top asserts that the gate is closed while everything it clocks is idle with no start pending, as the clock enables of the control section of the specification state. The ingest counts as idle once ``ingest_open`` has been low for three cycles and ``cell_done`` is low, because the interval that lowered ``ingest_open`` has then left the window pipeline. With two cycles the workload run fails. The HOLD gate may also be open in the N + 2 cycles from a ``slot_start``, and the PAT gate in the four cycles from a PAT read by control, which reads every fourth cycle. The assertions are held off while the internal reset is asserted and while ``scan_en`` or ``test_mode`` is high. Synthesis drops them, so the synthesized netlist and the equivalence reference are the same files with and without them (42,445 cells).

The assertions catch both survivors in a simulation of the RTL. The mutant check does not see them, because it simulates a netlist read from the RTL without assertions, so the two survivors stay.

Each assertion was seen to fail. In a copy of the RTL, one enable assignment at a time was set to 1 (for the ingest also the busy term, as survivor 109 sets it), and the workload run, built as ``make bench`` builds it, stopped on a failed assertion. The table names every assertion among the first 400 failures (``+verilator+error+limit+400``) and the time of the first.

=======================================  ===============================================  =============
Forced to 1                              Assertions failed                                First failure
=======================================  ===============================================  =============
``ingest_clock_enable``                  ``ingest_gate_closed``, ``pat_gate_closed``      45.4 us
The ingest's busy term (survivor 109)    ``ingest_gate_closed``, ``pat_gate_closed``      45.4 us
``fft_clock_enable`` (survivor 101)      ``fft_gate_closed``, ``hold_gate_closed``        0.1 us
``search_clock_enable``                  ``search_gate_closed``, ``hold_gate_closed``     0.1 us
``solver_clock_enable``                  ``solver_gate_closed`` of both solvers           0.1 us
``spec_clock_enable``                    ``spec_gate_closed``, ``cos_gate_closed``        1,006.8 us
``cos_clock_enable``                     ``cos_gate_closed``                              1,006.8 us
``hold_clock_enable``                    ``hold_gate_closed``                             0.1 us
``pat_clock_enable``                     ``pat_gate_closed``                              45.4 us
=======================================  ===============================================  =============

The SPEC and COS assertions can fail only in the solve phase, the first time that the ingest and the FFT are both idle. The seven runs also passed with the assertions on the four-state simulator, where the forced FFT enable fails as well.

The sign-off gate-level check, run alone on the synthesized netlist, passed all seven runs from three random start states and from all ones. One start takes about 83 seconds of processor time over the seven runs, the workload about 20 of them. The routed netlist did not exist yet, so the second half of that check was not run. The gate-level check was not run again after the last six resets were added.

The run named ``bad_record`` (the configuration stimulus with one record bit inverted) fails with ``record 5 is 3050000000000040 ..., expected 30500000000000c0``, which shows that the record comparison acts.

Trailer latency
~~~~~~~~~~~~~~~

The interface document fixes the trailer in exactly cycle L after the last beat of interval 3, so a different latency fails the run. The figure is kept for the goals in the specification's limits, which bound ``bench_min_trailer_latency_cycles`` and ``bench_max_trailer_latency_cycles`` to 560,000. Every run but ``configuration`` ends a range cell, and each prints ``FIGURE trailer_latency_cycles 560000``.

The fault ``trailer_late`` in ``signoff/bragg.toml`` applies ``tests/faults/trailer_late.patch`` to a copy of the RTL, which moves the control unit's trailer position up by one, so that the trailer leaves at 560,001. The sign-off command does not accept the goals check as the one that catches a fault, so the fault names the workload run of the bench check. In ``signoff run signoff/bragg.toml --only bench,goals,faults`` the fault passed:

.. code-block:: text

   pass trailer_late: caught by bench:run/test=workload: BENCH FAIL test=workload cycle 640021:
   trailer left 560001 cycles after the last beat of interval 3, expected exactly 560000

=================  ==============================  ==============================
Run                Figure on the RTL               Figure with the fault
=================  ==============================  ==============================
``workload``       560000                          560001
``range``          560000                          560001
``between``        560000                          560001
``reset``          560000                          560001
``framing``        560000                          560001
``lines``          560000                          560001
=================  ==============================  ==============================

The runs with the fault fail, so the sign-off command takes no figure from them and the goals were not computed on the copy. The figures in the right column are the printed lines of the copy's logs.

Resets against wrong expectations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the last six resets of the reset run, and the check of the first access after a reset, was seen to fail once on cases spoiled by the generator's ``--spoil`` option. The first failure of each is given below. The first six were made again after the reset at the last edge was added, with the same first failures.

================  ==================================================  ===================================================================
Spoil             Wrong expectation                                   First failure
================  ==================================================  ===================================================================
``accumulation``  The reset in the accumulation keeps the range cell  ``record 72 is 3100000000000002 (readback addr=10 value=00000002), expected 1316ffb062800000 (bin w0 k=790 ...)``
``record``        The record on the port as ``rst_n`` falls leaves    ``record 113 is 3100000000000001 (readback addr=10 value=00000001), expected 18f001024a000000 (bin w1 k=240 ...)``
``table``         The words after the reset are written               ``record 114 is 1316ffb059800000 (... b1=179 b2=0), expected 1316ffb05b800000 (... b1=183 b2=0)``
``access``        The first beat is transferred at edge 3             ``first beat after reset taken at edge 4 after the last edge with rst_n low, expected 3``
``trailer``       The trailer on the port as ``rst_n`` falls leaves   ``record 170 is 3110000000000000 (readback addr=11 value=00000000), expected 201321c000000000 (trailer cell=306 count=56 ...)``
``readback``      The readback on the port as ``rst_n`` falls leaves  ``record 173 is 30a0000000001000 (readback addr=0a value=00001000), expected 308000000000c6c0 (readback addr=08 value=0000c6c0)``
``last_edge``     The record at the last edge with ``rst_n`` high     ``record 215 is 18f0010247000000 (bin w1 k=240 ...), expected 3110000000000000 (readback addr=11 value=00000000)``
                  is lost
================  ==================================================  ===================================================================

Bearings of the cases
~~~~~~~~~~~~~~~~~~~~~

The generator compares the model's bearings with the simulated ones for the bins whose source count matches the simulation. In the model test of ``tests/model/``, a clean case with one source on every second bin recovers each of these 20 bearings within 3 degrees.

The figures below are those that ``make cases`` printed for the committed cases, after the solver's minima suppression and source-count floor were added.

==============  ====  ===============  ==========================  ==========================
Range cell      Bins  Two-source bins  Median error, one source    Median error, two sources
==============  ====  ===============  ==========================  ==========================
wide_231        256   2                0.5 degrees over 208 bins   none matched
wide_261        256   0                0.0 degrees over 204 bins   none matched
strong_231      56    9                0.5 degrees over 47 bins    12.5 degrees over 4 bins
weak_231        16    13               3.5 degrees over 3 bins     3.0 degrees over 10 bins
one_region      19    6                1.0 degrees over 13 bins    4.0 degrees over 3 bins
lines_261       156   3                0.5 degrees over 152 bins   6.0 degrees over 1 bin
lines_77        32    17               1.0 degrees over 12 bins    16.8 degrees over 2 bins
==============  ====  ===============  ==========================  ==========================

The two-source bearings of the sea cases stay poor (12.5 and 16.8 degrees in the two range cells with the most matched bins). The comparison with a double-precision MUSIC below shows that this is the error of the method on these covariances, not of the fixed point.

At the reset values of FFT_SCALE and HOLD_SHIFT the weak range cell holds a peak P33 of 0 in both windows, so it has no region at all. With its own settings (no FFT halving, a holding shift of 9) both regions are found.

Bearing accuracy
~~~~~~~~~~~~~~~~

The bearings of the sea cases are compared with a double-precision MUSIC that solves the same covariances, so that you can tell the error of the method on these covariances from the loss of the solver's fixed-point arithmetic. ``model/bearing_accuracy.py`` rebuilds every run with the block model and stops unless the result equals the files in ``tests/cases/``. For each bin of the seven range cells that the generator checks against their scenes, it keeps the three holding words and the PAT words that the solver model receives, and solves the bin again in double precision. The covariance is formed from the holding fields and decomposed by the eigenvalue routine of numpy. The source-count rule with SOURCE_RATIO and the λ1/4,096 floor, the projector, the scan of a^H M a over the 360 bearings of the loaded pattern table and the suppression of minima within 10 degrees are those of the solver section of the specification, without rounding.

Three errors are formed in every bin:

- The reference against the scene, which is the error of the method on that covariance.
- The solver against the scene, which is the figure of the table in Bearings of the cases.
- The solver against the reference, which is the loss of the fixed point.

The first two are taken over the matched bins, in which the scene, the reference and the solver give the same number of sources, so that they compare bin for bin. The third is taken over the agreed bins, in which the reference and the solver give the same number. A two-source error is the larger of the two bearing errors under the better pairing, as in the generator. Medians and 90th percentiles are interpolated, so over one to three bins they only restate those bins.

The figures are from ``python3 model/bearing_accuracy.py`` in an export of commit e2d4ffe, whose model and cases are those of commit 5e2423a. The run takes about 25 seconds and ends with ``bearing_accuracy: PASS``.

.. list-table:: Source counts of the checked range cells
   :header-rows: 1

   * - Range cell
     - Bins
     - Two sources in the scene
     - Count right, reference
     - Count right, solver
     - Count differs, solver and reference
     - Median λ2/λ3 of the scene's two-source bins
   * - wide_231
     - 256
     - 0
     - 208
     - 208
     - 0
     - none
   * - wide_261
     - 256
     - 0
     - 204
     - 204
     - 0
     - none
   * - strong_231
     - 56
     - 4
     - 50
     - 51
     - 1
     - 27.2 dB
   * - weak_231
     - 16
     - 10
     - 13
     - 13
     - 0
     - 27.4 dB
   * - one_region
     - 19
     - 3
     - 17
     - 16
     - 1
     - 28.1 dB
   * - lines_261
     - 156
     - 1
     - 154
     - 153
     - 1
     - 28.5 dB
   * - lines_77
     - 32
     - 4
     - 16
     - 14
     - 2
     - 20.3 dB

.. list-table:: Bearing errors in degrees, median / 90th percentile
   :header-rows: 1

   * - Range cell
     - Sources
     - Matched bins
     - Reference against scene
     - Solver against scene
     - Agreed bins
     - Solver against reference
   * - wide_231
     - 1
     - 208
     - 0.5 / 1.0
     - 0.5 / 1.0
     - 254
     - 0.0 / 0.0
   * - wide_261
     - 1
     - 204
     - 0.0 / 1.0
     - 0.0 / 1.0
     - 256
     - 0.0 / 0.0
   * - strong_231
     - 1
     - 47
     - 0.5 / 2.0
     - 0.5 / 2.2
     - 47
     - 0.0 / 0.4
   * - weak_231
     - 1
     - 3
     - 3.5 / 3.5
     - 3.5 / 3.5
     - 3
     - 0.0 / 0.0
   * - one_region
     - 1
     - 13
     - 1.0 / 2.5
     - 1.0 / 2.5
     - 13
     - 0.0 / 0.0
   * - lines_261
     - 1
     - 152
     - 0.5 / 1.5
     - 0.5 / 1.0
     - 153
     - 0.0 / 0.8
   * - lines_77
     - 1
     - 12
     - 1.0 / 5.9
     - 1.0 / 6.8
     - 15
     - 0.0 / 1.6
   * - wide_231
     - 2
     - 0
     - none
     - none
     - 2
     - 0.5 / 0.9
   * - strong_231
     - 2
     - 3
     - 10.5 / 13.7
     - 10.5 / 13.7
     - 8
     - 1.5 / 3.3
   * - weak_231
     - 2
     - 10
     - 2.8 / 5.2
     - 3.0 / 5.2
     - 13
     - 0.0 / 1.0
   * - one_region
     - 2
     - 3
     - 5.0 / 8.2
     - 4.0 / 7.2
     - 5
     - 1.0 / 2.2
   * - lines_261
     - 2
     - 1
     - 9.0 / 9.0
     - 6.0 / 6.0
     - 2
     - 2.0 / 2.8
   * - lines_77
     - 2
     - 2
     - 16.5 / 17.7
     - 16.8 / 17.8
     - 15
     - 1.0 / 2.0

Single sources are placed by the reference and by the solver with the same median error, 0 to 1 degree (3.5 degrees in weak_231 over three bins), and the solver's median distance from the reference is 0 in every range cell.

The two-source error is the method's and not the fixed point's. On the same bins the reference misses the scene by a median of 2.8 to 16.5 degrees and the solver by 3.0 to 16.8 degrees, and the solver lies within a median of 0 to 2.0 degrees of the reference. In the scene's two-source bins the median second eigenvalue is 20 to 28 dB above the noise eigenvalue, so receiver noise is unlikely to set the error. What remains lies in the covariance itself. It is averaged over four intervals only, and it holds echoes spread over several degrees and the leakage of neighbouring bins through the window. This comparison does not tell these causes apart.

The count rule chooses the same number of sources in the solver and the reference in all 791 bins. The final count differs in 5 bins (0.6%). In each of them the rule chose two sources and the reference's scan has no second minimum more than 10 degrees from the first, whereas the solver's scan has one, 13 to 25 degrees away, so the solver reports a second bearing where the reference reports one. The scene has one source in 4 of these bins.

``make bearing`` runs the same command and keeps its output in ``build/bearing/accuracy.log``. The run fails with exit status 1 when the reference's median one-source error over all matched bins exceeds 1 degree, because a reference that misplaces single sources says nothing about the solver. It fails with exit status 2 when it cannot compute, for example when a case file is missing or differs from what the model makes. With ``--rotate-pattern 20``, which turns the reference's pattern by 20 bearings, the run ends with ``FAIL reference one-source median error 20.0 degrees over 639 bins, limit 1.0``. With ``--cases`` pointing to an empty folder, it ends with ``FAIL cannot compute`` and the name of the first missing file.

Weakness of the fixed point
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fixed-point solver reports a spurious second bearing in 5 of the 791 checked bins (0.6%), from a scan minimum 13 to 25 degrees from the first that the double-precision scan does not have, and its two-source bearings differ from the reference by a median of up to 2.0 degrees (3.3 degrees at the 90th percentile in strong_231). The runs record "Bearing scan revision" traces both to the rounding of the PAT0 products. No level builds this solver now.

Revision B revises the two-source scan (solver section, Revision of the two-source scan), first made as the functional ECO ``bragg_scan``. The model gives both solvers (``--revision b`` of the generator and of ``model/bearing_accuracy.py``), and revision B's cases are committed in ``tests/cases/revision_b/``. ``make bearing-b`` (also ``make scan-bearing``) runs the same comparison on revision B and fails unless every checked bin has the reference's source count and the two-source loss stays within 1.0 degree at the 90th percentile of every range cell. No bin's count differs from the reference's (from 5 of 791), and the two-source loss has a median of 0.0 degrees in every range cell but lines_261 (0.5 over two bins) and a 90th percentile of at most 1.0 degree. With the reference's pattern turned by one bearing, the loss reaches 2.0 degrees and the run fails.

``make unit-solver-b`` (also ``make scan-unit``) runs the solver unit testbench on ``rtl/revision_b`` against revision B's model, 339 bins bit for bit. Revision B's cases add the run ``plateaus``, whose two range cells load a pattern table shaped so that one bin of each solver sees a chosen scan curve: a run of equal values across bearing 0 tied with a run at 180, and an even run followed by a minimum that a deeper one 5 degrees on replaces while the first stays kept. The sea cases have neither.

The comparison was run on the model only. The RTL is tied to the model bit for bit by the testbench runs above. The range cells of the ``reset`` and ``framing`` runs, which reuse the scenes with saturating settings, are not compared because the generator does not check them against their scenes. The reference uses the pattern as loaded in Q2.14, not the pattern before rounding.

Revision C
----------

Revision C must leave every port as revision B drives it, cycle for cycle, so its verification rests on three things: the locked testbench on revision B's cases, a compare of the port traces of both revisions, and the assertions beside each new clock gate.

Port traces
~~~~~~~~~~~

``make c-trace-compare`` builds the locked testbench twice as the sign-off bench check builds it, with revision B's and with revision C's RTL, each with a monitor bound to ``bragg`` (``tests/trace/port_trace.sv``). The monitor samples every output port at the falling clock edge and writes a line whenever one of them changes, with the testbench's cycle number. ``scripts/port_trace_compare.py`` then compares the two traces of each run and stops at the first differing cycle, naming the port and both values. It fails with exit status 1 on any difference, a different cycle count included, and with 2 when a trace is missing, empty or unfinished or a run did not end with ``BENCH PASS``.

=================  ==========  =======  ========
Run                Cycles      Changes  Result
=================  ==========  =======  ========
``workload``       1,277,724   20,030   equal
``configuration``  134,936     134,905  equal
``range``          1,277,724   19,370   equal
``between``        1,278,284   19,851   equal
``reset``          1,943,694   69,616   equal
``framing``        827,490     37,104   equal
``lines``          1,277,724   19,544   equal
``plateaus``       1,281,812   23,518   equal
=================  ==========  =======  ========

The whole compare takes about 45 seconds with three threads. ``make c-trace-compare-test`` applies ``tests/faults/revision_c/readback_one_cycle_late.patch`` to a copy of revision C, which makes every readback record leave one cycle late. The testbench accepts it, because its readback bound allows 16 cycles, and the compare fails at cycle 14 on ``m_rec_valid``.

Clock gate assertions
~~~~~~~~~~~~~~~~~~~~~

Beside each new gate the solver asserts that its registers would load nothing while it is closed (``<gate>_gate_closed``) and that it is closed outside its phase (``<gate>_gate_idle``). The multiplier stages' ``closed`` assertions state what nothing reads: the operand gate closes only on the empty operation, the product registers hold the products of the held operands, and the sum is not read in the next cycle by a destination, by the CORDIC or as the base of the next operation. Each assertion is seen to fail once. Every planted fault below is a ``[[fault]]`` of ``signoff/bragg_c.toml`` whose workload run must fail with the assertion's name in its message, so sign-off's fault check repeats them.

=================================  =====================================================  ========================  ===============
Fault                              Change                                                 Assertion                 First failure
=================================  =====================================================  ========================  ===============
``jacobi_load_left_out``           Jacobi enable without LOAD                             ``jacobi_gate_closed``    cycle 115,023
``jacobi_enable_stuck``            Jacobi enable stuck at 1                               ``jacobi_gate_idle``      cycle 115,020
``rotation_first_start_left_out``  rotation enable low at step 0                          ``rotation_gate_closed``  cycle 115,044
``rotation_enable_stuck``          rotation enable stuck at 1                             ``rotation_gate_idle``    cycle 115,020
``scan_ending_left_out``           scan enable low while the scan settles                 ``scan_gate_closed``      cycle 118,516
``scan_clear_left_out``            scan enable without the slot start                     ``scan_gate_closed``      cycle 115,020
``scan_enable_stuck``              scan enable stuck at 1                                 ``scan_gate_idle``        cycle 115,021
``operand_destination_only``       ``live`` only for a named destination                  ``operand_gate_closed``   cycle 115,081
``operand_enable_stuck``           ``live`` stuck at 1                                    ``operand_gate_idle``     cycle 115,020
``product_gate_early``             product gate on ``live``, one cycle early              ``product_gate_closed``   cycle 115,094
``product_enable_stuck``           ``live_operand`` stuck at 1                            ``product_gate_idle``     cycle 115,021
``acc_enable_late``                ``live_product`` one stage late                        ``acc_gate_closed``       cycle 115,081
``acc_enable_stuck``               ``live_product`` stuck at 1                            ``acc_gate_idle``         cycle 115,021
``fft_enable_stuck``               released FFT enable stuck at 1                         ``fft_gate_closed``       cycle 11
=================================  =====================================================  ========================  ===============

Built without assertions, the six stuck enables and the stuck FFT enable give port traces equal to revision B's on all eight runs, so no port run can catch them. The wrong enables also fail the testbench at the ports in seven of the eight runs (all but ``configuration``, in which no solver runs).

Enabled fractions
~~~~~~~~~~~~~~~~~

``make c-gate-fractions`` counts, over the whole ``workload`` run, the cycles in which each enable is high, with a monitor bound to each solver (``tests/trace/gate_activity.sv``). It fails when a gated clock's edges differ from the cycles in which the solver's clock runs with that enable high.

============  ==========================  ==============  =====================
Gate          Enable                      Of all cycles   Of the solver's clock
============  ==========================  ==============  =====================
Solver        ``solver_clock_enable``     70.06%          100%
Jacobi        ``jacobi_enable``           30.65%          43.75%
Rotation      ``rotation_enable``         29.45%          42.04%
Scan          ``scan_enable``             39.41%          56.25%
Operand       ``live``                    40.37%          57.62%
Product       ``live_operand``            40.37%          57.62%
Sum           ``live_product``            40.37%          57.62%
============  ==========================  ==============  =====================

The figures are solver 0's. Solver 1 differs by at most 256 cycles. Each matches the duty on which the specification's budget (Revision C, Budget) rests.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bragg_c.toml --only design,bench,coverage,mutants -j 3`` passed every check on revision C's RTL with the gates behind the solver's own gate (the RTL that revision C is laid out from). Coverage reached 99.84% of the lines (1,219 of 1,221) and 99.54% of the branches (647 of 650), against revision B's 99.8% and 99.5%. The lines and branches not reached are the search's step at offset 0, a start of the FFT while it is busy, and the arm of the solver's state decode that only unused state codes reach. The mutant check caught 29 of 30 over all modules, one more being proved to change no output, and 18 of 20 in control logic. The survivors:

- ``u_mac.live_operand`` stuck at 1 in solver 1, a new power enable, caught by ``product_gate_idle`` (fault ``product_enable_stuck``).
- ``u_control.fft_clock_enable`` stuck at 1, the released survivor, caught by ``fft_gate_closed`` (fault ``fft_enable_stuck``).
- The scan's ``clear`` stuck at 0 in the logic of ``run_start``, revision B's survivor. ``run_start`` loads only while the scan streams, and a monitor saw no slot start meet a running scan in the 785 clear cycles of the eight runs. No test can see it, so no extra bench was written. Revision D, which keeps this scan module, proves the property on it under two conditions of the solver that its runs check (Revision D, Proofs).

Revision D
----------

Revision D must leave every port as revision C drives it, cycle for cycle, at 8.87784 ns, and revision C's traces equal revision B's. Its verification therefore repeats revision C's with the testbench run at ``+period_ns=8.87784``, and adds an assertion beside each RTL change, two proofs and the planted faults below.

Port traces
~~~~~~~~~~~

``make d-trace-compare`` builds the locked testbench with revision B's and with revision D's RTL and runs both at revision D's period, which the design file gives. All eight runs give equal traces, with the cycle and change counts of revision C's compare. ``make d-trace-compare-test`` applies ``tests/faults/revision_d/readback_one_cycle_late.patch`` to a copy of revision D, and the compare fails at cycle 14 of the ``configuration`` run. Revision D's bench build also binds ``tests/formal/scan_clear.sv`` into both solvers' scans, so the scan's assertions and the two conditions that its proof assumes are checked in every run.

RTL changes
~~~~~~~~~~~

================================  =========================  ================================================================
Change                            Assertion                  Planted fault and result
================================  =========================  ================================================================
Record count in the search unit   ``record_count_sum``,      ``record_count_stale`` (the count of window 1 alone): 7 of 8 runs
                                  ``region_counts_match``    fail, and the assertion names itself in 5
FFT mode decodes a cycle ahead    ``mode_decode_current``    ``lane_decode_late`` (the datapath's copy one cycle late): the
                                                             workload run fails on the assertion at 41,376 ns
================================  =========================  ================================================================

Both faults are ``[[fault]]`` entries of ``signoff/bragg_d.toml``. The bench runs names carry the period, so each entry names its run as ``bench:run/test=NAME,cases=,period_ns=8.87784``. Revision C's faults in files that revision D still reads are kept, and ``trailer_late`` and ``fft_enable_stuck``, whose files revision D replaces, are written again against ``rtl/revision_d/bragg_control.sv``. Sign-off's fault check passed all of them (runs record "Revision D closure").

Proofs
~~~~~~

``make d-search-proof`` proves ``region_counts_match`` and ``record_count_sum`` on the search unit alone by induction, from a start in reset (``tests/formal/search_counts.sby``), in under a second. The search unit's inputs are free, so the proof holds for every spectrum and configuration. ``make d-search-proof-test`` plants the mutant survivor below and sees the induction fail on ``region_counts_match``.

``make d-scan-clear-proof`` proves ``scan_clear_idle`` on the bearing scan alone: a slot start never meets the scan while it streams or wraps, so the ``clear`` term in the logic of ``run_start`` never decides its value. The proof assumes two things of the solver, that a value comes only outside the slot start cycle and at most 360 times a slot, and that a slot starts only before the slot's first value or after the scan has ended. Both are checked as assertions in every run of the trace compare, not proved. Six assertions that tie the scan's phase and bearing to the count of values are proved with it and let the induction close in under two seconds. ``make d-scan-clear-proof-test`` runs the same proof on a property that claims the scan never streams at a clear, and it fails at step 2.

Equivalence
~~~~~~~~~~~

``make d-equivalence`` proves revision D's synthesized netlist equal to its RTL with ``test_mode`` held at 0 (7 seconds), and ``make d-equivalence-placed`` proves the placed netlist, with its scan flip-flops, equal to the RTL with ``scan_en`` held at 0 (10 seconds). Sign-off's equivalence check proves the final netlist equal to the synthesized one, so the proofs together reach the final netlist. A direct proof of the final netlist against the RTL with the placed netlist's job ended undecided after 557 seconds, finding no relation between the registers, and is not part of the flow. Sign-off's own check of the final netlist against the RTL leaves 446 of the squarers' 17,819 compare points to random cycles.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bragg_d.toml --only coverage,mutants -j 4`` on revision D's RTL reached 99.84% of the lines (1,250 of 1,252) and 99.70% of the branches (660 of 662), against revision C's 99.84% and 99.54%. The lines not reached are the search unit's step at offset 0, and the branch the solver's unused state codes. The mutant check caught 28 of 30 over all modules (one more proved to change no output) and 19 of 20 in control logic. The survivors:

- Bit 5 of window 0's count cleared when window 1 is stored. The record count has already taken the old count in that cycle, and window 0 is stored again before the next use, so no port shows it, and no region of revision B's cases has bit 5 set. ``region_counts_match`` catches it, and ``make d-search-proof-test`` shows the proof refusing it.
- ``u_mac.live_operand`` stuck at 1 in solver 1, revision C's survivor, caught by ``product_gate_idle`` (fault ``product_enable_stuck``).
- ``u_control.fft_clock_enable`` stuck at 1, caught by ``fft_gate_closed`` (fault ``fft_enable_stuck``).

Revision E
----------

Revision E takes revision D's RTL unchanged (``design_e.json`` lists the same files), so revision D's assertions, proofs, coverage and mutants hold for it, and its verification checks that the smaller layout keeps the function.

- ``make e-trace-compare`` builds the locked testbench with revision B's and revision E's RTL and runs both at 8.87784 ns. All eight runs gave equal traces in the record build of commit b4fc721, and ``make e-trace-compare-test`` saw the compare fail on ``tests/faults/revision_d/readback_one_cycle_late.patch``.
- Sign-off's bench and gate-level checks ran the locked testbench at ``+period_ns=8.87784`` on revision E's RTL and on its synthesized and routed netlists (``gatesim``, 16 of 16), and its fault check caught all 25 of revision D's planted faults, which ``signoff/bragg_e.toml`` plants again.
- ``make e-equivalence`` proved the synthesized netlist equal to the RTL with ``test_mode`` held at 0 (14 seconds), and ``make e-equivalence-placed`` proved the placed netlist, with its scan flip-flops, equal to the RTL with ``scan_en`` held at 0 (in CI). Sign-off's equivalence check proved the final netlist equal to the synthesized one.
- ``make reset-spoiled`` with revision E's design refused all 7 spoiled reset cases at its period.
- Coverage and mutants are revision D's: the record run's mutant check named the same three survivors.

The floorplan check (``make e-check``), the feed check and the crossing count each fail once on a bad input (``make e-check-test``, ``make e-crossings-test``), and the interface compare on four (``make handoff-e-compare-test``). The closure's routed check refuses a SPEF without one net and asks for another round under a floor of 1 ns (``make e-close-test``, part of ``make e-checks``).

Not covered
-----------

- ``NUM_SOLVERS`` other than 2. The trailer edge and the bin record edges follow it, and the cases are generated for 2.
- CELLS wrapping at 65,536 range cells.
- Scan. ``scan_en``, ``test_mode`` and ``scan_in`` are held low, and the scan chains are checked by their own simulation.
- Table words that no case reads back through a record, such as PAT0 and PAT1 above address 359.
- The gap of at least five edges between a sample interval's header and its first sample beat, which no check measures directly.
- Unknown values in sign-off. The assertion on the outputs acts only in four-state runs (``make bench-4state``), which the sign-off bench check does not make. All seven runs passed four-state on the simulator after the resets in the accumulation, at a bin record and in a table load were added, each in under 9 seconds. After the resets at the trailer and the readback, and again after the reset at the last edge, only the reset run was repeated four-state (``make bench-4state BENCH_RUNS=reset``), and it passed.

Revision F
----------

Revision F takes revision D's RTL unchanged (``design_f.json``), so its verification checks that the layout with spares and thinner stacks keeps the function.

- ``make f-trace-compare`` gave equal port traces with revision B's in all eight runs, and ``make f-trace-compare-test`` saw the compare fail on the planted late readback.
- Sign-off's bench and gate-level checks ran the locked testbench on revision F's RTL and on its synthesized and routed netlists (``gatesim``, 16 of 16), and its fault check caught all 25 planted faults. Its equivalence and RTL checks passed on the final netlist with the spare cells, whose outputs are open.
- ``make f-equivalence`` proved the synthesized netlist equal to the RTL, and ``make f-equivalence-placed`` the placed netlist with the spares (CI).
- ``make f-scan-shift`` shifted through the eight chains of 653 or 654 flip-flops, with the spare flip-flops in none, and ``make reset-spoiled`` refused all 7 spoiled reset cases at 8.87784 ns.
- The spare check, the stack check and the drop-in pin check each fail once on a bad input (``make f-spares-test``, ``make f-stacks-test``, ``make handoff-f-compare-test``).

Metal revision 2
----------------

Metal revision 2 is verified on patched copies (``make metal-copies metal-cases``), against the behaviour of the interface document's section Metal revision 2.

- The patched testbench adds the run ``clear_on_read`` (two reads of ERRORS in a row, errors beside the clearing edge, a saturated count then a read, a read with ``s_axis_tlast`` low, resets around the readback, an access in the first cycle after reset, the ID read, and reads of the addresses one bit away from 0x10), and the patched model the run ``clearing``. The changed lines of the locked testbench are listed in the ECO document (section Metal revision 2). All ten runs pass on the patched RTL (``make metal-bench``) and in sign-off's bench and gate-level checks.
- An error cannot be counted at the clearing edge from the ports, because a beat is accepted at most every second cycle, so the register file's own testbench (``tests/unit/metal/tb_registers.sv``, ``make metal-unit``) drives an error and a read in the same cycle.
- ``make metal-faults-test`` plants the clear stuck at 0, the clear on address 0x11 and the clear that loses the same-edge error. The first two fail the runs ``configuration``, ``clearing`` and ``clear_on_read`` and the register file's testbench. The third fails the register file's testbench only.
- ``make metal-trace-compare`` runs revision F with the locked testbench and cases and metal revision 2 with the patched ones, and the eight common runs are equal but for 2 readbacks of 0x00 and 36 of 0x10 (values only). ``make metal-trace-compare-test`` saw the compare fail on a readback one cycle late and on a changed readback of 0x11.
- ``make metal-cases`` checks that only the configuration, framing and bad-record records and the new clearing case change, and the locked power workload's stimulus and records are byte-identical, as the locked power definition needs.
- ``make metal-equivalence`` proved the patched RTL's own synthesized netlist equal to the patched RTL, and sign-off's equivalence check the ECO's final netlist equal to that netlist. ``make metal-scan`` found the ECO's eight chains equal to revision F's, flop by flop, and ``make metal-scan-test`` saw the compare refuse a netlist with chain 3 cut.

Revision G
----------

Revision G is verified on copies of the locked testbench and of the model with metal revision 2's patches and revision G's (``make g-copies g-cases``), against the interface document's section Revision G.

- Revision G's model holds PAT0 and PAT1 in one table of 1,024 words, with each load wrapping within its own half, and reads 3 in ID bits [15:8]. It regenerates the cases, and ``make g-cases`` checks that only the configuration, framing and bad-record records change and the new cases are added, with the locked power workload's stimulus, records and beats byte-identical. ``make g-cases-test`` sees the check refuse a changed workload beat, a missing new case and a wrap that no record can show.
- The run ``pattern_halves`` loads each table four times more after the full loads, at start addresses 0, 359, 511 and 612 (bit 9 set, ignored), each load wrapping past 511, then solves a range cell on each. It loads table 3, which is malformed and counted, writes WINDOW1_START, LINE0 and LINE1 inside a range cell and reads addresses that hold no register. The model shows for every load that a wrong write into the other half changes 31 to 56 of the cell's 56 records. The run ``pattern_resets`` resets the block in mid-slot at bearing 180's read and in the middle of a wrapping PAT0 load, and sends the first access in the first cycle after each reset ends.
- All twelve runs pass on revision G's RTL and in sign-off's bench and gate-level checks. The register file's testbench is carried over with the new ID (``make g-unit``).
- ``make g-faults-test`` and sign-off's fault check plant the three faults of the clear, a PAT0 load that wraps into PAT1's half, the two words of a bearing swapped, the capture gate stuck closed (caught by ``pat_capture_gate_closed``) and the ingest unit's busy output stuck at 1 (caught by ``ingest_gate_closed``), with revision F's faults, two of them in revision G's control unit.
- ``make g-trace-compare`` runs revision G and metal revision 2's patched RTL, each with its own testbench and cases, on the ten runs that both have. The traces are equal but for the ID readbacks, which read 3 against 2 in bits [15:8], and ``make g-trace-compare-test`` sees the compare fail on a readback one cycle late and on ID readbacks with bit 16 changed or bits [15:8] reading 4 or 2.
- Sign-off's coverage and mutants on revision G's RTL: lines 99.84% and branches 99.70%, the uncovered lines in revision D's search unit and revision C's solver, and 30 of 30 and 20 of 20 mutants killed. Three other draws of mutants (seeds 1 to 3) left survivors in revision G's files. The gaps that a port can show got the two new parts of ``pattern_halves`` and the busy fault above. Six survivors remain, which no port shows: three reset values that the reset synchronizer's two edges load anyway (``hold_req_en``, ``pat_capture_clock_enable``, ``first_word``), a parser state changed for one cycle while the ingest unit is closed, and two changes of the ingest unit's busy term that change only power. Mutants run without assertions, so the busy term stuck at 1 survives its draw, and the planted busy fault shows its assertion catching it.

A four-state run of the workload and of the reset run on revision D's RTL, whose solver files revisions E to G share (``make bench-4state DESIGN=design_d.json BENCH_RUNS="workload reset"``), ends in BENCH PASS with no assertion failing. The solvers' gate checks keep their history in registers cleared at reset, so the second tick of the gated clock after power-up reads the reset values.

Reset mends
-----------

The reset mends change every level's RTL (specification, Clocks, reset and test), and each fault that they close has a test that failed on the RTL before them and passes on the RTL now:

==========================================  ==============================================================================  ==========================================
Fault                                       Test                                                                            Before the mends
==========================================  ==============================================================================  ==========================================
Table word lost at a reset                  ``test=reset``, its table words with resets at E + 1, E + 2 and E + 3           Records of the old words (record 221 on)
East port cleared between clock edges       ``test=reset``; ``make unit-back`` (the port holds its record until the edge)   Record 113 missing; port cleared at once
Untimed path from ``rst_n`` to the port     ``make reset-arcs-test`` and the reset arc check of each routed level           549 failing pins on revision G's netlist
``scan_gate_closed`` on legal input         ``test=reset``, its four resets in the bearing scan; ``make unit-solver-gate``  Assertion failed after each reset
False second bearings of release 1.2        ``make unit-solver-reference``                                                  11 of 17 bins miss the reference
==========================================  ==============================================================================  ==========================================

``make unit-solver-gate`` runs revision C's solvers, one to three of them, each on its own gate as in the top, from a four-state power-up, from a random two-state power-up over 32 seeds and with resets at slot cycles 2,630, 2,747, 3,019 and 3,158, and a planted copy whose scan history survives a reset must fail. ``make unit-solver-reference`` takes the 17 bins of the sea cases in which the count rule chose two sources and a MUSIC in double precision keeps one minimum, and holds the design's solver to the reference's count and, within one degree, its bearing. Release 1.2's solver misses 11 of them, 5 by the count.

The reset arc check (``scripts/reset_arcs.tcl``) times every path from ``rst_n`` with the timer's clear arcs enabled and fails on an output port or macro input pin that misses setup or ends no timed path. A port that is the AND of the ``rst_n`` pin and other logic, ``s_axis_tready``, is held low by the pin whenever a clear acts and is reported apart, and the testbench fails any cycle in which ``s_axis_tready`` is high while ``rst_n`` is low. Its bad inputs (``make reset-arcs-test``) are a port register cleared from ``rst_n``, SRAM pins with no timed path and a netlist whose SRAM has no Liberty. The paths through the clears to the table-write registers' inputs are held by their AND with the ``rst_n`` pin, which no simulation with delays checks.

The scan tracers pass the AND with ``test_mode`` at each scan output and refuse any other gate there (``make scan-shift-test``, ``make flow-test``), and the hand-off model check refuses a delay arc to a scan output, which functional mode holds low (``make handoff-test``).

Sign-off's RTL check fails HOLD2's request pins in cycle 0 alone, before the first clock edge, in runs that compare with its second read of the RTL, whose Yosys optimisation joins HOLD1's and HOLD2's address, enable and write registers that synthesis keeps apart, which also leaves the four instantiated clock gates without a partner on revision B, and passes in runs that compare with its first read (runs record "Reset mends", section The RTL check's second read of the RTL); every level has a ``tool:`` row for it. ``make hold-registers`` reports the joined registers, and ``make hold-registers-test`` shows it refusing a register name that no unit has. In the check's place, ``make b-equivalence``, ``d-equivalence``, ``e-equivalence``, ``f-equivalence`` and ``g-equivalence`` prove each level's synthesized netlist equal to its RTL with the macros compared at their pins, and sign-off's equiv check proves each final netlist equal to its synthesized one. The frozen database, its ECO and revision C have no such proof among their steps.
