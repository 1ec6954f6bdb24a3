"""MUSIC solver of the reference model."""

from bragg.common import hold_fields, wrap

SWEEPS = 5
PAIRS = ((0, 1), (0, 2), (1, 2))
BEARINGS = 360
SUPPRESSION = 10
FLOOR_SHIFT = 12

# CORDIC constants for 16 iterations
ITERATIONS = 16
ATAN = (205887, 121542, 64220, 32599, 16363, 8189, 4096, 2048,
        1024, 512, 256, 128, 64, 32, 16, 8)
UNIT_START = 10188014
ONE = 1 << 16
HALF = 1 << 15
EMPTY = (1 << 23) - 1

# Parts of u^H a in revision B's two-source scan, with 15 fraction bits
PART_SHIFT = 15
PART_HALF = 1 << 14
SQUARE_SHIFT = 12

REVISIONS = ("a", "b")


def _round(*products):
    """Sum of products rounded to the nearest, in 2^-16 of their units."""
    return (HALF + sum(a * b for a, b in products)) >> 16


def _factor(value):
    return (value + 128) >> 8


def cordic(x, y, z, vectoring):
    """Sixteen micro-rotations; vectoring drives y to zero, rotation drives z."""
    for i in range(ITERATIONS):
        counterclockwise = y < 0 if vectoring else z >= 0
        if counterclockwise:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y, z


def normalize(fields):
    """Largest left shift, at most 20, that keeps all nine fields in 21 bits."""
    shift = 0
    while shift < 20 and all(-(1 << 20) <= f << (shift + 1) < (1 << 20) for f in fields):
        shift += 1
    return shift


def load(hold0, hold1, hold2):
    """Normalized covariance and identity eigenvectors of one bin.

    Returns (shift, diagonal, upper, vectors): diagonal[i] is R(i+1)(i+1),
    upper maps a pair (p, q), p < q, to [Re Rpq, Im Rpq], and vectors[i][j]
    is [Re, Im] of V(i+1)(j+1), all as mutable lists.
    """
    p11, p22, p33 = hold_fields(hold0)
    re12, re13, re23 = hold_fields(hold1)
    im12, im13, im23 = hold_fields(hold2)
    fields = [p11, p22, p33, re12, re13, re23, im12, im13, im23]
    shift = normalize(fields)
    n = [f << (shift + 1) for f in fields]
    diagonal = n[0:3]
    upper = {(0, 1): [n[3], n[6]], (0, 2): [n[4], n[7]], (1, 2): [n[5], n[8]]}
    vectors = [[[ONE if i == j else 0, 0] for j in range(3)] for i in range(3)]
    return shift, diagonal, upper, vectors


def rotate(diagonal, upper, vectors, p, q):
    """One Jacobi rotation of the pair (p, q), in place."""
    k = 3 - p - q
    w = upper[(p, q)]
    a = diagonal[p]
    b = diagonal[q]

    # Phase of Rpq
    x, y = 8 * w[0], 8 * w[1]
    flipped = w[0] < 0
    if flipped:
        x, y = -x, -y
    _, _, phase = cordic(x, y, 0, True)
    x, y, _ = cordic(-UNIT_START if flipped else UNIT_START, 0, phase, False)
    cp, sp = _factor(x), _factor(y)

    # Phase applied to the pair, to Rkq and to column q of V
    r = _round((w[0], cp), (w[1], sp))
    residue = _round((w[1], cp), (w[0], -sp))
    x0 = (ONE * a - ONE * b) >> 14
    t1 = _round((b, cp))
    t2 = _round((b, sp))
    kq = (min(k, q), max(k, q))
    e = upper[kq]
    if k < q:
        e[:] = [_round((e[0], cp), (e[1], sp)), _round((e[1], cp), (e[0], -sp))]
    else:
        e[:] = [_round((e[0], cp), (e[1], -sp)), _round((e[1], cp), (e[0], sp))]
    for i in range(3):
        v = vectors[i][q]
        v[:] = [_round((v[0], cp), (v[1], sp)), _round((v[1], cp), (v[0], -sp))]
    b = _round((t1, cp), (t2, sp))

    # Rotation angle, tan 2 theta = 2 r / (a - b)
    y0 = 8 * r
    if x0 < 0:
        x0, y0 = -x0, -y0
    _, _, double = cordic(x0, y0, 0, True)
    x, y, _ = cordic(UNIT_START, 0, double >> 1, False)
    c, s = _factor(x), _factor(y)

    # Pair rows
    ypp = _round((a, c), (r, s))
    ypq = _round((r, c), (b, s))
    yqp = _round((a, -s), (r, c))
    yqq = _round((r, -s), (b, c))

    # Third row, as stored above the diagonal
    kp = (min(k, p), max(k, p))
    f, g = upper[kp], upper[kq]
    sign = -1 if (k > p) != (k > q) else 1
    f[:], g[:] = ([_round((f[0], c), (g[0], s)), _round((f[1], c), (g[1], sign * s))],
                  [_round((f[0], -s), (g[0], c)), _round((f[1], -sign * s), (g[1], c))])

    # Pair columns
    diagonal[p] = _round((ypp, c), (ypq, s))
    w[:] = [_round((ypp, -s), (ypq, c)), residue]
    diagonal[q] = _round((yqp, -s), (yqq, c))

    # Eigenvector columns p and q
    for i in range(3):
        vp, vq = vectors[i][p], vectors[i][q]
        vp[:], vq[:] = ([_round((vp[0], c), (vq[0], s)), _round((vp[1], c), (vq[1], s))],
                        [_round((vp[0], -s), (vq[0], c)), _round((vp[1], -s), (vq[1], c))])


