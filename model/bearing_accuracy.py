#!/usr/bin/env python3
"""Bearing accuracy against a double-precision MUSIC."""

import argparse
import contextlib
import io
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path
from types import SimpleNamespace

import numpy as np

import gen_cases
from bragg import solver
from bragg.common import hold_fields

PATTERN_ONE = 1 << 14
REFERENCE_LIMIT = 1.0

# Revision B must match the reference's source count in every bin and keep its two-source loss within a degree
REVISION_B_LOSS_LIMIT = 1.0


@dataclass
class Bin:
    words: tuple
    pat0_table: tuple
    pat1_table: tuple
    source_ratio: int
    result: tuple


class CannotRun(Exception):
    pass


def generate(revision):
    """Build every run of the cases in memory, keeping the solver's inputs of each checked range cell."""
    bins = []
    cells = []
    fixed_solve = solver.solve_bin
    fixed_check = gen_cases.check_bearings

    def solve_and_keep(hold0, hold1, hold2, pat0_table, pat1_table, source_ratio, revision):
        result = fixed_solve(hold0, hold1, hold2, pat0_table, pat1_table, source_ratio, revision)
        bins.append(Bin((hold0, hold1, hold2), tuple(pat0_table), tuple(pat1_table), source_ratio, result))
        return result

    # The generator checks each sea cell just after it completes, so the
    # last bins solved are that cell's. The runs keep no link from a cell
    # to its scene, which is why both functions are wrapped here.
    def check_and_keep(cases, result, scene, limit):
        count = len(result.entries)
        solved = bins[len(bins) - count:] if count else []
        if [item.result for item in solved] != list(result.results):
            raise CannotRun(f"{scene.name}: the solver calls do not match the cell's results")
        cells.append((scene, result, solved))
        fixed_check(cases, result, scene, limit)

    solver.solve_bin = solve_and_keep
    gen_cases.check_bearings = check_and_keep
    try:
        cases = gen_cases.Cases(revision=revision)
        with contextlib.redirect_stdout(io.StringIO()):
            for build in gen_cases.REVISION_RUNS[revision].values():
                build(cases)
    finally:
        solver.solve_bin = fixed_solve
        gen_cases.check_bearings = fixed_check
    return cases, cells


def compare_committed(cases, committed):
    """The regenerated runs must equal the committed files, or the figures are not those of the cases."""
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for run in cases.runs:
            run.write_files(folder)
        cases.memory.write(folder / "beats.hex")
        names = sorted(path.name for path in folder.iterdir())
        for name in names:
            if not (committed / name).is_file():
                raise CannotRun(f"{committed / name} is missing")
            if (folder / name).read_bytes() != (committed / name).read_bytes():
                raise CannotRun(f"{committed / name} differs from what the model makes (run make cases)")
    return names


def covariance(words):
    """R of one bin from its three holding words, in holding-field units."""
    p11, p22, p33 = hold_fields(words[0])
    re12, re13, re23 = hold_fields(words[1])
    im12, im13, im23 = hold_fields(words[2])
    r12 = complex(re12, im12)
    r13 = complex(re13, im13)
    r23 = complex(re23, im23)
    return np.array([[p11, r12, r13],
                     [np.conj(r12), p22, r23],
                     [np.conj(r13), np.conj(r23), p33]], dtype=complex)


def steering(pat0_table, pat1_table, rotation):
    """Steering vectors (a1, a2, 1) of bearings 0 to 359 from the loaded table, turned by rotation bearings."""
    vectors = np.ones((solver.BEARINGS, 3), dtype=complex)
    for b in range(solver.BEARINGS):
        fields = solver.pattern_fields(pat0_table[b], pat1_table[b])
        vectors[b, 0] = complex(fields[4], fields[5]) / PATTERN_ONE
        vectors[b, 1] = complex(fields[6], fields[7]) / PATTERN_ONE
    return np.roll(vectors, rotation, axis=0)


