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
   * - ``result_valid``, ``result_sources``, ``result_bearing1``, ``result_bearing2``
     - out
     - 1, 2, 9, 9
     - Result, valid from slot cycle 3,990 until the next ``slot_start``

The covariance is R11 = P11, R22 = P22, R33 = P33, R12 = Re C12 + j Im C12, R13 and R23 alike, and Rji = conj(Rij). The bearing scan evaluates, for every bearing b,

Q(b) = M33 + |a1|² M11 + |a2|² M22 + 2 Re(a1* a2) Re M12 - 2 Im(a1* a2) Im M12 + 2 Re a1 Re M13 + 2 Im a1 Im M13 + 2 Re a2 Re M23 + 2 Im a2 Im M23,

which is a^H M a for a = (a1, a2, 1) and the noise projector M, with the eight pattern fields of PAT0 and PAT1. With one source the bearing is the smallest Q. With two sources the bearings are the two deepest circular local minima of Q. Two sources are chosen when 16 λ2 > SOURCE_RATIO λ3 for the sorted eigenvalues λ1 ≥ λ2 ≥ λ3.
