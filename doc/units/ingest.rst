Ingest
~~~~~~

``bragg_ingest`` parses the input stream, holds the registers and their copies for the range cell, executes table loads, answers register reads, and applies the Hann window to the samples on their way into the spectrum buffers.

.. list-table:: Ports of bragg_ingest
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Gated ingest clock, internal reset
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 96, 1, 1
     - Input stream
   * - ``axis_ready``
     - out
     - 1
     - Ready register; the top ANDs it with ``rst_n`` beside the pins
   * - ``busy``
     - out
     - 1
     - A packet, a windowed sample or an event pulse is in progress (ingest clock enable)
   * - ``ingest_open``
     - in
     - 1
     - From control: beats may be accepted (low from an interval's last beat until its accumulation ends, and through the solve phase)
   * - ``cell_start``
     - out
     - 1
     - Pulse: interval 0 header accepted; the cell copies of the registers are loaded at the same edge
   * - ``interval_done``, ``interval_number``
     - out
     - 1, 2
     - Pulse at the edge that accepts the last sample beat of an interval, with its number
   * - ``cell_abort``
     - out
     - 1
     - Pulse: the range cell in progress is abandoned
   * - ``cell_done``
     - in
     - 1
     - Pulse from control when a trailer leaves (counts CELLS)
   * - ``cfg_*``
     - out
     - 
     - Cell copies: fft_scale 10, hold_shift 5, window0_start 10, window1_start 10, peak_min 21, null_shift 4, source_ratio 8, line0 16, line1 16, vscale 16, cell_number 16
   * - ``table_flag``
     - out
     - 1
     - A table load was executed since ``cell_start``
   * - ``readback_valid``, ``readback_data``
     - out
     - 1, 64
     - Readback record for the output unit
   * - ``spec_req_en``, ``spec_req_write``, ``spec_req_addr``, ``spec_req_wdata0..2``
     - out
     - 1, 1, 10, 32 each
     - Windowed samples, one address for the three buffers
   * - ``cos_req_en``, ``cos_req_write``, ``cos_req_addr``, ``cos_req_wdata``, ``cos_rdata``
     - out, in
     - 1, 1, 8, 32; 32
     - Window reads and table loads of COS
   * - ``pat0_req_en``, ``pat1_req_en``, ``pat_req_write``, ``pat_req_addr``, ``pat_wdata``
     - out
     - 1, 1, 1, 9, 64
     - Table loads of PAT0 and PAT1

The module has the parameter ``NUM_SOLVERS``, from the top, which only sets the ID register.

Window
^^^^^^

Sample n of an interval (0 to 1,023) is multiplied by the Hann window w(n) = 0.5 - 0.5 cos(2πn/1024). The cosine comes from the quarter-wave COS table, c(n) below, and w(n) = ((32,768 - c(n)) >> 1) mod 32,768, an unsigned 15-bit value. The modulo changes nothing for a table whose fields lie in -32,767 to 32,767, as the cosine table's do. Each windowed part is (x × w(n) + 16,384) >>> 15, which always fits in 16 bits, for each of the six parts x of the beat. Windowed sample n of antenna a is written to SPECa at address bitrev10(n), so that the FFT finds its input in bit-reversed order, with the real part in bits [31:16] and the imaginary part in bits [15:0].

The quarter-wave table gives the cosine and sine of 2πn/1024 for any n. With q = (n >> 8) & 3 and r = n & 255, and {C[r], S[r]} the COS word at address r:

=====  ==========  ==========
q      cos         sin
=====  ==========  ==========
0      C[r]        S[r]
1      -S[r]       C[r]
2      -C[r]       -S[r]
3      S[r]        -C[r]
=====  ==========  ==========

The window reads COS ahead of the samples, up to three words ahead, from the edge that accepts the interval header. The first sample beat of an interval is therefore accepted five edges after its header at the earliest, and every later beat two edges after the one before it. Three multipliers take the three lower parts of the beat (loop 1 imaginary and real, loop 2 imaginary) in the cycle after the beat's edge and the three upper parts in the next cycle.

Parser
^^^^^^

The parser takes one beat at a time and is in one of five states. It accepts a beat only in a cycle after one in which it accepted none, and only while ``ingest_open`` is high, so ``axis_ready`` is never high in two consecutive cycles.

==========  =================================================================================
State       Beats accepted
==========  =================================================================================
Start       The next beat is taken as a packet start. Reset enters this state.
Samples     Sample beats 0 to 1,023 of an interval; a beat is accepted only when its window value is ready
Table       Data beats of a table load
Discard     Beats of a malformed packet, dropped through the one with ``s_axis_tlast`` high
Closing     None; entered after the last beat of an interval, left to Start once ``ingest_open`` is low
==========  =================================================================================

A beat in Start is a header when bits [95:80] are 16'hB7A6 and bits [47:32] are 16'h4A5C. The parser keeps two registers for the range cell: whether one is in progress, and the expected interval number, which is always 0 when none is. The table below gives the outcome of every packet start. "Error" adds one to ERRORS, and "abort" pulses ``cell_abort`` when a range cell is in progress and ends it. Where the outcome is Discard or Table and ``s_axis_tlast`` is high on the beat, the parser stays in Start instead, because the packet has ended.

=====================================================  ======  =====  ====================================
Packet start                                           Error   Abort  Outcome
=====================================================  ======  =====  ====================================
Not a header, type 4 to 15, or table 3                 yes     no     Discard
Register write, ``s_axis_tlast`` high, address RW      no      no     register written
Register write, otherwise                              yes     no     Discard
Register read, ``s_axis_tlast`` high                   no      no     readback
Register read, ``s_axis_tlast`` low                    yes     no     Discard
Table load, ``s_axis_tlast`` low                       no      no     Table, from the start address
Table load, ``s_axis_tlast`` high                      yes     no     nothing written
Interval header, ``s_axis_tlast`` high                 yes     yes    nothing started
Interval 0, no range cell in progress                  no      no     ``cell_start``, Samples
Interval 0, a range cell in progress                   yes     yes    ``cell_start``, Samples
Interval k equal to the expected number                no      no     Samples
Any other interval number                              yes     yes    Discard
=====================================================  ======  =====  ====================================

In Samples, beat 1,023 with ``s_axis_tlast`` high pulses ``interval_done``, sets the expected number to k + 1, and enters Closing. After interval 3 the expected number returns to 0 and the range cell is no longer in progress for the parser, because no packet can reach it before the trailer. A beat before 1,023 with ``s_axis_tlast`` high is an error with abort and returns to Start. Beat 1,023 with ``s_axis_tlast`` low is an error with abort and enters Discard. Every accepted sample beat is windowed and written, including those of an abandoned interval.

The interface document leaves an interval header with ``s_axis_tlast`` high open. It is treated as a truncated interval that starts nothing, so it counts one error even when it is an interval 0 that would have abandoned a range cell.

Registers
^^^^^^^^^

The register file holds the registers of the interface document and a copy of each "cell" register, loaded at the edge that accepts an interval 0 header. The range cell number is copied from bits [63:48] of that header at the same edge. A write takes bits of the register's width from bits [31:0] of the header. The addresses 0x01 to 0x0A are writable, and every other address is read-only or unmapped.

A register read answers with ``readback_valid`` high for one cycle after the edge that accepts its header, with ``readback_data`` = {4'h3, address, 20'h0, value}. An unmapped address reads as zero, which the interface document does not state. ERRORS adds one for each error, at the edge that accepts the beat, and stops at 16'hFFFF. CELLS adds one at each edge at which ``cell_done`` is high, and wraps.

``table_flag`` is set at the edge that accepts each table data beat and cleared at the edge that accepts an interval 0 header.

Table loads
^^^^^^^^^^^

Data beat j of a table load writes the table address (start + j), where start is bits [56:48] of the header for PAT0 and PAT1 and bits [55:48] for COS, and the sum wraps at 512 and 256. The write request is presented in the cycle after the edge that accepts the beat, so each word is in its table four edges after its beat. COS takes bits [31:0] of the beat and PAT0 and PAT1 take bits [63:0]. The write registers (``table_address``, ``table_data``, ``cos_write``, ``pat0_write``, ``pat1_write``) and the wrappers' request registers take no reset, so a word whose beat was accepted is written even when ``rst_n`` is sampled low at the next edges.

Events
^^^^^^

``cell_start``, ``interval_done``, ``cell_abort`` and ``readback_valid`` are registers that are high for exactly one cycle, the one after the edge that accepts the beat that causes them. ``interval_number`` holds the number of the interval in progress from its header on. When an interval 0 abandons a range cell, ``cell_abort`` and ``cell_start`` are high in the same cycle, and you should read them as the end of the old range cell and the start of the new one.

The window pipeline presents the write of sample beat n between edges 2 and 3 after the edge that accepts it. The last write of an interval is therefore presented between edges 2 and 3 after the last beat, and the FFT must present its first SPEC request no earlier than between edges 3 and 4.

Clock enable
^^^^^^^^^^^^

The ingest runs on its own gated clock, whose enable is ``ingest_open | cell_done | busy`` and is formed in the top. ``busy`` is high while the parser is in any state but Start, while a sample is in the window pipeline or a table write is presented, and while an event pulse is high. The clock therefore runs while beats may be accepted, while a packet is finished after ``ingest_open`` falls, and at the edge that counts ``cell_done``.
