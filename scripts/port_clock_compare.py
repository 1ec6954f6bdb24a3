#!/usr/bin/env python3
"""Port register clock arrival against revision B's"""

import argparse
import csv
import math
import sys

CORNERS = ("slow", "typ", "fast")


class InputError(Exception):
    pass


def read_table(path):
    """Early and late arrival by corner and register"""
    arrivals = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith("#"))
            for number, row in enumerate(rows, 2):
                try:
                    key = (row["corner"], row["register"])
                    values = (float(row["early_ns"]), float(row["late_ns"]))
                except (KeyError, TypeError, ValueError) as error:
                    raise InputError(f"{path}: row {number} cannot be read ({error})") from error
                if not all(math.isfinite(value) for value in values):
                    raise InputError(f"{path}: row {number} holds no finite arrival")
                arrivals[key] = values
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    for corner in CORNERS:
        if not any(key[0] == corner for key in arrivals):
            raise InputError(f"{path} has no arrival at the {corner} corner")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="arrivals on revision B's routed database, CSV")
    parser.add_argument("revision", help="arrivals on the database to check, CSV")
    parser.add_argument("--limit", type=float, default=0.05, help="ns")
    parser.add_argument("--label", default="", help="name of the database in the report")
    arguments = parser.parse_args()

    try:
        reference = read_table(arguments.reference)
        revision = read_table(arguments.revision)
    except InputError as error:
        print(f"port_clock: FAIL {error}")
        return 2

    failures = 0
    label = f" {arguments.label}" if arguments.label else ""
    print(f"port_clock: comparing{label} with {arguments.reference}, limit {arguments.limit:.3f} ns")
    print(f"{'corner':8} {'registers':>9} {'reference ns':>16} {'revision ns':>16} {'largest move ns':>16}  register")
    for corner in CORNERS:
        keys = sorted(key for key in reference if key[0] == corner)
        missing = [key[1] for key in keys if key not in revision]
        extra = sorted(key[1] for key in revision if key[0] == corner and key not in reference)
        for name in missing[:5]:
            print(f"  {corner}: {name} is a port register of the reference but not of the revision")
        if missing:
            print(f"port_clock: FAIL {corner}: {len(missing)} port registers of the reference are missing")
            failures += 1
        if extra:
            print(f"  {corner}: {len(extra)} port registers of the revision are not in the reference, first {extra[0]}")
        compared = [key for key in keys if key in revision]
        if not compared:
            print(f"port_clock: FAIL {corner}: no port register to compare")
            failures += 1
            continue
        moves = []
        for key in compared:
            for index, edge in enumerate(("early", "late")):
                moves.append((revision[key][index] - reference[key][index], edge, key[1]))
        worst = max(moves, key=lambda move: abs(move[0]))
        low_reference = min(reference[key][0] for key in compared)
        high_reference = max(reference[key][1] for key in compared)
        low_revision = min(revision[key][0] for key in compared)
        high_revision = max(revision[key][1] for key in compared)
        print(f"{corner:8} {len(compared):9d} {low_reference:7.3f} to {high_reference:5.3f} "
              f"{low_revision:7.3f} to {high_revision:5.3f} {worst[0]:+16.3f}  {worst[2]} ({worst[1]})")
        over = [move for move in moves if abs(move[0]) > arguments.limit + 1e-9]
        for difference, edge, name in sorted(over, key=lambda move: -abs(move[0]))[:5]:
            print(f"  {corner}: {name} {edge} arrival moved {difference:+.3f} ns")
        if over:
            print(f"port_clock: FAIL {corner}: {len(over)} arrivals moved more than {arguments.limit:.3f} ns")
            failures += 1

    if failures:
        print(f"port_clock: FAIL{label}, {failures} corners miss")
        return 1
    print(f"port_clock: PASS{label}, every port register within {arguments.limit:.3f} ns of the reference at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
