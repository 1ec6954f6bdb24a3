#!/usr/bin/env python3
"""Accuracy of the solver model on bins built from known bearings."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bragg import solver  # noqa: E402
from bragg.common import hold_fields, hold_word  # noqa: E402

BEARING_LIMIT = 2.0
NOISE = 0.01
SEPARATION = 60


def q14(x):
    return max(-32768, min(32767, round(x * 16384)))


def pack(fields):
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word


def crossed_loops(bearing):
    """Loop patterns relative to the monopole: a1 = cos, a2 = sin."""
    angle = math.radians(bearing)
    return complex(math.cos(angle)), complex(math.sin(angle)), 1.0 + 0j


def pattern_tables(offset):
    pat0, pat1 = [], []
    for b in range(solver.BEARINGS):
        a1, a2, _ = crossed_loops(b + offset)
        cross = a1.conjugate() * a2
        pat0.append(pack([q14(abs(a1) ** 2), q14(abs(a2) ** 2), q14(cross.real), q14(cross.imag)]))
        pat1.append(pack([q14(a1.real), q14(a1.imag), q14(a2.real), q14(a2.imag)]))
    return pat0, pat1


def covariance(rng, bearings, powers):
    """Sum of p a a^H over the sources, white noise and a small Hermitian error."""
    r = [[0j] * 3 for _ in range(3)]
    for bearing, power in zip(bearings, powers):
        a = crossed_loops(bearing)
        for i in range(3):
            for j in range(3):
                r[i][j] += power * a[i] * a[j].conjugate()
    for i in range(3):
        r[i][i] += NOISE
        for j in range(i, 3):
            error = complex(rng.gauss(0, 1), 0 if i == j else rng.gauss(0, 1)) * NOISE * 0.1
            r[i][j] += error
            if i != j:
                r[j][i] += error.conjugate()
    return r


def holding_words(r, scale):
    def field(x):
        return max(-(1 << 20), min((1 << 20) - 1, round(x * scale)))
    return (hold_word(field(r[0][0].real), field(r[1][1].real), field(r[2][2].real)),
            hold_word(field(r[0][1].real), field(r[0][2].real), field(r[1][2].real)),
            hold_word(field(r[0][1].imag), field(r[0][2].imag), field(r[1][2].imag)))


def float_eigenvalues(words):
    """Eigenvalues of the quantized covariance by a floating-point Jacobi method."""
    p11, p22, p33 = hold_fields(words[0])
    re12, re13, re23 = hold_fields(words[1])
    im12, im13, im23 = hold_fields(words[2])
    r = [[complex(p11), complex(re12, im12), complex(re13, im13)],
         [complex(re12, -im12), complex(p22), complex(re23, im23)],
         [complex(re13, -im13), complex(re23, -im23), complex(p33)]]
    size = max(abs(x) for row in r for x in row)
    for _ in range(12):
        for p, q in solver.PAIRS:
            # Skip a converged pair, whose phase would lose its unit magnitude
            if abs(r[p][q]) <= 1e-14 * size:
                continue
            phase = r[p][q] / abs(r[p][q])
            for i in range(3):
                r[i][q] *= phase.conjugate()
                r[q][i] *= phase
            a, b, off = r[p][p].real, r[q][q].real, r[p][q].real
            theta = 0.5 * math.atan2(2 * off, a - b)
            c, s = math.cos(theta), math.sin(theta)
            for i in range(3):
                rp, rq = r[i][p], r[i][q]
                r[i][p], r[i][q] = c * rp + s * rq, -s * rp + c * rq
            for j in range(3):
                rp, rq = r[p][j], r[q][j]
                r[p][j], r[q][j] = c * rp + s * rq, -s * rp + c * rq
    return sorted(r[i][i].real for i in range(3))


def circular(a, b):
    d = abs(a - b) % 360
    return min(d, 360 - d)


def bearing_error(sources, first, second, truth):
    if len(truth) == 1:
        return circular(first, truth[0])
    return min(max(circular(first, truth[0]), circular(second, truth[1])),
               max(circular(first, truth[1]), circular(second, truth[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=float, default=0.0,
                        help="turn the pattern table by this many degrees (a failing case)")
    parser.add_argument("--revision", choices=solver.REVISIONS, default="a",
                        help="solver revision: a as released (default), b with the revised two-source scan")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    pat0, pat1 = pattern_tables(args.offset)
    failures = 0
    worst_bearing = [0.0, 0.0]
    worst_eigen = 0.0
    for index in range(args.cases):
        count = 1 + index % 2
        while True:
            truth = [rng.uniform(0, 360) for _ in range(count)]
            if count == 1 or circular(truth[0], truth[1]) >= SEPARATION:
                break
        powers = [1.0, rng.uniform(0.5, 1.0)][:count]
        scale = (1 << 19) * 10 ** rng.uniform(-3, 0)
        words = holding_words(covariance(rng, truth, powers), scale)

        sources, first, second = solver.solve_bin(*words, pat0, pat1, 0x40, args.revision)
        error = bearing_error(sources, first, second, truth)
        if sources != count or error > BEARING_LIMIT:
            failures += 1
            print(f"case {index}: truth {[round(t, 1) for t in truth]}, got {sources} source(s) at {first}, {second}")
        else:
            worst_bearing[count - 1] = max(worst_bearing[count - 1], error)

        # Eigenvalues in holding-field units against floating point
        shift, eigenvalues, _ = solver.decompose(*words)
        fixed = sorted(value / 2 ** (shift + 1) for value in eigenvalues)
        exact = float_eigenvalues(words)
        for got, want in zip(fixed, exact):
            allowed = 4 / 2 ** shift + 2e-4 * abs(want)
            if abs(got - want) > allowed:
                failures += 1
                print(f"case {index}: eigenvalue {got:.3f} against {want:.3f}")
            worst_eigen = max(worst_eigen, abs(got - want) / (1 / 2 ** shift + abs(want)))
        if (index + 1) % 20 == 0:
            print(f"check_model: {index + 1} cases")

    print(f"check_model: revision {args.revision}, worst bearing error {worst_bearing[0]:.2f} deg (one source), "
          f"{worst_bearing[1]:.2f} deg (two sources)")
    print(f"check_model: worst eigenvalue error {worst_eigen:.2e} of its value plus one LSB")
    if failures:
        print(f"check_model: FAIL, {failures} failures")
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
