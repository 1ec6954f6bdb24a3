Output
~~~~~~

``bragg_output`` runs on the free clock. It builds bin records in a three-stage pipeline that computes the radial velocity with one signed multiplier, sends the trailer, and merges readback records onto the output port.

.. list-table:: Ports of bragg_output
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Free clock, internal reset
   * - ``port_reset_n``
     - in
     - 1
     - The ``rst_n`` pin, not synchronized, for the port registers
   * - ``record_take``, ``record_solver``, ``record_bin``, ``record_window``
     - in
     - 1, 2, 10, 1
     - Record request from control: solver, Doppler bin k and window
   * - ``trailer_take``, ``record_count``
     - in
     - 1, 9
     - Trailer request from control, number of bin records
   * - ``result_valid``, ``result_sources``, ``result_bearing1``, ``result_bearing2``
     - in
     - N, 2 N, 9 N, 9 N
     - Solver results, solver i in bits [i], [2 i + 1 : 2 i] and [9 i + 8 : 9 i]
   * - ``cfg_line0``, ``cfg_line1``, ``cfg_vscale``, ``cfg_cell_number``
     - in
     - 16 each
     - Cell copies of LINE0, LINE1 and VSCALE, and the range cell number
   * - ``table_flag``, ``fft_saturated``, ``hold_saturated``
     - in
     - 1 each
     - Trailer flags from the ingest and the FFT
   * - ``region_valid``, ``region_capped``
     - in
     - 2, 2
     - Trailer flags from the search
   * - ``readback_valid``, ``readback_data``
     - in
     - 1, 64
     - Readback record from the ingest
   * - ``m_rec_valid``, ``m_rec_data``
     - out
     - 1, 64
     - Output port, registers without reset that load zero at each edge that samples ``port_reset_n`` low

N is the parameter ``NUM_SOLVERS``. ``m_rec_data`` is zero in every cycle in which ``m_rec_valid`` is low. ``result_valid`` is only checked by an assertion, which fails when a record is formed from a solver whose result is not valid.

Bin records
^^^^^^^^^^^

Control requests the record of solver i in slot cycle 3,998 + i, and the record is on the port in cycle 4,001 + i. The velocity takes the three stages below, with the signed Doppler bin d = k for k below 512 and k - 1,024 otherwise, and LINEw the window's LINE0 or LINE1 register as a signed 16-bit number.

=======================  ====================================================================
Edge                     Result registered
=======================  ====================================================================
3,998 + i (request)      difference = 64 d - LINEw, signed 17 bits, with k, the window and i
3,999 + i                product = difference × VSCALE, signed 33 bits, VSCALE unsigned
4,000 + i                ``m_rec_data`` with v = sat(16, product >>> 16), and ``m_rec_valid``
=======================  ====================================================================

Neither the difference nor the product can overflow its width, so v is the velocity of the interface document bit for bit. The record takes the result of solver i at edge 4,000 + i, after the solver's result is final at slot cycle 3,990. Its fields are filled as follows:

- two sources (bit 58) is set when ``result_sources`` of the solver is 2;
- the first bearing is ``result_bearing1``;
- the second bearing is ``result_bearing2`` when two sources are set, and zero otherwise.

Trailer and readback
^^^^^^^^^^^^^^^^^^^^

A ``trailer_take`` in cycle L - 1 puts the trailer on the port in cycle L, with the range cell number, ``record_count`` and the flags taken at edge L - 1. The no-region flags are the inverse of ``region_valid``, and the capped flags are ``region_capped``. A ``readback_valid`` in cycle r puts ``readback_data`` on the port in cycle r + 1, as the ingest formed it.

The three requests never meet, so the output has no arbiter, and ``m_rec_data`` is the OR of the three records, each gated by its request. Bin records and the trailer are on the port between the last beat of interval 3 and cycle L. A readback is on the port two cycles after its read packet's header, and the ingest accepts no read packet between the header of interval 3 and cycle L + 1.