def reference_solve(matrix, vectors, source_ratio, revision):
    """Result (sources, bearing1, bearing2), the count rule's choice and λ2/λ3 of a double-precision MUSIC."""
    values, eigenvectors = np.linalg.eigh(matrix)
    if not np.all(np.isfinite(values)):
        raise CannotRun("eigenvalues are not finite")
    last, middle, first = values
    two = 16 * middle > source_ratio * max(last, first / (1 << solver.FLOOR_SHIFT))
    if two:
        noise = np.outer(eigenvectors[:, 0], eigenvectors[:, 0].conj())
    else:
        noise = np.eye(3) - np.outer(eigenvectors[:, 2], eigenvectors[:, 2].conj())
    scan = np.einsum("bi,ij,bj->b", vectors.conj(), noise, vectors).real
    return solver.pick(list(scan), two, revision), two, middle / last if last > 0 else np.inf


def pair_error(first, second):
    """Error of one result against another: one bearing, or the better pairing of two."""
    if first[0] == 1:
        return gen_cases.angle(first[1], second[1])
    return min(max(gen_cases.angle(first[1], second[1]), gen_cases.angle(first[2], second[2])),
               max(gen_cases.angle(first[1], second[2]), gen_cases.angle(first[2], second[1])))


def truth_error(result, truth):
    return pair_error(result, (len(truth), *truth))


def summary(errors):
    if not errors:
        return "-"
    return f"{np.median(errors):5.1f} {np.percentile(errors, 90):5.1f}"


def analyse(scene, result, solved, rotation, revision):
    """Per-cell figures over the bins whose source count the reference, the solver and the scene agree on."""
    rows = {1: {"truth": [], "fixed": [], "loss": []}, 2: {"truth": [], "fixed": [], "loss": []}}
    mismatches = 0
    differing = []
    rule_differs = 0
    reference_right = 0
    fixed_right = 0
    two_truth = 0
    ratios = []
    for (_, _, bin_number), item in zip(result.entries, solved):
        vectors = steering(item.pat0_table, item.pat1_table, rotation)
        reference, reference_two, ratio = reference_solve(covariance(item.words), vectors, item.source_ratio, revision)
        fixed = item.result
        _, eigenvalues, _ = solver.decompose(*item.words)
        rule_differs += solver.two_sources(eigenvalues, item.source_ratio) != reference_two
        truth = gen_cases.true_sources(scene, bin_number)
        two_truth += len(truth) == 2
        if fixed[0] != reference[0]:
            mismatches += 1
            differing.append((bin_number, fixed, reference, truth))
        reference_right += reference[0] == len(truth)
        fixed_right += fixed[0] == len(truth)
        if len(truth) == 2:
            ratios.append(ratio)
        if fixed[0] == reference[0]:
            rows[fixed[0]]["loss"].append(pair_error(fixed, reference))
        if fixed[0] == reference[0] == len(truth):
            rows[len(truth)]["truth"].append(truth_error(reference, truth))
            rows[len(truth)]["fixed"].append(truth_error(fixed, truth))
    return SimpleNamespace(name=scene.name, bins=len(result.entries), two_truth=two_truth, mismatches=mismatches, differing=differing,
                           rule_differs=rule_differs, reference_right=reference_right, fixed_right=fixed_right, rows=rows,
                           ratio_db=10 * np.log10(np.median(ratios)) if ratios else None)


