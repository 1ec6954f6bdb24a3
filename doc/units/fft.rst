FFT and accumulation
~~~~~~~~~~~~~~~~~~~~

``bragg_fft`` transforms the three spectrum buffers in place, in lockstep, with one radix-2 butterfly datapath, and then accumulates the auto- and cross-spectra of the 512 held bins into the holding buffers.

.. list-table:: Ports of bragg_fft
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Gated FFT clock, internal reset
   * - ``start``, ``first_interval``
     - in
     - 1, 1
     - Pulse from control at cycle 1 after an interval's last beat; ``first_interval`` high for interval 0
   * - ``cfg_fft_scale``, ``cfg_hold_shift``, ``cfg_window0_start``, ``cfg_window1_start``
     - in
     - 10, 5, 10, 10
     - Cell copies of the registers
   * - ``busy``, ``done``
     - out
     - 1, 1
     - Busy from ``start`` until accumulation ends; ``done`` pulses at its end
   * - ``fft_saturated``, ``hold_saturated``
     - out
     - 1, 1
     - Sticky flags for the trailer, cleared by a ``start`` with ``first_interval``
   * - ``spec_req_*``, ``spec_rdata0..2``
     - out, in
     - 
     - en, write, addr 10, wdata0..2 32; read data 32 each
   * - ``cos_req_en``, ``cos_req_addr``, ``cos_rdata``
     - out, in
     - 1, 8, 32
     - Twiddle reads
   * - ``hold_req_*``, ``hold_rdata0..2``
     - out, in
     - 
     - en, write, addr 9, wdata0..2 64; read data 64 each
