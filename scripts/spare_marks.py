#!/usr/bin/env python3
"""Marks of the spare clusters for a picture of the die at one pixel a micron"""

import argparse
import re
import sys

MARGIN = 20.0  # um around each cluster's cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="ImageMagick draw commands to write")
    arguments = parser.parse_args()

    # Read the die and the places of the spare cells
    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \)", text).groups()]
    except (OSError, AttributeError) as error:
        print(f"spare_marks: FAIL {arguments.def_file}: {error}")
        return 2
    clusters = {}
    for name, x, y in re.findall(r"- (spare_\d+_\d+)_\w+ \S+ \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
        clusters.setdefault(name, []).append((int(x) / units, int(y) / units))
    if not clusters:
        print(f"spare_marks: FAIL {arguments.def_file} holds no spare cluster")
        return 2

    # Draw a box round each cluster, with y counted down from the die's top
    with open(arguments.out, "w") as handle:
        for places in clusters.values():
            x_low = min(x for x, _ in places) - die[0] - MARGIN
            x_high = max(x for x, _ in places) - die[0] + MARGIN
            y_low = die[3] - max(y for _, y in places) - MARGIN
            y_high = die[3] - min(y for _, y in places) + MARGIN
            handle.write(f"rectangle {x_low:.0f},{y_low:.0f} {x_high:.0f},{y_high:.0f}\n")
    print(f"spare_marks: {len(clusters)} clusters marked in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
