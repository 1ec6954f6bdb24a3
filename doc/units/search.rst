Search
~~~~~~

``bragg_search`` finds the first-order peak of the monopole spectrum (P33) in each window and bounds its region at the nulls toward second order. It reads HOLD0 twice for each window, once to find the peak and once to find the edges, and holds its results for control until its next start.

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
     - Pulse from control in the cycle after the FFT's ``done`` of interval 3
   * - ``cfg_peak_min``, ``cfg_null_shift``
     - in
     - 21, 4
     - Cell copies of PEAK_MIN and NULL_SHIFT
   * - ``hold_req_en``, ``hold_req_addr``
     - out
     - 1, 9
     - HOLD0 read requests, zero in a cycle without a request
   * - ``hold_rdata0``
     - in
     - 64
     - HOLD0 read data (P33 at [62:42])
   * - ``busy``
     - out
     - 1
     - High from the edge that samples ``start`` until the edge that stores the region of window 1
   * - ``region_valid``, ``region_capped``
     - out
     - 2, 2
     - Bit w for window w: the window has a region; the region was capped
   * - ``region_low0``, ``region_high0``, ``region_low1``, ``region_high1``
     - out
     - 8 each
     - Inclusive offsets of each region inside its window

Every output holds its value from the edge that stores it until the same edge of the next search.

Region of a window
^^^^^^^^^^^^^^^^^^

For window w, P[j] is the signed P33 field of HOLD0 address 256 w + j, for j = 0 to 255. The region is defined as follows.

1. The peak p is the lowest j with the largest P[j]. The window has a region when P[p] ≥ PEAK_MIN, where PEAK_MIN is taken as an unsigned number.
2. The threshold is T = P[p] >>> NULL_SHIFT. The low edge lo starts at p and moves down while lo > 0 and P[lo - 1] > T. The high edge hi starts at p and moves up while hi < 255 and P[hi + 1] > T. The region is lo to hi inclusive, so the nulls at or below T toward second order are left out.
3. If hi - lo ≥ 128, the region is capped to 128 bins: lo becomes max(lo, min(p - 64, hi - 127)) and hi becomes lo + 127. The capped region lies inside the uncapped one and always contains p.

Steps 2 and 3 are carried out even when the window has no region, so ``region_low`` and ``region_high`` are defined in every case. ``region_capped`` is set only for a window that has a region and was capped. Every comparison is between signed integers.

The search does not walk outward from the peak. It reads the window a second time from offset 0 to 255 and keeps the edges as they pass:

- lo = j + 1 for the highest j < p with P[j] ≤ T, or 0 if there is none;
- hi = j - 1 for the lowest j > p with P[j] ≤ T, or 255 if there is none.

These are the edges of step 2, and both reads of a window use the same address sequence, with no dependence on the data.

Timing
^^^^^^

With ``start`` sampled at edge S, the search presents 1,024 read requests in cycles S + 1 to S + 1,024: window 0 twice, then window 1 twice, each from offset 0 to 255. Read data arrive three cycles after their requests, in cycles S + 4 to S + 1,027. The cap of a window is computed in the two cycles after its last read data arrives, so the region of window 0 is stored at edge S + 517 and that of window 1 at edge S + 1,029, at which ``busy`` falls. The search thus ends 1,029 cycles after its start, within the 2,000 cycles of the cycle budget, and its results are final by cycle 24,102 after the last beat of interval 3 with the FFT's schedule.

The first read of window 1 overlaps the cap of window 0. This is safe because the cap uses p only in the cycle after the last read data of window 0, before the first data of window 1 can change it, and window 1 changes lo and hi only in its second read.
