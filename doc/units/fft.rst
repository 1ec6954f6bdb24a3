FFT and accumulation
~~~~~~~~~~~~~~~~~~~~

``bragg_fft`` transforms the three spectrum buffers in place, in lockstep, with one radix-2 butterfly datapath, and then accumulates the auto- and cross-spectra of the 512 held bins into the holding buffers. One address serves the three spectrum buffers, and the three antennas take turns in one datapath of three signed 16 by 17-bit multipliers, whose inputs and outputs are registered. The accumulation uses the same multipliers.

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
     - Pulse from control in cycle 1 after an interval's last beat; ``first_interval`` high for interval 0
   * - ``cfg_fft_scale``, ``cfg_hold_shift``, ``cfg_window0_start``, ``cfg_window1_start``
     - in
     - 10, 5, 10, 10
     - Cell copies of the registers, stable while ``busy`` is high
   * - ``busy``, ``done``
     - out
     - 1, 1
     - Busy from the edge that samples ``start`` until the end of the ``done`` cycle; ``done`` pulses for one cycle at the end of accumulation
   * - ``fft_saturated``, ``hold_saturated``
     - out
     - 1, 1
     - Sticky flags for the trailer, cleared by a ``start`` with ``first_interval``
   * - ``spec_req_en``, ``spec_req_write``, ``spec_req_addr``, ``spec_req_wdata0..2``
     - out
     - 1, 1, 10, 32 each
     - One request for SPEC0, SPEC1 and SPEC2
   * - ``spec_rdata0..2``
     - in
     - 32 each
     - Read data of SPEC0..2
   * - ``cos_req_en``, ``cos_req_addr``, ``cos_rdata``
     - out, out, in
     - 1, 8, 32
     - Twiddle reads
   * - ``hold_req_en``, ``hold_req_write``, ``hold_req_addr``, ``hold_req_wdata0..2``
     - out
     - 1, 1, 9, 64 each
     - One request for HOLD0, HOLD1 and HOLD2
   * - ``hold_rdata0..2``
     - in
     - 64 each
     - Read data of HOLD0..2

Every request output is zero in a cycle without a request of its memory, as the specification requires for the OR in the top.

Transform
^^^^^^^^^

The transform is a radix-2 decimation-in-time FFT of 1,024 points. The ingest writes windowed sample n at address bitrev10(n), so after the ten stages bin k is at address k. Stage s (0 to 9) has the span h = 2^s and runs its butterflies i = 0 to 511 in order. Butterfly i of stage s combines the top address a with the bottom address b under the twiddle index m:

=========  ============================================
Quantity   Value
=========  ============================================
a          ((i >> s) << (s + 1)) + (i mod h)
b          a + h
m          (i mod h) << (9 - s), so 0 ≤ m < 512
=========  ============================================

The twiddle is W = cos(2πm/1024) - j sin(2πm/1024). It is taken from the COS word at address m mod 256, {C, S}, which gives W = C - jS for m below 256 and W = -S - jC from 256 on. With A = (Ar, Ai) at a and B = (Br, Bi) at b, the product t = W·B is

==========  ==========================================  ==========================================
Part        m < 256                                     m ≥ 256
==========  ==========================================  ==========================================
tr          (C·Br + S·Bi + 16,384) >>> 15               (C·Bi - S·Br + 16,384) >>> 15
ti          (C·Bi - S·Br + 16,384) >>> 15               (-C·Br - S·Bi + 16,384) >>> 15
==========  ==========================================  ==========================================

The products and their sum are exact, and tr and ti need at most 18 bits. The butterfly forms the four sums x = Ar + tr and Ai + ti (new A), Ar - tr and Ai - ti (new B), each exact in 18 bits. If bit s of FFT_SCALE is set, stage s halves each sum, rounding to the nearest with ties to even:

x' = (x + x[1]) >>> 1

