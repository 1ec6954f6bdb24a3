Solver
~~~~~~

Each ``bragg_solver`` takes one bin a slot. It eigen-decomposes the bin's 3x3 Hermitian covariance by Jacobi rotations whose angles are computed by a CORDIC at one micro-rotation a cycle, chooses one or two sources from the eigenvalues, forms the noise projector, and scans the 360 bearings of the pattern table.

.. list-table:: Ports of bragg_solver
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Gated solver clock, internal reset
   * - ``slot_start``, ``bin_valid``
     - in
     - 1, 1
     - Pulse at slot cycle 0; ``bin_valid`` says whether this solver has a bin in the slot
   * - ``hold_load``, ``hold_word0``, ``hold_word1``, ``hold_word2``
     - in
     - 1, 64 each
     - Pulse with the bin's HOLD0, HOLD1 and HOLD2 words
   * - ``pat_valid``, ``pat_word0``, ``pat_word1``
     - in
     - 1, 64 each
     - Pulse for each bearing b = 0 to 359 in order, every 4 cycles from slot cycle 2,051, with the PAT0 and PAT1 words
   * - ``cfg_source_ratio``
     - in
     - 8
     - Cell copy of SOURCE_RATIO
   * - ``busy``
     - out
     - 1
     - High while the solver has work in the slot (solver clock enable)
   * - ``result_valid``, ``result_sources``, ``result_bearing1``, ``result_bearing2``
     - out
     - 1, 2, 9, 9
     - Result, valid from slot cycle 3,990 until the next ``slot_start``

The covariance is R11 = P11, R22 = P22, R33 = P33, R12 = Re C12 + j Im C12, R13 and R23 alike, and Rji = conj(Rij). The bearing scan evaluates, for every bearing b,

Q(b) = M33 + \|a1\|² M11 + \|a2\|² M22 + 2 Re(a1* a2) Re M12 - 2 Im(a1* a2) Im M12 + 2 Re a1 Re M13 + 2 Im a1 Im M13 + 2 Re a2 Re M23 + 2 Im a2 Im M23,

which is a^H M a for a = (a1, a2, 1) and the noise projector M, with the eight pattern fields of PAT0 and PAT1. With one source the bearing is the smallest Q. With two sources the bearings are the two deepest circular local minima of Q that lie more than 10 degrees apart. Two sources are chosen when 16 λ2 > SOURCE_RATIO · max(λ3, λ1 >>> 12) for the sorted eigenvalues λ1 ≥ λ2 ≥ λ3, so the second source must exceed the noise and also SOURCE_RATIO/65,536 of the first (about -30 dB at the reset value of 4.0).

The rest of this section gives the arithmetic as integer steps, which the reference model (``model/bragg/solver.py``) follows bit for bit. In it, rnd(x) = (x + 2^15) >>> 16 and fac(x) = (x + 128) >>> 8. Every product and sum is exact before these two roundings.

Number formats
^^^^^^^^^^^^^^

================================  ======  =====================================================
Quantity                          Bits    Format
================================  ======  =====================================================
Covariance element (R unit)       24      signed integer, 2^(s+1) per holding-field LSB
Eigenvector element               18      signed, 16 fraction bits (1.0 is 65,536)
Rotation factor cφ, sφ, c, s      18      signed, 16 fraction bits
CORDIC x, y                       28      signed, 8 per R unit in vectoring, 2^24 per 1.0 in rotation
CORDIC angle z                    20      signed radians, 18 fraction bits
Scan coefficient c1 to c8         24      signed, 16 fraction bits
Scan value Q                      24      signed, 17 fraction bits
================================  ======  =====================================================

Loading and normalization
^^^^^^^^^^^^^^^^^^^^^^^^^

