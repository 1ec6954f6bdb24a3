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
   * - ``spec_req_*``
     - out
     - 
     - en, write, addr 10, wdata0..2 32 (one address for the three buffers)
   * - ``cos_req_*``, ``cos_rdata``
     - out, in
     - 
     - en, write, addr 8, wdata 32; read data 32
   * - ``pat0_req_en``, ``pat1_req_en``, ``pat_req_write``, ``pat_req_addr``, ``pat_wdata``
     - out
     - 1, 1, 1, 9, 64
     - Table loads of PAT0 and PAT1

Window
^^^^^^

Sample n of an interval (0 to 1,023) is multiplied by the Hann window w(n) = 0.5 - 0.5 cos(2πn/1024). The cosine comes from the quarter-wave COS table, c(n) below, and w = (32,768 - c(n)) >> 1, an unsigned 15-bit value. Each windowed part is (x × w + 16,384) >>> 15, which always fits in 16 bits. Windowed sample n of antenna a is written to SPECa at address bitrev10(n), so that the FFT finds its input in bit-reversed order.

The quarter-wave table gives the cosine and sine of 2πn/1024 for any n. With q = (n >> 8) & 3 and r = n & 255, and {C[r], S[r]} the COS word at address r:

=====  ==========  ==========
q      cos         sin
=====  ==========  ==========
0      C[r]        S[r]
1      -S[r]       C[r]
2      -C[r]       -S[r]
3      S[r]        -C[r]
=====  ==========  ==========