where x[1] is bit 1 of x in two's complement. If the bit is clear, x' = x. The value written back is sat(16, x'), and any x' outside the 16-bit range sets the FFT saturation flag. The ties go to even so that the halving adds no bias, which would otherwise build up as an offset in bin 0 over the ten stages.

Accumulation
^^^^^^^^^^^^

Holding address a = 256 w + j, with w = a[8] and j = a[7:0], takes bin k = (WINDOWw_START + j) mod 1,024. With X1, X2 and X3 the words of SPEC0, SPEC1 and SPEC2 at address k, the bin gives nine exact values of at most 33 bits:

==========  ===============================  =======  ========
Value       Formula                          Word     Field
==========  ===============================  =======  ========
P11         X1r·X1r + X1i·X1i                HOLD0    [20:0]
P22         X2r·X2r + X2i·X2i                HOLD0    [41:21]
P33         X3r·X3r + X3i·X3i                HOLD0    [62:42]
Re C12      X1r·X2r + X1i·X2i                HOLD1    [20:0]
Re C13      X1r·X3r + X1i·X3i                HOLD1    [41:21]
Re C23      X2r·X3r + X2i·X3i                HOLD1    [62:42]
Im C12      X1i·X2r - X1r·X2i                HOLD2    [20:0]
Im C13      X1i·X3r - X1r·X3i                HOLD2    [41:21]
Im C23      X2i·X3r - X2r·X3i                HOLD2    [62:42]
==========  ===============================  =======  ========

With sh = HOLD_SHIFT, each value v gives its field f as follows:

- in an interval started with ``first_interval`` high, f = sat(21, v >>> sh), and the holding buffers are not read;
- in the other intervals, f = sat(21, f_old + (v >>> sh)), where f_old is the signed field read from the holding buffer.

Bit 63 of every holding word is written as 0. Any field that saturates sets the holding saturation flag.

Both flags are sticky over the range cell. A ``start`` with ``first_interval`` high clears them, and only results that are written to a buffer can set them.

Datapath
^^^^^^^^

A complex product takes three real products. For x = a + jb and y = c + jd, the products k1 = c(a + b), k2 = b(c - d) and k3 = a(c + d) give k1 - k2 = ac + bd and k1 - k3 = bc - ad, the real and imaginary parts of x·conj(y). The butterfly takes x = B and y = C + jS, which gives t for m below 256. From 256 on it takes y = S - jC, for which x·conj(y) = -t, and folds the signs into the sums and into the choice of C + S or C - S, so that no operand is negated. A cross term takes x and y from two antennas, and the powers are summed from squares. Every product and sum is exact, so the results are those of the formulas above, bit for bit.

Schedule
^^^^^^^^

Cycles are counted from the edge that accepts an interval's last beat, as in the specification's schedule, with ``start`` high in cycle 1. A request presented in cycle t has its read data in cycle t + 3.

=================  ==================  =======================================================
Step               Cycles              Content
=================  ==================  =======================================================
Wait               2 to 15             No request, so that the ingest's last SPEC writes and COS reads, which must be made by cycle 15, cannot meet the FFT's
Transform          16 to 20,503        5,122 slots of 4 cycles, slot j from cycle 16 + 4 j
Accumulation       20,504 to 23,071    514 slots of 5 cycles, slot n from cycle 20,504 + 5 n
``done``           23,072              ``busy`` is low from cycle 23,073
=================  ==================  =======================================================

``done`` therefore comes 328 cycles before the specification's limit of 23,400. The transform takes 20,488 cycles against the 20,480 of its butterflies, and the accumulation 2,568 against 2,560.

Slot j of the transform (j = 512 s + i, j < 5,120) reads butterfly i of stage s and writes the results of slot j - 2. With T the first cycle of slot j and antennas taken in the order SPEC0, SPEC1, SPEC2, its butterfly proceeds as follows:

=======  ========================  ===============================================================
Cycle    Memory request            Datapath
=======  ========================  ===============================================================
T        SPEC read b, COS read
T + 1    SPEC read a
T + 2    SPEC write A of j - 2
T + 3    SPEC write B of j - 2     B of SPEC0 and the twiddle enter the multipliers; B of SPEC1 and SPEC2 are held
T + 4                              B of SPEC1 enters the multipliers
T + 5                              B of SPEC2 enters; t of SPEC0 is formed
T + 6                              A ± t of SPEC0, with A straight from the read data; A of SPEC1 and SPEC2 is held
T + 7                              A ± t of SPEC1; halving and saturation of SPEC0
T + 8                              A ± t of SPEC2; halving and saturation of SPEC1
T + 9                              Halving and saturation of SPEC2
T + 10   SPEC write A              (slot j + 2)
T + 11   SPEC write B              (slot j + 2)
=======  ========================  ===============================================================

The reads of a slot start before the two slots ahead of it have written their results. Within a stage no two butterflies share an address. At a stage boundary the first two butterflies of stage s + 1 read addresses 0, 1, 2h and 2h + 1, none above 513, while the last two butterflies of stage s write addresses of 766 and above, so the stages follow each other with no gap. Slots 5,120 and 5,121 only write.

Slot n of the accumulation handles holding address n (n < 512) and writes the fields of slot n - 2. With U the first cycle of slot n, the products enter the multipliers in the cycles shown. Their values v >>> sh are formed two cycles later, and their fields three cycles later:

=======  =============================  ====================  ====================
Cycle    Memory request                 Products              Values
=======  =============================  ====================  ====================
U        SPEC read k
U + 2    HOLD write of slot n - 2
U + 4    HOLD read n (not interval 0)   X1r², X1i², X2r²      P11
U + 5                                   X2i², X3r², X3i²      P22, P33
U + 6                                   X1 with X2            Re C12, Im C12
U + 7                                   X1 with X3            Re C13, Im C13
U + 8                                   X2 with X3            Re C23, Im C23
U + 12   HOLD write n (slot n + 2)
=======  =============================  ====================  ====================

X1 is used straight from the SPEC0 read data, which is valid in cycles U + 3 to U + 7, so every product with X1 enters by U + 7. X2 and X3 are held from U + 4 to U + 8, and X2r² is held for one cycle until P22 is summed. The old fields are used straight from the HOLD read data in cycles U + 7 to U + 11. Slots 512 and 513 only write.