def decompose(hold0, hold1, hold2):
    """Jacobi eigen-decomposition of one bin's covariance.

    hold0, hold1, hold2: the bin's 64-bit holding words. Returns (shift,
    eigenvalues, vectors): eigenvalue i is the diagonal element R(i+1)(i+1)
    after five sweeps, in units of 2^-(shift+1) of the holding fields, and
    vectors[i][j] = [Re, Im] of the eigenvector element V(i+1)(j+1) with 16
    fraction bits.
    """
    shift, diagonal, upper, vectors = load(hold0, hold1, hold2)
    for _ in range(SWEEPS):
        for p, q in PAIRS:
            rotate(diagonal, upper, vectors, p, q)
    return shift, diagonal, vectors


def order(eigenvalues):
    """Indices of the largest, middle and smallest eigenvalue (lower index first on ties)."""
    return sorted(range(3), key=lambda i: (-eigenvalues[i], i))


def two_sources(eigenvalues, source_ratio):
    """Second source when 16 λ2 > SOURCE_RATIO max(λ3, λ1 >>> 12)."""
    first, middle, last = order(eigenvalues)
    floor = max(eigenvalues[last], eigenvalues[first] >> FLOOR_SHIFT)
    return 16 * eigenvalues[middle] > source_ratio * floor


def coefficients(eigenvalues, vectors, source_ratio):
    """Source count and the eight scan coefficients c1..c8 of the noise projector."""
    first, _, last = order(eigenvalues)
    two = two_sources(eigenvalues, source_ratio)
    column = last if two else first
    sign = 1 if two else -1
    identity = 0 if two else 1 << 32
    (r1, i1), (r2, i2), (r3, i3) = (vectors[i][column] for i in range(3))
    terms = [
        (identity, r1 * r1 + i1 * i1),
        (identity, r2 * r2 + i2 * i2),
        (0, r1 * r2 + i1 * i2),
        (0, r1 * i2 - i1 * r2),
        (0, r1 * r3 + i1 * i3),
        (0, i1 * r3 - r1 * i3),
        (0, r2 * r3 + i2 * i3),
        (0, i2 * r3 - r2 * i3),
    ]
    return two, [(HALF + base + sign * value) >> 16 for base, value in terms]


def pattern_fields(pat0_word, pat1_word):
    """p1..p8: |a1|², |a2|², Re(a1* a2), Im(a1* a2), Re a1, Im a1, Re a2, Im a2."""
    fields = []
    for word in (pat0_word, pat1_word):
        fields += [wrap(16, word >> 48), wrap(16, word >> 32), wrap(16, word >> 16), wrap(16, word)]
    return fields


def scan_value(coefficients_list, pat0_word, pat1_word):
    """Q(b) without M33, in units of 2^-17."""
    p = pattern_fields(pat0_word, pat1_word)
    c = coefficients_list
    total = c[0] * p[0] + c[1] * p[1]
    for index in range(2, 8):
        total += 2 * c[index] * p[index]
    return total >> 13


