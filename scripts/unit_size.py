#!/usr/bin/env python3
"""Synthesized and placed cells by unit"""

import argparse
import collections
import re
import sys

from cell_report import InputError, REGISTER, TIE, BUFFER, classify, read_directions, read_pins

# Units by instance name, in the order they are matched
# Clock gates come first, since a solver's gate carries its name.
UNITS = (
    ("clock, reset and scan", r"(?:g_solver\[\d+\]\.)?u_\w+_gate\.|u_reset_sync\.|clkbuf_|clkload|scan_out_buffer_|scan_out_gate_"),
    ("ingest", r"u_ingest\."),
    ("FFT and accumulation", r"u_fft\."),
    ("search", r"u_search\."),
    ("solver {}", r"g_solver\[(\d+)\]\."),
    ("control", r"u_control\."),
    ("output", r"u_output\."),
    ("memory wrappers", r"u_(?:spec|cos|hold|pat)\d*\."),
    ("top-level request merge", r"_\d+_$"),
)
TABLE = [label for label, _ in UNITS[1:] + UNITS[:1]]

# First estimate of the plan, synthesized cells
PLANNED = {"ingest": 4500, "FFT and accumulation": 6000, "search": 1500, "solver": 6500,
           "control": 1500, "output": 1000}


def unit_by_name(name):
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def part_of(name, unit):
    """The submodule of a unit that holds an instance, or the unit itself"""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if unit == "memory wrappers":
        return re.sub(r"\d+$", "", parts[0])
    if unit.startswith("solver"):
        parts = parts[1:]
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1]
    return "own"


def attribute(instances, directions):
    """Unit of every cell: by name, or else by the cells it drives, or else by its drivers"""
    units = {}
    outputs = {}
    inputs = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for cell, name, pins in instances:
        if classify(cell) == "physical":
            continue
        if cell not in directions:
            raise InputError(f"cell {cell} has no pins in the Liberty files")
        units[name] = unit_by_name(name)
        outputs[name] = []
        inputs[name] = []
        for pin, bits in pins:
            way = directions[cell].get(pin)
            if way not in ("input", "output"):
                raise InputError(f"pin {pin} of {cell} has no direction in the Liberty files")
            for bit in bits:
                (outputs if way == "output" else inputs)[name].append(bit)
                (drivers if way == "output" else loads)[bit].append(name)

    # Hand each inserted cell to the unit it serves, through chains of them
    pending = [name for name, unit in units.items() if unit is None]
    for neighbours, ends in ((loads, outputs), (drivers, inputs)):
        changed = True
        while changed:
            changed = False
            for name in pending:
                if units[name] is not None:
                    continue
                votes = collections.Counter(units[other] for bit in ends[name] for other in neighbours[bit]
                                            if units[other] is not None)
                if votes:
                    units[name] = max(sorted(votes), key=votes.__getitem__)
                    changed = True
    return units, sum(name in units and units[name] is None for name in pending), len(pending)


def count(path, directions):
    print(f"unit_size: reading {path}", flush=True)
    instances, _, _ = read_pins(path)
    units, left, inserted = attribute(instances, directions)
    rows = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(collections.Counter)
    for cell, name, _ in instances:
        if name not in units:
            continue
        kind = classify(cell)
        unit = units[name] or "not attributed"
        row = rows[unit]
        if kind == "macro":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["registers"] += bool(REGISTER.match(cell))
        row["buffers"] += bool(BUFFER.match(cell))
        row["ties"] += bool(TIE.match(cell))
        parts[unit][part_of(name, unit)] += 1
    print(f"unit_size: {inserted} cells without a unit in their name, {inserted - left} of them "
          f"handed to the unit they serve", flush=True)
    return rows, parts


def order(rows):
    def key(unit):
        label = re.sub(r" \d+$", " {}", unit)
        return (TABLE.index(label) if label in TABLE else len(TABLE), unit)
    return sorted(rows, key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", default="build/synth/bragg_synth.v", help="synthesized netlist")
    parser.add_argument("--placed", default="build/flow/final/bragg.v", help="routed netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lib)
        if not directions:
            raise InputError("no Liberty file given")
        synth, synth_parts = count(arguments.synth, directions)
        placed, _ = count(arguments.placed, directions)
    except (InputError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"unit_size: FAIL {error}", file=sys.stderr)
        return 2
    # Print the table
    columns = ("planned", "synthesized", "registers", "placed", "buffers", "ties")
    print(f"synthesized: {arguments.synth}")
    print(f"placed:      {arguments.placed}")
    print(f"{'unit':<26}" + "".join(f"{column:>12}" for column in columns) + "  largest parts (synthesized)")
    total = collections.Counter()
    for unit in order(set(synth) | set(placed)):
        planned = PLANNED.get(re.sub(r" \d+$", "", unit))
        figures = (planned or 0, synth[unit]["cells"], synth[unit]["registers"], placed[unit]["cells"],
                   placed[unit]["buffers"], placed[unit]["ties"])
        total.update(dict(zip(columns, figures)))
        shares = [f"{part} {number}" for part, number in synth_parts[unit].most_common(4)
                  if number >= 0.05 * synth[unit]["cells"]]
        print(f"{unit:<26}" + "".join(f"{figure:>12}" if figure or column != "planned" else f"{'-':>12}"
                                      for column, figure in zip(columns, figures)) + "  " + ", ".join(shares))
    print(f"{'total':<26}" + "".join(f"{total[column]:>12}" for column in columns))
    print(f"macros: {sum(row['macros'] for row in synth.values())} synthesized, "
          f"{sum(row['macros'] for row in placed.values())} placed")
    print("unit_size: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
