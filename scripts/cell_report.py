#!/usr/bin/env python3
"""Cell counts by unit"""

import argparse
import json
import math
import re
import sys

BANNED = ("sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_dlygate4sd1_1")
ECO_SHARE = 0.05
CELL_PREFIX = "sg13g2_"
MACRO_PREFIX = "RM_IHPSG13_"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
REGISTER = re.compile(r"sg13g2_(s?dfr|sdfbbp|dl[hl])")


class InputError(Exception):
    pass


def tokenize(text, name):
    """Verilog tokens with their line numbers; comments and attributes dropped"""
    pattern = re.compile(r"""
        (?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<mark>[()\[\]{},;:.=#])
    """, re.S | re.X)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise InputError(f"{name}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("word", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def statements(tokens):
    """Split tokens at semicolons outside brackets; module and endmodule stand alone"""
    current = []
    depth = 0
    for token in tokens:
        kind, value, line = token
        if kind == "word" and value == "endmodule" and depth == 0:
            if current:
                raise InputError(f"line {line}: statement not closed before endmodule")
            yield [token]
            continue
        current.append(token)
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
            if depth < 0:
                raise InputError(f"line {line}: unbalanced '{value}'")
        elif value == ";" and depth == 0:
            yield current
            current = []
    if current:
        raise InputError(f"line {current[0][2]}: statement not closed at end of file")


def read_verilog(path):
    """Modules of a structural netlist: {module: [(cell, instance)]}"""
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    modules = {}
    module = None
    for statement in statements(tokens):
        kind, first, line = statement[0]
        words = [value for _, value, _ in statement]
        if first == "module" and module is None:
            module = words[1]
            modules[module] = []
        elif module is None:
            raise InputError(f"{path}:{line}: '{first}' outside a module")
        elif first == "endmodule":
            module = None
        elif first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        elif kind == "word" and len(words) >= 4 and statement[1][0] == "word" and words[2] == "(" and words[-2] == ")":
            modules[module].append((first, words[1], line))
        elif kind == "word" and len(words) >= 4 and words[1] == "#":
            closing = closing_bracket(words, 2)
            if words[closing + 2] != "(" or words[-2] != ")":
                raise InputError(f"{path}:{line}: cannot read the instance of {first}")
            modules[module].append((first, words[closing + 1], line))
        else:
            raise InputError(f"{path}:{line}: cannot read statement '{' '.join(words[:6])}'")
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def closing_bracket(words, start):
    depth = 0
    for index in range(start, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise InputError("unbalanced parameter list")


def flatten(modules, top):
    """(cell, instance path) of every leaf below top"""
    if top not in modules:
        raise InputError(f"top module {top} not found; the file has {', '.join(sorted(modules))}")
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise InputError(f"module {module} instantiates itself")
        for cell, instance, _ in modules[module]:
            path = prefix + instance
            if cell in modules:
                walk(cell, path + ".", depth + 1)
            else:
                leaves.append((cell, path))

    walk(top, "", 0)
    return leaves


def read_def(path):
    """(cell, instance) of every component of a DEF"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    expected = int(match.group(1))
    leaves = []
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"{path}: cannot read component '{entry[:60]}'")
        leaves.append((fields[2], fields[1].replace("\\", "")))
    if len(leaves) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, found {len(leaves)}")
    return leaves


def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w$]+)", chunk)
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", chunk)
            if name and area:
                areas.setdefault(name.group(1), float(area.group(1)))
    if paths and not areas:
        raise InputError("no cell area found in the Liberty files")
    return areas


def read_directions(paths):
    """{cell: {pin: direction}} of the Liberty files, buses by name"""
    directions = {}
    group = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*(?:[^{}]*?\bdirection\s*:\s*"?(\w+))?')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)', chunk)
            if name:
                directions.setdefault(name.group(1), {pin: way for pin, way in group.findall(chunk) if way})
    if paths and not directions:
        raise InputError("no cell pins found in the Liberty files")
    return directions


def expand(words, ranges, where):
    """Bits of a connection: a name, a bit or part select, a concatenation or a constant"""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise InputError(f"{where}: unclosed concatenation")
        bits = []
        part = []
        depth = 0
        for word in words[1:-1] + [","]:
            if word == "," and depth == 0:
                bits += expand(part, ranges, where)
                part = []
                continue
            depth += word in "{[("
            depth -= word in "}])"
            part.append(word)
        return bits
    if re.match(r"\d*'", words[0]) or words[0].isdigit():
        return []
    name = words[0]
    if len(words) == 1:
        return [f"{name}[{index}]" for index in ranges[name]] if name in ranges else [name]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        return [f"{name}[{index}]" for index in span(words[2], words[4])]
    raise InputError(f"{where}: cannot read connection '{' '.join(words)}'")


def span(first, last):
    first, last = int(first), int(last)
    step = -1 if first > last else 1
    return range(first, last + step, step)


def read_pins(path):
    """Instances of a flat netlist as (cell, name, [(pin, bits)]), port bits, and bits joined by assigns"""
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    ranges = {}
    ports = set()
    assigned = []
    instances = []
    modules = 0
    for statement in statements(tokens):
        words = [value for _, value, _ in statement]
        where = f"{path}:{statement[0][2]}"
        if words[0] in ("input", "output", "inout", "wire"):
            names = words[1:-1]
            if names and names[0] == "[":
                ranges.update({name: span(names[1], names[3]) for name in names[5:] if name != ","})
                names = names[5:]
            if words[0] != "wire":
                ports.update(bit for name in names if name != "," for bit in expand([name], ranges, where))
        elif words[0] == "assign":
            equal = words.index("=")
            assigned.append(expand(words[1:equal], ranges, where) + expand(words[equal + 1:-1], ranges, where))
        elif words[0] == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{where}: more than one module; the netlist must be flat")
        elif words[0] in ("endmodule", "supply0", "supply1"):
            continue
        elif len(words) >= 5 and words[2] == "(":
            pins = []
            index = 3
            while index < len(words) - 2:
                if words[index] != ".":
                    raise InputError(f"{where}: instance {words[1]} has a connection by position")
                depth = 0
                end = index + 2
                while True:
                    depth += words[end] == "("
                    depth -= words[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins.append((words[index + 1], expand(words[index + 3:end], ranges, where)))
                index = end + 1
                if words[index] == ",":
                    index += 1
            instances.append((words[0], words[1], pins))
        else:
            raise InputError(f"{where}: cannot read statement '{' '.join(words[:6])}'")
    if not instances:
        raise InputError(f"{path}: no instance found")
    return instances, ports, assigned


def unit_of(path, depth=1):
    """Instance path down to its depth-th u_ level, clock gates together, or top"""
    parts = re.split(r"\.(?![^\[]*\])", path)
    found = 0
    unit = "top"
    for index, part in enumerate(parts[:-1]):
        if part.endswith("_gate"):
            return "clock gates"
        if part.startswith("u_"):
            unit = ".".join(parts[:index + 1])
            found += 1
            if found == depth:
                break
    return unit


def classify(cell):
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if not cell.startswith(CELL_PREFIX):
        raise InputError(f"cell {cell} is neither a standard cell nor a memory")
    if PHYSICAL.match(cell):
        return "physical"
    if TIE.match(cell):
        return "tie"
    if BUFFER.match(cell):
        return "buffer"
    return "logic"


def count(leaves, areas, depth):
    units = {}
    for cell, path in leaves:
        kind = classify(cell)
        row = units.setdefault(unit_of(path, depth), {
            "cells": 0, "logic": 0, "buffers": 0, "ties": 0, "registers": 0,
            "banned": 0, "macros": 0, "physical": 0, "cell_um2": 0.0, "macro_um2": 0.0})
        if areas and cell not in areas and kind != "physical":
            raise InputError(f"cell {cell} has no area in the Liberty files")
        if kind == "macro":
            row["macros"] += 1
            row["macro_um2"] += areas.get(cell, 0.0)
        elif kind == "physical":
            row["physical"] += 1
        else:
            row["cells"] += 1
            row[{"logic": "logic", "buffer": "buffers", "tie": "ties"}[kind]] += 1
            row["registers"] += bool(REGISTER.match(cell))
            row["banned"] += cell in BANNED
            row["cell_um2"] += areas.get(cell, 0.0)
    return units


def eco_budget(leaves, total_cells):
    by_cell = {name: 0 for name in BANNED}
    for cell, _ in leaves:
        if cell in by_cell:
            by_cell[cell] += 1
    gates = sum(number for name, number in by_cell.items() if "dlygate" not in name)
    delays = by_cell["sg13g2_dlygate4sd1_1"]
    budget = math.floor(ECO_SHARE * total_cells)
    return {"banned": by_cell, "budget": budget, "changes_at_most": 3 * gates + delays,
            "changes_at_least": 2 * gates + delays}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog or DEF")
    parser.add_argument("--top", default="bragg")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--depth", type=int, default=1, help="levels of u_ instances that a unit spans")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--check", action="store_true", help="fail when the banned cells could exceed the ECO budget")
    parser.add_argument("--no-banned", action="store_true", help="fail on any banned instance (a design built on the updated kit)")
    arguments = parser.parse_args()

    try:
        print(f"cell_report: reading {arguments.netlist}", flush=True)
        if arguments.netlist.endswith((".def", ".def.gz")):
            leaves = read_def(arguments.netlist)
        else:
            leaves = flatten(read_verilog(arguments.netlist), arguments.top)
        areas = read_areas(arguments.lib)
        units = count(leaves, areas, arguments.depth)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"cell_report: FAIL {error}", file=sys.stderr)
        return 2
    if not any(row["cells"] for row in units.values()):
        print("cell_report: FAIL no standard cell found", file=sys.stderr)
        return 2

    columns = ("cells", "logic", "buffers", "ties", "registers", "banned", "macros", "cell_um2")
    total = {column: sum(row[column] for row in units.values()) for column in columns + ("physical", "macro_um2")}
    width = max(24, max(len(name) for name in units) + 2)
    print(f"{'unit':<{width}}" + "".join(f"{column:>11}" for column in columns))
    for name in sorted(units):
        row = units[name]
        print(f"{name:<{width}}" + "".join(f"{row[column]:>11.0f}" for column in columns))
    print(f"{'total':<{width}}" + "".join(f"{total[column]:>11.0f}" for column in columns))
    print(f"macro area {total['macro_um2']:.0f} um2, physical cells {total['physical']}")

    eco = eco_budget(leaves, total["cells"])
    print("banned: " + ", ".join(f"{name} {number}" for name, number in eco["banned"].items()))
    print(f"ECO budget: {eco['budget']} changed instances (5% of {total['cells']} standard cells); "
          f"replacing the banned cells changes {eco['changes_at_least']} to {eco['changes_at_most']}")
    over = eco["changes_at_most"] > eco["budget"]

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "units": units, "total": total, "eco": eco}, handle, indent=1)
    if over:
        print("cell_report: the banned cells may exceed the ECO budget", file=sys.stderr)
        if arguments.check:
            return 1
    banned = sum(eco["banned"].values())
    if arguments.no_banned and banned:
        print(f"cell_report: FAIL {banned} banned instances in a design built on the updated kit", file=sys.stderr)
        return 1
    print("cell_report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