def print_tables(figures):
    print("bearing_accuracy: source counts")
    print(f"  {'range cell':12} {'bins':>5} {'two true':>8} {'ref right':>9} {'fixed right':>11} {'rule differs':>12}"
          f" {'result differs':>14} {'λ2/λ3 dB':>8}")
    for cell in figures:
        ratio = "-" if cell.ratio_db is None else f"{cell.ratio_db:.1f}"
        print(f"  {cell.name:12} {cell.bins:5} {cell.two_truth:8} {cell.reference_right:9} {cell.fixed_right:11}"
              f" {cell.rule_differs:12} {cell.mismatches:14} {ratio:>8}")
    for cell in figures:
        for bin_number, fixed, reference, truth in cell.differing:
            scene = ", ".join(f"{bearing:.1f}" for bearing in truth) or "none"
            print(f"bearing_accuracy: count differs in {cell.name} bin {bin_number}: solver {fixed},"
                  f" reference {reference}, scene {scene}")
    print("bearing_accuracy: errors in degrees, median and 90th percentile; 'matched' bins have the same count"
          " in the scene, the reference and the solver, 'agreed' bins in the reference and the solver")
    for sources in (1, 2):
        print(f"bearing_accuracy: {'one source' if sources == 1 else 'two sources'}")
        print(f"  {'range cell':12} {'matched':>7} {'reference-truth':>15} {'fixed-truth':>15} {'agreed':>7}"
              f" {'fixed-reference':>15}")
        for cell in figures:
            row = cell.rows[sources]
            print(f"  {cell.name:12} {len(row['truth']):7} {summary(row['truth']):>15} {summary(row['fixed']):>15}"
                  f" {len(row['loss']):7} {summary(row['loss']):>15}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=solver.REVISIONS, default="a",
                        help="solver revision: a as released (default), b with the revised two-source scan")
    parser.add_argument("--cases", type=Path, help="folder of the committed cases (default: the revision's folder)")
    parser.add_argument("--rotate-pattern", type=int, default=0, metavar="BEARINGS",
                        help="turn the reference's pattern by this many bearings (a bad input that must fail)")
    options = parser.parse_args()
    if options.cases is None:
        options.cases = gen_cases.cases_folder(options.revision)

    # Rebuild the cases and solve their bins again
    try:
        print(f"bearing_accuracy: building the cases of solver revision {options.revision} with the block model",
              flush=True)
        cases, cells = generate(options.revision)
        names = compare_committed(cases, options.cases)
        print(f"bearing_accuracy: {len(names)} files equal the committed ones in {options.cases}", flush=True)
        if not cells:
            raise CannotRun("no range cell was checked against its scene")

        figures = []
        for scene, result, solved in cells:
            print(f"bearing_accuracy: solving {len(solved)} bins of {scene.name} in double precision", flush=True)
            figures.append(analyse(scene, result, solved, options.rotate_pattern, options.revision))
        print_tables(figures)
    except CannotRun as error:
        print(f"bearing_accuracy: FAIL cannot compute: {error}")
        return 2

    # Hold the reference to the scenes
    # The reference must place single sources where the scene put them,
    # otherwise its two-source figures say nothing about the solver.
    single = [error for cell in figures for error in cell.rows[1]["truth"]]
    median = float(np.median(single)) if single else float("nan")
    if not single or not median <= REFERENCE_LIMIT:
        print(f"bearing_accuracy: FAIL reference one-source median error {median:.1f} degrees over {len(single)} bins,"
              f" limit {REFERENCE_LIMIT}")
        return 1
    print(f"bearing_accuracy: reference one-source median error {median:.1f} degrees over {len(single)} bins")

    # Count and loss over every checked bin
    bins = sum(cell.bins for cell in figures)
    differing = sum(cell.mismatches for cell in figures)
    losses = [float(np.percentile(cell.rows[2]["loss"], 90)) for cell in figures if cell.rows[2]["loss"]]
    worst = max(losses) if losses else float("nan")
    print(f"bearing_accuracy: count differs from the reference in {differing} of {bins} checked bins")
    print(f"bearing_accuracy: two-source loss at the 90th percentile, worst cell {worst:.1f} degrees")

    # Hold revision B to its accuracy
    # The released solver keeps its known false second bearings, so only
    # revision B is held to these figures.
    if options.revision == "b":
        if differing or not losses or not worst <= REVISION_B_LOSS_LIMIT:
            print(f"bearing_accuracy: FAIL revision b must match every count and keep the two-source loss within"
                  f" {REVISION_B_LOSS_LIMIT} degree")
            return 1
    print("bearing_accuracy: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
