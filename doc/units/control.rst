Control
~~~~~~~

``bragg_control`` runs on the free clock. It sequences the range cell, counts the fixed schedule from the last beat of interval 3, reads the holding and pattern buffers for the solvers, tells the output unit when to send records and the trailer, and drives the clock enables.

.. list-table:: Ports of bragg_control
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Free clock, internal reset
   * - ``interval_done``, ``interval_number``
     - in
     - 1, 2
     - From the ingest: last beat of an interval, high in cycle 1; the interval's number
   * - ``ingest_open``
     - out
     - 1
     - To the ingest: beats may be accepted
   * - ``cell_done``
     - out
     - 1
     - To the ingest: high in the cycle in which the trailer is transferred
   * - ``ingest_clock_enable``
     - in
     - 1
     - The ingest's gate enable, formed in the top
   * - ``cfg_window0_start``, ``cfg_window1_start``
     - in
     - 10, 10
     - Cell copies of WINDOW0_START and WINDOW1_START
   * - ``fft_start``, ``fft_first_interval``
     - out
     - 1, 1
     - FFT start in cycle 1; high while ``interval_number`` is 0
   * - ``fft_busy``, ``fft_done``
     - in
     - 1, 1
     - From the FFT
   * - ``search_start``
     - out
     - 1
     - Search start, in the cycle after ``fft_done`` of interval 3
   * - ``search_busy``
     - in
     - 1
     - From the search
   * - ``region_valid``
     - in
     - 2
     - From the search
   * - ``region_low0``, ``region_high0``, ``region_low1``, ``region_high1``
     - in
     - 8 each
     - From the search
   * - ``hold_req_en``, ``hold_req_addr``
     - out
     - 1, 9
     - One read request for HOLD0, HOLD1 and HOLD2, zero in a cycle without a request
   * - ``pat_req_en``, ``pat_req_addr``
     - out
     - 1, 9
     - One read request for PAT0 and PAT1, zero in a cycle without a request
   * - ``slot_start``
     - out
     - 1
     - To every solver, in slot cycle 0 of every slot that runs
   * - ``bin_valid``
     - out
     - N
     - Bit i: solver i has a bin in the slot; set at the edge that starts the slot, held through it
   * - ``hold_load``
     - out
     - N
     - Bit i: the holding words of solver i's bin are on ``hold_rdata0..2``
   * - ``pat_valid``
     - out
     - 1
     - The pattern words of the next bearing are on ``pat_rdata0..1``
   * - ``solver_busy``
     - in
     - N
     - Bit i from solver i
   * - ``record_take``, ``record_solver``, ``record_bin``, ``record_window``
     - out
     - 1, 2, 10, 1
     - Record request to the output unit: solver, Doppler bin k and window
   * - ``trailer_take``
     - out
     - 1
     - Trailer request to the output unit, in cycle L - 1
   * - ``record_count``
     - out
     - 9
     - Number of bin records of the range cell, from the regions
   * - ``fft_clock_enable``, ``search_clock_enable``
     - out
     - 1, 1
     - Gate enables of the FFT and the search
   * - ``solver_clock_enable``
     - out
     - N
     - Bit i: gate enable of solver i
   * - ``spec_clock_enable``, ``cos_clock_enable``, ``hold_clock_enable``, ``pat_clock_enable``
     - out
     - 1 each
     - Gate enables of the memories' pin registers (SPEC0..2, COS, HOLD0..2, PAT0..1)

N is the parameter ``NUM_SOLVERS``. The solvers' ``hold_word0..2`` and ``pat_word0..1`` are wired in the top straight from ``hold_rdata0..2`` and ``pat_rdata0..1``, so control does not pass the data through. Every output is a register, a decode of registers or an OR of enables. ``fft_start``, ``fft_first_interval`` and ``record_count`` are decoded straight from the inputs.

Cycles in this section are counted as in the specification's schedule. Cycle t is the clock period that ends at edge t after the edge that accepts an interval's last beat, and a signal that is high in cycle t is sampled at edge t.

Sequence
^^^^^^^^

Control follows the ingest's ``interval_done``, which is high in cycle 1. ``fft_start`` is ``interval_done`` itself, so the FFT starts in cycle 1, and ``fft_first_interval`` is high while ``interval_number`` is 0. ``ingest_open`` is low from cycle 2 through the cycle in which ``fft_done`` is high, and high from the next cycle on. After interval 3 it stays low until the trailer has left. ``search_start`` is then high in the cycle after ``fft_done``, and ``ingest_open`` rises in cycle L + 1, the cycle after the trailer.