At ``hold_load`` the solver takes the nine signed 21-bit fields f of the three holding words. The shift s is the largest value from 0 to 20 for which every f·2^s still lies in -2^20 to 2^20 - 1, so that the field of largest magnitude has its top bit at bit 19. All nine fields take the same shift, and an all-zero bin takes s = 20. Each element of R is then f·2^(s+1) in R units, and V starts as the identity (65,536 on the diagonal, 0 elsewhere). Only the element above the diagonal is held for each pair, Rpq with p < q.

The shift changes neither the bearings nor the source count, because both depend only on the ratios of the elements.

CORDIC
^^^^^^

The CORDIC runs 16 micro-rotations i = 0 to 15 on (x, y, z), one a cycle. A micro-rotation turns counterclockwise when y < 0 in vectoring mode or z ≥ 0 in rotation mode:

- counterclockwise: x ← x - (y >>> i), y ← y + (x >>> i), z ← z - A_i
- clockwise: x ← x + (y >>> i), y ← y - (x >>> i), z ← z + A_i

where both new values are formed from the old x and y. A_i = round(2^18 atan(2^-i)):

====  =======  ====  ======  ====  =====  ====  =====
i     A_i      i     A_i     i     A_i    i     A_i
====  =======  ====  ======  ====  =====  ====  =====
0     205,887  4     16,363  8     1,024  12    64
1     121,542  5     8,189   9     512    13    32
2     64,220   6     4,096   10    256    14    16
3     32,599   7     2,048   11    128    15    8
====  =======  ====  ======  ====  =====  ====  =====

Vectoring from z = 0 leaves the angle of the start vector in z. Rotation from the start vector (XC, 0), with XC = 10,188,014 = round(2^24 / K) and K = 1.6467602578654548 the gain of 16 micro-rotations, leaves 2^24 (cos z, sin z) in (x, y), so the gain is taken out by the start value and costs no multiplier.

Jacobi rotation
^^^^^^^^^^^^^^^

The decomposition runs five sweeps over the pairs (1,2), (1,3), (2,3), 15 rotations in all. For the pair (p, q), k is the third index, w = Rpq, and a = Rpp and b = Rqq are the values at the start of the rotation. A rotation is the phase step D, the identity with e^(-jφ) in position q, which makes Rpq real, followed by the real Givens rotation G with tan 2θ = 2 \|Rpq\| / (Rpp - Rqq), so R becomes G^T D^H R D G and V becomes V D G.

1. Phase. Start from (x, y) = (8 Re w, 8 Im w), negated together when Re w < 0, so that the angle lies within ±π/2. Vectoring gives z1. Rotation from (XC, 0), or from (-XC, 0) when the start was negated, and z = z1 gives (x, y). Then cφ = fac(x) and sφ = fac(y).
2. Phase applied. r = rnd(Re w·cφ + Im w·sφ) and ι = rnd(Im w·cφ - Re w·sφ). With t1 = rnd(b·cφ) and t2 = rnd(b·sφ), b' = rnd(t1·cφ + t2·sφ). The stored element e of the pair (k, q) becomes (rnd(Re e·cφ + Im e·sφ), rnd(Im e·cφ - Re e·sφ)) when k < q, and (rnd(Re e·cφ - Im e·sφ), rnd(Im e·cφ + Re e·sφ)) when k > q. Every element v of column q of V becomes (rnd(Re v·cφ + Im v·sφ), rnd(Im v·cφ - Re v·sφ)).
3. Angle. Start from x0 = (2^16 a - 2^16 b) >>> 14, which is 4 (a - b), and y0 = 8 r, negated together when x0 < 0. Vectoring gives z3, which is 2θ. Rotation from (XC, 0) and z = z3 >>> 1 gives (x, y). Then c = fac(x) and s = fac(y).
4. Pair rows. Ypp = rnd(c·a + s·r), Ypq = rnd(c·r + s·b'), Yqp = rnd(-s·a + c·r), Yqq = rnd(-s·r + c·b').
5. Third row. With f the stored element of the pair (k, p) and g that of (k, q) after step 2, and σ = -1 for the pair (1,3) and +1 for the others, f becomes (rnd(c·Re f + s·Re g), rnd(c·Im f + σ s·Im g)) and g becomes (rnd(-s·Re f + c·Re g), rnd(-σ s·Im f + c·Im g)).
6. Pair columns. Rpp = rnd(c·Ypp + s·Ypq), Rqq = rnd(-s·Yqp + c·Yqq) and Rpq = (rnd(-s·Ypp + c·Ypq), ι).
7. Eigenvectors. In every row of V, with vp the element in column p and vq that in column q after step 2, vp becomes rnd(c·vp + s·vq) and vq becomes rnd(-s·vp + c·vq), for the real and the imaginary part alike.