def scan_value_two(vectors, column, pat1_word):
    """Revision B's Q(b) = |u^H a|² of two sources from PAT1 alone, in units of 2^-18.

    u is column `column` of V. Each part of u^H a is rounded to 15 fraction
    bits and squared.
    """
    (r1, m1), (r2, m2), (r3, m3) = (vectors[i][column] for i in range(3))
    _, _, _, _, a1_re, a1_im, a2_re, a2_im = pattern_fields(0, pat1_word)
    real = r1 * a1_re + m1 * a1_im + r2 * a2_re + m2 * a2_im + (r3 << 14)
    imaginary = r1 * a1_im - m1 * a1_re + r2 * a2_im - m2 * a2_re - (m3 << 14)
    parts = [(value + PART_HALF) >> PART_SHIFT for value in (real, imaginary)]
    return sum((part * part) >> SQUARE_SHIFT for part in parts)


def distance(first, second):
    """Circular distance of two bearings."""
    apart = abs(first - second)
    return min(apart, BEARINGS - apart)


def local_minimum(values, b):
    return values[b] < values[b - 1] and values[b] <= values[(b + 1) % BEARINGS]


def middle(start, end):
    """Middle bearing of the run from start to end, taken circularly, the earlier of two."""
    return (start + ((end - start) % BEARINGS >> 1)) % BEARINGS


def minima(values):
    """Revision B's local minima in the order in which the scan finds them.

    A run of equal values whose nearest different values on both sides are
    larger, taken circularly, is one minimum at its middle bearing. The run
    that holds bearing 0 is judged last, after 359.
    """
    found = []
    falling = False
    start = 0
    first_run = True
    first_end = 0
    first_rises = False
    for b in range(1, BEARINGS):
        if falling and values[b] > values[b - 1]:
            found.append(middle(start, b - 1))
        if first_run:
            if values[b] == values[b - 1]:
                first_end = b
            else:
                first_run = False
                first_rises = values[b] > values[b - 1]
        if values[b] < values[b - 1]:
            start = b
        falling = values[b] < values[b - 1] or (falling and values[b] == values[b - 1])
    last = BEARINGS - 1
    if falling and values[0] > values[last]:
        found.append(middle(start, last))
    if values[0] < values[last]:
        start = 0
    falling = values[0] < values[last] or (falling and values[0] == values[last])
    if falling and first_rises:
        found.append(middle(start, first_end))
    return found


def pick(values, two, revision="a"):
    """Result (sources, bearing1, bearing2) from the 360 scan values.

    Local minima are taken in the order 1 to 359, then 0, or for revision B
    in the order of minima(). A minimum within SUPPRESSION degrees of a kept
    one must rank before every such kept one, which it then replaces, or it
    is dropped. Rank is by value, then bearing.
    """
    smallest = min(range(BEARINGS), key=lambda b: (values[b], b))
    if not two:
        return 1, smallest, 0
    if revision == "b":
        found = minima(values)
    else:
        found = [b for b in list(range(1, BEARINGS)) + [0] if local_minimum(values, b)]
    kept = []
    for b in found:
        near = [k for k in kept if distance(b, k) <= SUPPRESSION]
        if any((values[k], k) < (values[b], b) for k in near):
            continue
        kept = [k for k in kept if k not in near] + [b]
        kept = sorted(kept, key=lambda k: (values[k], k))[:2]

    # Revision B reports a single kept minimum as one source there
    if revision == "b" and len(kept) == 1:
        return 1, kept[0], 0
    if len(kept) < 2:
        return 1, smallest, 0
    return 2, kept[0], kept[1]


def solve_bin(hold0, hold1, hold2, pat0_table, pat1_table, source_ratio, revision="a"):
    """Solve one bin as a bragg_solver does.

    hold0, hold1, hold2: the bin's 64-bit HOLD0, HOLD1 and HOLD2 words.
    pat0_table, pat1_table: lists of 360 64-bit PAT0 and PAT1 words, bearing
    b at index b. source_ratio: SOURCE_RATIO, 0 to 255. revision: "a" for the
    solver of the released databases, "b" for revision B's two-source scan.
    Returns (sources, bearing1, bearing2) with sources 1 or 2 and bearing2 0
    for one source.
    """
    if revision not in REVISIONS:
        raise ValueError(f"unknown solver revision {revision!r}")
    _, eigenvalues, vectors = decompose(hold0, hold1, hold2)
    two, c = coefficients(eigenvalues, vectors, source_ratio)
    if two and revision == "b":
        column = order(eigenvalues)[2]
        values = [scan_value_two(vectors, column, pat1_table[b]) for b in range(BEARINGS)]
    else:
        values = [scan_value(c, pat0_table[b], pat1_table[b]) for b in range(BEARINGS)]
    return pick(values, two, revision)
