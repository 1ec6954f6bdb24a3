#!/usr/bin/env python3
"""ECO change count"""

import argparse
import math
import re
import sys

BANNED = ("sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_dlygate4sd1_1")
SHARE = 0.05
CELL_PREFIX = "sg13g2_"
MACRO_PREFIX = "RM_IHPSG13_"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def read_components(path):
    """{instance: (cell, placement)} from the COMPONENTS section of a DEF"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = COMPONENT.match(entry)
        if not fields:
            raise InputError(f"{path}: cannot read component '{entry[:60]}'")
        name, cell, rest = fields.groups()
        place = PLACEMENT.search(rest)
        components[name] = (cell, place.groups() if place else None)
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: COMPONENTS says {match.group(1)}, found {len(components)}")
    return components


def kind(cell):
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if not cell.startswith(CELL_PREFIX):
        raise InputError(f"cell {cell} is neither a standard cell nor a memory")
    if PHYSICAL.match(cell):
        return "physical"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen design")
    parser.add_argument("--result", required=True, help="DEF after the ECO")
    arguments = parser.parse_args()

    try:
        print(f"eco_count: reading {arguments.start}", flush=True)
        start = read_components(arguments.start)
        print(f"eco_count: reading {arguments.result}", flush=True)
        result = read_components(arguments.result)
        start_cells = {name: value for name, value in start.items() if kind(value[0]) == "cell"}
        result_cells = {name: value for name, value in result.items() if kind(value[0]) == "cell"}
        start_macros = {name: value for name, value in start.items() if kind(value[0]) == "macro"}
        result_macros = {name: value for name, value in result.items() if kind(value[0]) == "macro"}
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"eco_count: FAIL {error}", file=sys.stderr)
        return 2
    if not start_cells or not result_cells:
        print("eco_count: FAIL no standard cell found", file=sys.stderr)
        return 2

    # Count the changed cells
    added = sorted(set(result_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(result_cells))
    resized = sorted(name for name in set(start_cells) & set(result_cells)
                     if start_cells[name][0] != result_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(result_cells)
                   if start_cells[name][0] == result_cells[name][0] and start_cells[name][1] != result_cells[name][1])
    changes = len(added) + len(removed) + len(resized)
    budget = math.floor(SHARE * len(start_cells))
    banned = {cell: 0 for cell in BANNED}
    for cell, _ in result_cells.values():
        if cell in banned:
            banned[cell] += 1
    macros_changed = sorted(name for name in set(start_macros) | set(result_macros)
                            if start_macros.get(name) != result_macros.get(name))

    print(f"eco_count: {len(start_cells)} standard cells at the start, {len(result_cells)} after the ECO")
    print(f"eco_count: added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"{changes} changes against a budget of {budget}")
    print(f"eco_count: {len(moved)} unchanged cells moved, {len(macros_changed)} macros changed or moved")
    print("eco_count: banned " + ", ".join(f"{cell} {number}" for cell, number in banned.items()))

    failed = False
    if sum(banned.values()) > 0:
        print(f"eco_count: FAIL {sum(banned.values())} banned instances remain", file=sys.stderr)
        failed = True
    if changes > budget:
        print(f"eco_count: FAIL {changes} changes exceed the budget of {budget}", file=sys.stderr)
        failed = True
    if macros_changed:
        print(f"eco_count: FAIL macros changed or moved: {', '.join(macros_changed[:5])}", file=sys.stderr)
        failed = True
    if failed:
        return 1
    print("eco_count: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