Every element that a rotation changes is formed with the same rounded factors, and the residues of Rpq (ι and the real part of step 6) are kept rather than set to zero. A rotation is therefore a congruence by a scaled unitary matrix up to the roundings of single products, so a small eigenvalue keeps its own relative accuracy. In the model's accuracy check every eigenvalue lies within 4 holding-field LSB (after the shift) plus 2·10^-4 of its value of a floating-point decomposition. A Jacobi method that sets Rpq to zero, or that forms the diagonal from the CORDIC magnitude, gives the small eigenvalues an error of about 10^-5 of the largest instead, which is as large as the noise eigenvalues of a strong line.

Source count and projector
^^^^^^^^^^^^^^^^^^^^^^^^^^

After the 15 rotations the eigenvalues are d1 = R11, d2 = R22 and d3 = R33 in R units. They are ranked in descending order of value, with the lower index first among equal values, so that the ranking is strict. With i1, i2 and i3 the indices of λ1, λ2 and λ3, the bin has two sources when 16·d(i2) > SOURCE_RATIO·max(d(i3), d(i1) >>> 12), both sides exact signed integers and SOURCE_RATIO unsigned. A bin whose λ2 and λ3 are both zero therefore has one source. The term d(i1) >>> 12 matters when the receiver noise rounds to zero in the holding fields. λ3 is then zero or slightly negative, and without the term nearly every bin would report two sources.

The projector is formed from one eigenvector u, column i3 of V for two sources and column i1 for one source. With two sources M = u u^H. With one source M = I - u u^H, which is the sum of the two noise eigenvectors' v v^H because V is unitary. With σ = +1 and δ = 0 for two sources, σ = -1 and δ = 2^32 for one source, and u1, u2, u3 the rows of u, the eight coefficients are

===========  ===================================================  ==========
Coefficient  Value                                                Equals
===========  ===================================================  ==========
c1           (2^15 + δ + σ (Re u1·Re u1 + Im u1·Im u1)) >>> 16    M11
c2           (2^15 + δ + σ (Re u2·Re u2 + Im u2·Im u2)) >>> 16    M22
c3           (2^15 + σ (Re u1·Re u2 + Im u1·Im u2)) >>> 16        Re M12
c4           (2^15 + σ (Re u1·Im u2 - Im u1·Re u2)) >>> 16        -Im M12
c5           (2^15 + σ (Re u1·Re u3 + Im u1·Im u3)) >>> 16        Re M13
c6           (2^15 + σ (Im u1·Re u3 - Re u1·Im u3)) >>> 16        Im M13
c7           (2^15 + σ (Re u2·Re u3 + Im u2·Im u3)) >>> 16        Re M23
c8           (2^15 + σ (Im u2·Re u3 - Re u2·Im u3)) >>> 16        Im M23
===========  ===================================================  ==========

each with 16 fraction bits. M33 is not formed, because it adds the same value to every Q(b) and changes no comparison.

Bearing scan
^^^^^^^^^^^^

