#!/usr/bin/env python3
"""Size gate of a functional ECO, before any layout work."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 5.0
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")


def standard_cells(def_path):
    """Standard cells of a routed DEF: every component but macros, fill and decap cells."""
    count = 0
    inside = False
    for line in def_path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            master = line.split()[2]
            if not master.startswith("RM_") and not PHYSICAL.match(master):
                count += 1
    return count


def units(path):
    report = json.loads(path.read_text())
    if "units" not in report:
        raise ValueError(f"{path} has no unit table")
    return {name: figures["cells"] for name, figures in report["units"].items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", type=Path, required=True, help="cell report of the released synthesis")
    parser.add_argument("--patched", type=Path, required=True, help="cell report of the patched synthesis")
    parser.add_argument("--start", type=Path, required=True, help="routed DEF of the start database")
    options = parser.parse_args()

    # Compare the two syntheses unit by unit
    try:
        released = units(options.released)
        patched = units(options.patched)
        start = standard_cells(options.start)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"size_gate: FAIL cannot count: {error}")
        return 2
    if start == 0:
        print(f"size_gate: FAIL no standard cell in {options.start}")
        return 2

    print(f"size_gate: {'unit':24} {'released':>9} {'patched':>9} {'change':>8}")
    growth = 0
    shrink = 0
    for name in sorted(set(released) | set(patched)):
        before = released.get(name, 0)
        after = patched.get(name, 0)
        if before != after:
            print(f"size_gate: {name:24} {before:9} {after:9} {after - before:+8}")
        growth += max(0, after - before)
        shrink += max(0, before - after)

    # Any ECO that implements the patch adds at least the net growth, since
    # the removed cells only offset added ones. Removed and resized cells
    # would count on top of it.
    net = sum(patched.values()) - sum(released.values())
    budget = LIMIT_PCT / 100 * start
    print(f"size_gate: units grew by {growth} and shrank by {shrink} cells, net {net:+}")
    print(f"size_gate: at least {max(net, 0)} changed cells, {100 * max(net, 0) / start:.2f}% of the start"
          f" database's {start} standard cells, budget {budget:.0f} ({LIMIT_PCT}%)")
    if net > budget:
        print("size_gate: FAIL the change is larger than the ECO budget")
        return 1
    print("size_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
