#!/usr/bin/env python3
"""Vectors of the solver unit testbench, made by the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bragg import solver  # noqa: E402
from bragg.common import hold_word  # noqa: E402

BEARINGS = solver.BEARINGS
FULL = 1 << 20
WORDS_PER_BIN = 16


def q14(x):
    return max(-32768, min(32767, round(x * 16384)))


def pack(fields):
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word


def crossed_loops_table():
    pat0, pat1 = [], []
    for b in range(BEARINGS):
        angle = math.radians(b)
        a1, a2 = math.cos(angle), math.sin(angle)
        pat0.append(pack([q14(a1 * a1), q14(a2 * a2), q14(a1 * a2), 0]))
        pat1.append(pack([q14(a1), 0, q14(a2), 0]))
    return pat0, pat1


def measured_table(rng):
    """Complex patterns with gain and phase errors, as a measured table has."""
    pat0, pat1 = [], []
    gains = [rng.uniform(0.8, 1.2) for _ in range(2)]
    for b in range(BEARINGS):
        angle = math.radians(b)
        a1 = gains[0] * math.cos(angle) * complex(math.cos(0.2 * math.sin(angle)), math.sin(0.2 * math.sin(angle)))
        a2 = gains[1] * math.sin(angle) * complex(math.cos(0.1), math.sin(0.1 * math.cos(angle)))
        cross = a1.conjugate() * a2
        pat0.append(pack([q14(abs(a1) ** 2), q14(abs(a2) ** 2), q14(cross.real), q14(cross.imag)]))
        pat1.append(pack([q14(a1.real), q14(a1.imag), q14(a2.real), q14(a2.imag)]))
    return pat0, pat1


def random_table(rng):
    return ([rng.getrandbits(64) for _ in range(BEARINGS)],
            [rng.getrandbits(64) for _ in range(BEARINGS)])


def root(value):
    return round(math.sqrt(value) * 1024)


def shaped_table(first, second, revision):
    """Q follows |a1|² (field 1) or |a2|² (field 2) alone when u is a unit vector.

    Revision B's two-source scan squares PAT1 and the one-source scan reads
    PAT0, so both carry the shape there.
    """
    pat0 = [pack([first[b], second[b], 0, 0]) for b in range(BEARINGS)]
    if revision == "a":
        return pat0, [0] * BEARINGS
    return pat0, [pack([root(first[b]), 0, root(second[b]), 0]) for b in range(BEARINGS)]


def profile(level, dips):
    values = [level] * BEARINGS
    for bearing, depth in dips:
        values[bearing % BEARINGS] = depth
    return values


def shaped_tables(revision):
    """Sequences that exercise the local-minimum and tie rules."""
    shapes = [
        profile(100, [(359, 0), (0, 0)]),              # plateau across the wrap
        profile(100, [(45, 0), (135, 0), (225, 0), (315, 0)]),
        profile(100, [(0, 5), (180, 5)]),              # bearing 0 ties with 180
        profile(100, []),                              # flat, no minimum
        profile(100, [(200, 3)]),                      # one minimum
        profile(100, [(100, 1), (101, 1), (102, 1), (300, 2)]),
        profile(100, [(359, 4), (10, 4)]),             # 359 ties with 10
        profile(100, [(1, 7), (0, 9), (250, 7)]),      # bearing 1 after a fall at 0
        # Suppression within 10 degrees
        profile(100, [(118, 20), (186, 5), (187, 50), (188, 3)]),  # deeper ripple 2 degrees on replaces
        profile(100, [(118, 20), (186, 3), (188, 5)]),  # shallower ripple 2 degrees on is dropped
        profile(100, [(100, 5), (110, 6), (200, 8)]),  # exactly 10 apart, dropped
        profile(100, [(100, 5), (111, 6), (200, 8)]),  # 11 apart, both kept
        profile(100, [(100, 6), (110, 5)]),            # 10 apart, replaced, one left
        profile(100, [(170, 5), (180, 5), (190, 5)]),  # equal, 180 ranks after 170
        profile(100, [(50, 2), (100, 6), (105, 5)]),   # replaces the second
        profile(100, [(50, 4), (100, 6), (105, 3)]),   # replaces the second and ranks first
        profile(100, [(50, 2), (100, 6), (105, 7)]),   # dropped beside the second
        profile(100, [(3, 6), (355, 5), (180, 9)]),    # 8 apart across the wrap
        profile(100, [(2, 5), (359, 4), (180, 8)]),    # 359 replaces 2
        profile(100, [(9, 6), (180, 9), (352, 5), (0, 2)]),  # 0 within 10 of both kept ones
        profile(100, [(5, 4), (0, 4), (200, 7)]),      # 0 ties with 5 and replaces it
        profile(100, [(350, 4), (0, 4), (200, 7)]),    # 0 ties with 350, exactly 10 apart
    ]
    if revision == "b":
        shapes += [
            # Runs of equal values
            [(359 - b) // 4 for b in range(BEARINGS)],      # falling staircase, one run at 356 to 359
            [b // 4 for b in range(BEARINGS)],              # rising staircase, one run at 0 to 3
            profile(100, [(b % BEARINGS, 2) for b in range(355, 366)] + [(180, 5)]),  # run across the wrap
            profile(100, [(b, 3) for b in range(90, 101)] + [(105, 4), (200, 6)]),  # run's middle 10 from 105
            profile(100, [(b, 3) for b in range(90, 101)] + [(106, 4), (200, 6)]),  # 11 from 106
            profile(100, [(95, 4), (96, 4), (240, 7)]),    # run of two at its earlier bearing
            profile(100, [(b, 6) for b in range(40, 46)] + [(b, 5) for b in range(43, 46)]),  # lower run inside a run
        ]
    tables = []
    for shape in shapes:
        tables.append(shaped_table(shape, [0] * BEARINGS, revision))
        tables.append(shaped_table([0] * BEARINGS, shape, revision))
    return tables


def clip(x):
    return max(-FULL, min(FULL - 1, int(round(x))))


def words_of(fields):
    p11, p22, p33, re12, re13, re23, im12, im13, im23 = (clip(f) for f in fields)
    return (hold_word(p11, p22, p33), hold_word(re12, re13, re23), hold_word(im12, im13, im23))


def source_bin(rng, count, scale, noise):
    """Covariance of crossed-loop sources plus noise, as holding words."""
    r = [[0j] * 3 for _ in range(3)]
    for index in range(count):
        angle = math.radians(rng.uniform(0, 360))
        a = (math.cos(angle), math.sin(angle), 1.0)
        power = 1.0 if index == 0 else rng.uniform(0.3, 1.0)
        for i in range(3):
            for j in range(3):
                r[i][j] += power * a[i] * a[j]
    for i in range(3):
        r[i][i] += noise
        for j in range(i + 1, 3):
            e = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            r[i][j] += e
            r[j][i] += e.conjugate()
    peak = max(abs(r[i][j].real) for i in range(3) for j in range(3))
    unit = scale / peak
    return words_of([r[0][0].real * unit, r[1][1].real * unit, r[2][2].real * unit,
                     r[0][1].real * unit, r[0][2].real * unit, r[1][2].real * unit,
                     r[0][1].imag * unit, r[0][2].imag * unit, r[1][2].imag * unit])


def structured_bins(rng, table_count, shaped_first):
    """Edge bins: zero, extremes, single fields, equal eigenvalues and the shaped tables."""
    bins = []
    extremes = [0, -1, 1, FULL - 1, -FULL]
    bins.append((words_of([0] * 9), 0, 0x40))
    bins.append((words_of([-1] * 9), 1, 0x40))
    bins.append((words_of([FULL - 1] * 9), 0, 0x40))
    bins.append((words_of([-FULL] * 9), 1, 0x40))
    bins.append((words_of([0, 0, 0] + [FULL - 1, -FULL, FULL - 1, -FULL, FULL - 1, -FULL]), 0, 0x10))
    bins.append((words_of([-FULL, -FULL, -FULL] + [FULL - 1] * 6), 1, 0xFF))
    for position in range(9):
        fields = [0] * 9
        fields[position] = rng.choice([FULL - 1, -FULL, 1, -1, 1000])
        bins.append((words_of(fields), position % table_count, rng.randrange(256)))
    for _ in range(12):
        bins.append((words_of([rng.choice(extremes) for _ in range(9)]), rng.randrange(table_count), rng.randrange(256)))
    for value in (1, 1000, FULL - 1):
        bins.append((words_of([value, value, value, 0, 0, 0, 0, 0, 0]), 0, 0x40))
        bins.append((words_of([value, value, value // 2 if value > 1 else 0, 0, 0, 0, 0, 0, 0]), 0, 0x00))
    # Shaped tables: u is e1 for two sources (d1 smallest) and for one source (d1 largest)
    for index in range(shaped_first, table_count, 2):
        bins.append((words_of([10, 1000, 2000, 0, 0, 0, 0, 0, 0]), index, 0x40))
        bins.append((words_of([2000, 10, 10, 0, 0, 0, 0, 0, 0]), index + 1, 0x40))
    return bins


def floor_bins():
    """Pairs of bins on either side of the λ1 >>> 12 floor of the source count, with λ3 zero and negative."""
    bins = []
    for third in (0, -3):
        for ratio in (0x40, 0xA0):
            below = None
            for second in range(300, 4000):
                words = words_of([1_000_000, second, third, 0, 0, 0, 0, 0, 0])
                _, eigenvalues, _ = solver.decompose(*words)
                if solver.two_sources(eigenvalues, ratio):
                    break
                below = (words, eigenvalues)
            else:
                raise RuntimeError("no floor crossing found")

            # Check that the rule without the floor gave two sources below it
            _, middle, last = solver.order(below[1])
            assert 16 * below[1][middle] > ratio * below[1][last]
            bins += [(below[0], 0, ratio), (words, 1, ratio)]
    return bins


def random_bins(rng, count, table_count):
    bins = []
    for index in range(count):
        kind = index % 5
        table = rng.randrange(3)
        ratio = rng.choice([0x40, 0x40, 0x20, 0x80, rng.randrange(256)])
        if kind == 0:
            fields = [rng.randrange(-FULL, FULL) for _ in range(9)]
            words = words_of(fields)
            table = rng.randrange(table_count)
        elif kind == 1:
            bits = rng.randrange(1, 21)
            words = words_of([rng.randrange(-(1 << bits), 1 << bits) for _ in range(9)])
        else:
            scale = (FULL - 1) * 10 ** rng.uniform(-5.5, 0)
            noise = 0 if index % 20 == 2 else 10 ** rng.uniform(-3, -1)
            words = source_bin(rng, 1 + index % 2, scale, noise)
        bins.append((words, table, ratio))
    return bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--bins", type=int, default=240)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--spoil", action="store_true", help="corrupt some expected results")
    parser.add_argument("--revision", choices=solver.REVISIONS, default="a",
                        help="solver revision: a as released (default), b with the revised two-source scan")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tables = [crossed_loops_table(), measured_table(rng), random_table(rng)]
    shaped_first = len(tables)
    tables += shaped_tables(args.revision)
    bins = structured_bins(rng, len(tables), shaped_first) + floor_bins() + random_bins(rng, args.bins, len(tables))

    words = [len(tables), len(bins)]
    for pat0, pat1 in tables:
        words += pat0 + pat1
    counts = [0, 0]
    for index, ((hold0, hold1, hold2), table, ratio) in enumerate(bins):
        pat0, pat1 = tables[table]
        shift, eigenvalues, vectors = solver.decompose(hold0, hold1, hold2)
        two, coefficients = solver.coefficients(eigenvalues, vectors, ratio)
        sources, first, second = solver.solve_bin(hold0, hold1, hold2, pat0, pat1, ratio, args.revision)
        counts[sources - 1] += 1
        if args.spoil and index % 50 == 7:
            first = (first + 1) % BEARINGS
        solver_index = index % 3
        words += [hold0, hold1, hold2, (solver_index << 16) | (table << 8) | ratio,
                  (sources << 32) | (first << 16) | second]
        words += [value & 0xFFFFFF for value in eigenvalues]
        words += [value & 0xFFFFFF for value in coefficients]
    os.makedirs(args.folder, exist_ok=True)
    path = os.path.join(args.folder, "solver_vectors.hex")
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/solver/make_vectors.py"
                     + ("" if args.revision == "a" else f" --revision {args.revision}") + "\n")
        for word in words:
            handle.write(f"{word:016x}\n")
    print(f"make_vectors: revision {args.revision}, {len(bins)} bins ({counts[0]} one source, {counts[1]} two), "
          f"{len(tables)} tables, in {path}")


if __name__ == "__main__":
    sys.exit(main())
