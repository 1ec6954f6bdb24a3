#!/usr/bin/env python3
"""Port register clock arrival against an earlier revision's, reported with no limit"""

import argparse
import sys

from port_clock_compare import CORNERS, InputError, read_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="arrivals on the earlier revision's database, CSV")
    parser.add_argument("revision", help="arrivals on the database to report, CSV")
    parser.add_argument("--label", default="", help="name of the database in the report")
    arguments = parser.parse_args()

    try:
        reference = read_table(arguments.reference)
        revision = read_table(arguments.revision)
    except InputError as error:
        print(f"port_clock: FAIL {error}")
        return 2

    label = f" {arguments.label}" if arguments.label else ""
    print(f"port_clock: reporting{label} against {arguments.reference}, no limit")
    print(f"{'corner':8} {'registers':>9} {'reference mean':>15} {'revision mean':>14} {'mean move':>10} {'largest move':>13}  register")
    empty = 0
    for corner in CORNERS:
        keys = sorted(key for key in reference if key[0] == corner)
        compared = [key for key in keys if key in revision]
        missing = len(keys) - len(compared)
        extra = sum(1 for key in revision if key[0] == corner and key not in reference)
        if not compared:
            print(f"port_clock: FAIL {corner}: no port register in both tables")
            empty += 1
            continue
        moves = [(revision[key][index] - reference[key][index], edge, key[1])
                 for key in compared for index, edge in enumerate(("early", "late"))]
        worst = max(moves, key=lambda move: abs(move[0]))
        reference_mean = sum(sum(reference[key]) / 2 for key in compared) / len(compared)
        revision_mean = sum(sum(revision[key]) / 2 for key in compared) / len(compared)
        print(f"{corner:8} {len(compared):9d} {reference_mean:15.3f} {revision_mean:14.3f} "
              f"{revision_mean - reference_mean:+10.3f} {worst[0]:+13.3f}  {worst[2]} ({worst[1]})")
        if missing or extra:
            print(f"  {corner}: {missing} registers of the reference and {extra} of the revision have no match")
    if empty:
        return 1
    print(f"port_clock: REPORT{label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
