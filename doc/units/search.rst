Search
~~~~~~

``bragg_search`` finds the first-order peak of the monopole spectrum (P33) in each window and bounds its region at the nulls toward second order.

.. list-table:: Ports of bragg_search
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Gated search clock, internal reset
   * - ``start``
     - in
     - 1
     - Pulse from control after the accumulation of interval 3
   * - ``cfg_peak_min``, ``cfg_null_shift``
     - in
     - 21, 4
     - Cell copies of the registers
   * - ``hold_req_en``, ``hold_req_addr``, ``hold_rdata0``
     - out, in
     - 1, 9, 64
     - HOLD0 reads (P33 at [62:42])
   * - ``busy``, ``done``
     - out
     - 1, 1
     - ``done`` pulses when both windows are searched
   * - ``region_valid``, ``region_capped``
     - out
     - 2, 2
     - Per window, held until the next ``start``
   * - ``region_low0``, ``region_high0``, ``region_low1``, ``region_high1``
     - out
     - 8 each
     - Inclusive offsets of each region inside its window

Region of a window
^^^^^^^^^^^^^^^^^^

For window w, P[j] is the P33 field of HOLD0 address 256 w + j, j = 0 to 255. The search reads the 256 values once to find the peak and reads again outward from the peak to find the edges.

1. The peak p is the lowest j with the largest P[j]. If P[p] < PEAK_MIN, the window has no region.
2. The threshold is T = P[p] >> NULL_SHIFT. The low edge lo starts at p and moves down while lo > 0 and P[lo - 1] > T. The high edge hi starts at p and moves up while hi < 255 and P[hi + 1] > T. The region is lo to hi inclusive, so the nulls at or below T toward second order are left out.
3. If the region holds more than 128 bins, it is capped: lo becomes max(lo, min(p - 64, hi - 127)), hi becomes lo + 127, and the window's capped flag is set.

The search of both windows ends within 2,000 cycles of ``start``.
