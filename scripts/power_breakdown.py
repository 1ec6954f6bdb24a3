#!/usr/bin/env python3
"""Power breakdown by unit and group from sign-off's per-instance power."""

import argparse
import collections
import csv
import re
import sys

GROUPS = ["clock network", "register clock pins", "registers", "combinational", "macros", "leakage"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message, status=2):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(status)


def clean(name):
    return name.strip().lstrip("\\").strip()


def unit_of(name):
    name = clean(name)
    head = re.split(r"\.", name, maxsplit=1)
    if len(head) == 1:
        return "top"
    unit = head[0]
    if unit.startswith("g_solver["):
        return unit
    return re.sub(r"\d+$", "", unit) if unit.startswith(("u_spec", "u_hold", "u_pat")) and not unit.endswith("_gate") else unit


def is_register(cell):
    return bool(re.match(r"sg13g2_s?dfr|sg13g2_dfr|sg13g2_dll|sg13g2_dlh", cell))


def is_clock_gate(cell):
    return "lgcp" in cell


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = clean(net)
            if pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                drivers[name] = drivers.get(name, []) + [net]
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no instances read from {path}")
    return cells, drivers, loads


def clock_tree(cells, drivers, loads, port="clk"):
    """Cells on the clock net below the port, each with the units that it feeds."""
    clock_pins = {"CLK", "CLK_I", "A_CLK"}
    memo = {}

    def tree_cell(name, pin):
        cell = cells.get(name, "")
        return (is_clock_gate(cell) and pin == "CLK") or bool(re.match(r"sg13g2_(buf|inv)", cell))

    def feeds(net, depth=0):
        if net in memo:
            return memo[net]
        units = set()
        for name, pin in loads.get(net, []):
            if tree_cell(name, pin):
                if depth < 64:
                    for out in drivers.get(name, []):
                        units |= feeds(out, depth + 1)
            elif pin in clock_pins:
                units.add(unit_of(name))
        memo[net] = units
        return units

    tree = {}
    stack = [port]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            if name in tree or not tree_cell(name, pin):
                continue
            units = set()
            for out in drivers.get(name, []):
                units |= feeds(out)
                stack.append(out)
            tree[name] = units
    if not tree:
        fail(f"no clock tree below port {port}")
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same run")
    parser.add_argument("--csv", help="write unit and group figures here")
    parser.add_argument("--total", type=float, help="sign-off's power_mw, which the sum must match within 0.1%%")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    tree = clock_tree(cells, drivers, loads)
    print(f"power_breakdown: {len(cells)} instances in the netlist, {len(tree)} on the clock tree")

    table = collections.defaultdict(float)
    total = 0.0
    rows = 0
    with open(args.instances) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header} in {args.instances}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line {row}")
            name, cell = row[0], row[1]
            internal, switching, leakage, whole = (float(x) for x in row[2:])
            rows += 1
            total += whole
            if whole == 0.0:
                continue
            unit = unit_of(name)
            if name in tree:
                units = tree[name]
                unit = next(iter(units)) if len(units) == 1 else "shared tree"
                table[(unit, "clock network")] += internal + switching
            elif cell.startswith("RM_"):
                table[(unit_of(name), "macros")] += internal + switching
            elif is_clock_gate(cell):
                table[(unit_of(name), "clock network")] += internal + switching
            elif is_register(cell):
                table[(unit_of(name), "register clock pins")] += internal
                table[(unit_of(name), "registers")] += switching
            else:
                table[(unit_of(name), "combinational")] += internal + switching
            table[(unit, "leakage")] += leakage
    if rows == 0:
        fail("no instance rows")
    summed = sum(table.values())
    if abs(summed - total) > 1e-9 * max(1.0, total * 1e6):
        fail(f"groups sum to {summed} W against {total} W")
    if args.total is not None and abs(total * 1e3 - args.total) > 0.001 * args.total:
        fail(f"instances sum to {total * 1e3:.3f} mW against sign-off's {args.total:.3f} mW")

    units = sorted({unit for unit, _ in list(table) if sum(table.get((unit, g), 0.0) for g in GROUPS) > 0},
                   key=lambda u: -sum(table[(u, g)] for g in GROUPS))
    print(f"{'unit':16s}" + "".join(f"{g:>22s}" for g in GROUPS) + f"{'total':>10s}")
    for unit in units:
        values = [table[(unit, g)] * 1e3 for g in GROUPS]
        print(f"{unit:16s}" + "".join(f"{v:22.3f}" for v in values) + f"{sum(values):10.3f}")
    values = [sum(table[(u, g)] for u in units) * 1e3 for g in GROUPS]
    print(f"{'all':16s}" + "".join(f"{v:22.3f}" for v in values) + f"{sum(values):10.3f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["# generated by scripts/power_breakdown.py from sign-off's per-instance power"])
            writer.writerow(["unit"] + GROUPS + ["total_mw"])
            for unit in units:
                values = [table[(unit, g)] * 1e3 for g in GROUPS]
                writer.writerow([unit] + [f"{v:.4f}" for v in values] + [f"{sum(values):.4f}"])
    print(f"power_breakdown: PASS {rows} instances, {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