Control keeps no other state between intervals. The ingest reports ``interval_done`` only for an interval that continues the range cell in progress, and an interval 0 restarts the accumulation through ``fft_first_interval``, so control needs neither ``cell_start`` nor ``cell_abort``. A reset returns control to its idle state, with ``ingest_open`` high and no unit started, in whatever phase it comes.

Bins and slots
^^^^^^^^^^^^^^

The bins of a range cell form one list: window 0 from lo0 to hi0, then window 1 from lo1 to hi1, as offsets j in their windows, where a window without a region adds nothing. Entry e of the list is holding address 256 w + j and Doppler bin k = (WINDOWw_START + j) mod 1,024. The list has E = n0 + n1 entries, where n0 = hi0 - lo0 + 1 if window 0 has a region and 0 if not, and n1 likewise. E is at most 256 and is ``record_count``.

In slot s, solver i takes entry s N + i if it exists. ceil(E / N) slots run, the first at cycle 35,000, and none when E is 0. Control reads the three holding words of solver i's entry in slot cycle i, and they are on the read data with ``hold_load`` in slot cycle i + 3. From slot cycle 2,048 it reads PAT0 and PAT1 at address b every fourth cycle, for b = 0 to 359, with ``pat_valid`` three cycles after each read. The record of solver i is requested in slot cycle 3,998 + i, and the output unit transfers it at edge 4,001 + i.

Schedule
^^^^^^^^

After the last beat of interval 3, every event falls in a fixed cycle, with s the slot, i the solver and b the bearing:

==================================================  ===========================================
Event                                               Cycle after the last beat of interval 3
==================================================  ===========================================
``search_start``                                    D + 1, where ``fft_done`` is high in cycle D
Regions taken from the search                       edge 34,998
``slot_start``, ``bin_valid``                       35,000 + 4,096 s
``hold_req_en`` of solver i                         35,000 + 4,096 s + i
``hold_load`` bit i                                 35,000 + 4,096 s + i + 3
``pat_req_en`` for bearing b                        35,000 + 4,096 s + 2,048 + 4 b
``pat_valid`` for bearing b                         35,000 + 4,096 s + 2,051 + 4 b
``record_take`` of solver i                         35,000 + 4,096 s + 3,998 + i
Record on ``m_rec_data``, transferred at edge       35,000 + 4,096 s + 4,001 + i
``trailer_take``                                    L - 1
Trailer transferred, ``cell_done``                  L = 35,712 + 4,096 × ceil(256 / N)
``ingest_open`` high                                L + 1
==================================================  ===========================================

The search's outputs must be final by edge 34,998. With the FFT's schedule D is 23,072 and the search ends at edge 24,102. With N = 2 the last slot ends at cycle 559,287 and L is 560,000. The trailer is sent at L whether or not any slot ran.

A position counter holds the schedule. It is loaded at edge 1 after the last beat of every interval and counts every cycle. From cycle 2 on it holds t + 1,865 in cycle t, which is 4,096 (s + 9) + c for slot cycle c of slot s in cycle t + 1, so every event is decoded one cycle ahead and leaves a register. It has 21 bits for N = 1, 20 for N = 2 and 19 for N = 3. Two cursors walk the bin list, one for the holding reads and one for the record requests. Each is loaded at edge 34,998 with the first entry and steps to the next entry at each read or request, and the read cursor also counts down the entries left. A slot runs when entries are left at its start, and ``bin_valid`` bit i is set when more than i are left.

Clock enables
^^^^^^^^^^^^^

A unit's gate is enabled from the cycle in which control requests its start until the unit's busy register falls, and a memory's gate while any user of that memory may access it. Each read of a memory needs its wrapper's clock at three edges: the edge that registers the request and the two after it.

=================================================  ===================================================================
Enable                                             High in a cycle in which
=================================================  ===================================================================
``fft_clock_enable``                               ``fft_start`` or ``fft_busy``
``search_clock_enable``                            ``search_start`` or ``search_busy``
``solver_clock_enable`` bit i                      ``slot_start`` or ``solver_busy`` bit i
``spec_clock_enable``, ``cos_clock_enable``        ``ingest_clock_enable`` or ``fft_clock_enable``
``hold_clock_enable``                              ``fft_clock_enable``, ``search_clock_enable``, or slot cycle 0 to N + 1 of a slot that runs
``pat_clock_enable``                               ``ingest_clock_enable``, or slot cycle 2,048 to 3,486 of a slot that runs
=================================================  ===================================================================

The FFT must hold ``done`` high in the last cycle in which ``busy`` is high, as its section states, because its gate stops with ``busy``. A solver must keep ``solver_busy`` high from the edge that samples ``slot_start`` with ``bin_valid`` until its result is final. Its result registers then hold while its clock is stopped, until the next ``slot_start``.
