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


def changed_cells(before, after):
    """Added, removed and resized standard cells between two layouts"""
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    return added, removed, resized


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen design")
    parser.add_argument("--middle", help="DEF after the kit update, ahead of the Liberty repair")
    parser.add_argument("--result", required=True, help="DEF after the ECO")
    arguments = parser.parse_args()

    try:
        print(f"eco_count: reading {arguments.start}", flush=True)
        start = read_components(arguments.start)
        middle = None
        if arguments.middle:
            print(f"eco_count: reading {arguments.middle}", flush=True)
            middle = read_components(arguments.middle)
        print(f"eco_count: reading {arguments.result}", flush=True)
        result = read_components(arguments.result)
        start_cells = {name: value for name, value in start.items() if kind(value[0]) == "cell"}
        result_cells = {name: value for name, value in result.items() if kind(value[0]) == "cell"}
        middle_cells = None
        if middle is not None:
            middle_cells = {name: value for name, value in middle.items() if kind(value[0]) == "cell"}
        start_macros = {name: value for name, value in start.items() if kind(value[0]) == "macro"}
        result_macros = {name: value for name, value in result.items() if kind(value[0]) == "macro"}
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"eco_count: FAIL {error}", file=sys.stderr)
        return 2
    if not start_cells or not result_cells:
        print("eco_count: FAIL no standard cell found", file=sys.stderr)
        return 2

    # Count the changed cells
    added, removed, resized = changed_cells(start_cells, result_cells)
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
    if middle_cells is not None:
        for label, before, after in (("kit update", start_cells, middle_cells),
                                     ("Liberty repair", middle_cells, result_cells)):
            part = changed_cells(before, after)
            print(f"eco_count: {label}: added {len(part[0])}, removed {len(part[1])}, resized {len(part[2])}, "
                  f"{sum(len(names) for names in part)} changes")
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