With p1 to p8 the signed fields of PAT0 and PAT1 in the order \|a1\|², \|a2\|², Re(a1* a2), Im(a1* a2), Re a1, Im a1, Re a2, Im a2 (each word's upper field first), the scan value of bearing b is

Q(b) = (c1·p1 + c2·p2 + 2 (c3·p3 + c4·p4 + c5·p5 + c6·p6 + c7·p7 + c8·p8)) >>> 13,

which is 2^17 (Q(b) - M33) rounded down. The bearings follow from the 360 values:

- One source. bearing1 is the lowest b with the smallest Q(b), and bearing2 is 0.
- Two sources. Bearing b is a local minimum when Q(b) < Q(b - 1) and Q(b) ≤ Q(b + 1), with the indices taken modulo 360. bearing1 and bearing2 are the two minima that the suppression below keeps, bearing1 the first in rank. If it keeps fewer than two, the result is one source with bearing1 and bearing2 as above.

Suppression removes the ripple minima that the fixed-point scan leaves beside a true one. It works with the suppression distance S = 10 degrees and keeps at most two minima. Minimum a ranks before minimum c when Q(a) < Q(c), or when Q(a) = Q(c) and a < c. The distance of two bearings is min(\|a - c\|, 360 - \|a - c\|), so bearings 355 and 3 are 8 degrees apart. The local minima are taken one at a time in the order b = 1, 2, ..., 359, 0, because the test of bearing 359 needs Q(0) and that of bearing 0 needs Q(359). Each local minimum m is handled in two steps:

1. If a kept minimum within S of m (distance ≤ S) ranks before m, m is dropped.
2. Otherwise every kept minimum within S of m is removed, and m is inserted by rank. If three minima are then kept, the last is dropped.

Kept minima are always more than S apart, so m can lie within S of both only near the wrap (for example m = 0 with minima kept at 352 and 9), and then both are removed and m is kept alone. A minimum that is dropped or removed is never taken back. Because bearing 0 is taken last, it ranks before a kept minimum of equal Q, whereas every other m ranks after one. Bearings 359 and 0 pass the same circular local-minimum test as the others before they reach suppression, so a flat minimum at 359 and 0 counts once, as 359.

``result_sources`` is 1 or 2.

Ranges
^^^^^^

No width in the solver can overflow, for any holding words and any pattern table. After the shift every field lies in ±2^20, so the Frobenius norm of R is at most √15·2^21 R units. A rotation keeps that norm up to the magnitude of its factors, which differs from 1 by less than 3·10^-5 a factor, so every element of R and every intermediate Y stays below 7.8·2^20 < 2^23. A CORDIC start vector has a magnitude of at most 8 times the norm over √2, and with the gain K the values stay below 4.6·2^24 < 2^27. The angle z stays within the sum of the A_i, below 2^19. The eigenvector elements and rotation factors stay below 1.001·2^16, the coefficients below 1.002·2^16, and a sum of products below 2^41. With \|p\| ≤ 2^15, \|Q(b)\| < 15·2^18 < 2^22, so 2^23 - 1 can mark an empty minimum.

Datapath and timing
^^^^^^^^^^^^^^^^^^^

The solver has one CORDIC and two 24x18 multipliers. An operation takes two products, with the signs applied to their 18-bit factors, and adds them to a base (0, 2^15, 2^32 + 2^15 or the previous sum), so that every formula above is one operation or, in the scan, four. Its operands are registered in the cycle it is issued, the products one cycle later and the sum one cycle after that, and the result is written at the end of the third cycle after the issue. A rotation is a fixed program of 98 cycles: the four CORDIC runs take 17 cycles each (a load and 16 micro-rotations), the phase products run beside the angle vectoring, and the row, column and eigenvector products follow the last run.

With L = 3 + i the slot cycle of ``hold_load`` for solver i, the solver proceeds as follows:

==============================  ==========================  ==============================================
Step                            Slot cycles                 Content
==============================  ==========================  ==============================================
Start                           0                           ``slot_start`` clears the result, and ``busy`` is high from cycle 1 if ``bin_valid``
Load                            L                           The holding words are taken in this cycle only
Normalization                   L + 1 to L + 20             One shift a cycle while the shifted fields still fit
Sweeps                          L + 21 to L + 1,490         15 rotations of 98 cycles
Source count and projector      L + 1,491 to L + 1,527      Coefficients in place from L + 1,528, at most 1,533
Scan                            2,051 + 4b to 2,057 + 4b    Q(b) is formed 6 cycles after ``pat_valid``
Wrap-around and result          3,494 to 3,496              ``result_valid``, the result and ``busy`` low from 3,497
==============================  ==========================  ==============================================

The pattern words are used in the cycle of ``pat_valid`` and the three cycles after it, so they must stay unchanged until the next ``pat_valid``, as the PAT read data does. ``cfg_source_ratio`` is read at L + 1,498 and L + 1,501. In a slot without a bin the solver stays idle after clearing its result, and it needs its clock only in the ``slot_start`` cycle. The projector is ready 515 cycles before the specification's limit of 2,048, and the result 493 cycles before its limit of 3,990.

The source count takes three operations. The first forms 16·d(i1), whose bits [39:16] are d(i1) >>> 12. The other two test 16·d(i2) > SOURCE_RATIO·d(i3) and 16·d(i2) > SOURCE_RATIO·(d(i1) >>> 12), and the bin has two sources when both hold, which equals the rule because SOURCE_RATIO is never negative.

The scan tests bearing b - 1 for a local minimum in the cycle in which Q(b) is formed, and applies suppression to it in the next cycle. Bearing 359 is tested at 3,494 and bearing 0 at 3,495, and the last suppression step is made at 3,496. Two local minima are at least two cycles apart, so one minimum at most is waiting for suppression.

The unit testbench (``make unit-solver``) runs 325 bins drawn from the model, among them zero, extreme and single-field bins, equal eigenvalues, random full-scale fields, bins on either side of the source count's λ1 >>> 12 floor with λ3 zero and negative, and pattern tables shaped to exercise each tie and suppression rule (ripple minima 2 degrees apart, minima exactly 10 and 11 degrees apart, and minima across the wrap from 359 to 0). It compares the eigenvalues, the coefficients and the result bit for bit, and resets the solver in the decomposition and in the scan.

Revision of the two-source scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Everything above describes release 1.2's solver, which no level builds now. Every level has the revised two-source scan below, which leaves the decomposition, the source count, the one-source scan, the suppression distance and the slot schedule as they are. The revised modules are ``rtl/revision_b/bragg_solver.sv`` and ``rtl/revision_b/bragg_solver_scan.sv``; ``bragg``, ``bragg_eco`` and revision B build them, and revisions C to G build them with their own clock gates. It was first made as the functional ECO ``bragg_scan``, which is no longer built. The runs record "Bearing scan revision" gives the analysis behind it, and the ECO stopped at its size gate.

Release 1.2's two-source scan formed Q(b) from the eight pattern fields. The four fields of PAT0 are products of the loop patterns, each rounded on its own to 2^-14, so their sum is not the squared magnitude of a rounded steering vector. The rounding adds up to about ±10 units of 2^-17 to each Q(b), a different amount at each bearing. Where the noise-subspace curve falls by less than that per degree, the ripple makes local minima that a double-precision MUSIC does not have, 13 to 25 degrees from the true one. The revision forms the two-source value from PAT1 alone, so that Q(b) is the squared magnitude of one rounded complex number.

Scan value
""""""""""

With two sources, u = (u1, u2, u3) the column i3 of V, (r_i, m_i) the parts of u_i, and (Re a1, Im a1, Re a2, Im a2) the four fields of PAT1 at bearing b:

- re = r1·Re a1 + m1·Im a1 + r2·Re a2 + m2·Im a2 + 2^14·r3
- im = r1·Im a1 - m1·Re a1 + r2·Im a2 - m2·Re a2 - 2^14·m3
- x = (re + 2^14) >>> 15 and y = (im + 2^14) >>> 15, the real and imaginary parts of u^H a with 15 fraction bits
- Q(b) = ((x·x) >>> 12) + ((y·y) >>> 12)

so Q(b) is \|u^H a\|² with 18 fraction bits, M33 included. PAT0 is still read but not used with two sources. No value is clipped. Every PAT1 field lies in [-2, 2), so \|a\|² ≤ 17, and the eigenvector's norm stays below 1.001 (Ranges), so \|x\| and \|y\| stay below 4.13·2^15 < 2^18 and Q(b) below 17.1·2^18 < 2^23 - 1, which still marks an empty minimum.

Local minima
""""""""""""

The finer value leaves runs of equal values at the bottom of nulls and on slowly falling stretches of the curve, where the released test found a minimum at each step. A run of equal values Q(j) = ... = Q(k) is now one local minimum when the nearest different value before it and the nearest different value after it are both larger, taken circularly. A run that is only falling or only rising is none. The minimum stands at the middle of its run, bearing j + ((k - j) mod 360 >>> 1) taken modulo 360, which is the earlier of the two middle bearings of an even run. It is ranked, and its distance to other minima is measured, from that bearing. A run of one bearing is the released local minimum. The scan finds the minima in this order:

1. A run ending at bearing k from 1 to 358, in the cycle in which Q(k + 1) is formed, when the values fell into the run and Q(k + 1) is larger. The run that holds bearing 0 is not judged here.
2. A run ending at bearing 359, once Q(0) is known, by the same rule.
3. The run that holds bearing 0, which may start before 359, when the values fell into it and the first different value after it is larger.

Suppression keeps its steps. Minimum a ranks before minimum c when Q(a) < Q(c), or when Q(a) = Q(c) and a < c, with a and c the bearings that the minima stand at. A flat minimum at 359 and 0 now counts once, at 359, and a run of 356 to 3 at 359 as well. With two sources, when suppression keeps exactly one minimum, the result is one source at that minimum. When it keeps none (a curve with no different values), the result is one source at the lowest bearing with the smallest Q(b), as before. With one source, the result is still the lowest bearing with the smallest Q(b). On a curve with no two equal neighbours, the revised rules give the released minima and results.

Datapath and timing
"""""""""""""""""""

The two parts of u^H a take the four cycles of a bearing in the two multipliers: the real part in the first two, with PAT1 taken as given, and the imaginary part in the last two, with the fields crossed and the second one negated. One adder after the accumulator adds 2^15·r3 (for re) or -2^15·m3 (for im), in the accumulator's units of 2^-31, and the rounding constant, and one squarer per solver squares each part in the cycle in which its sum is ready. The real part's square is held, and the imaginary part's square is added to it and registered as Q(b). Trial synthesis meets the clock with 0.15 ns to spare on this path, by synthesis's layout estimate. Q(b) is therefore formed 7 cycles after ``pat_valid`` instead of 6. With two sources, bearing 359 is tested at slot cycle 3,495, the run that holds bearing 0 at 3,496, and the last suppression step is made at 3,497, so ``result_valid``, the result and the fall of ``busy`` come at 3,498, 492 cycles before the specification's limit of 3,990. A one-source bin keeps the released cycles. Records are requested at slot cycle 3,998 + i as before, so every record time, the range cell and the trailer latency of 560,000 are unchanged, and no port, register address or memory changes. For ``bragg_scan`` the solver slot of Sizes and margins becomes 3,498 of 4,096.

==================================  ======  =====================================================
Quantity                            Bits    Format
==================================  ======  =====================================================
Parts x, y of u^H a                 19      signed, 15 fraction bits
Two-source scan value Q             24      unsigned below 2^23, 18 fraction bits
==================================  ======  =====================================================
