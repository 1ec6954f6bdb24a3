#!/usr/bin/env python3
"""Late kit update"""

import argparse
import itertools
import json
import os
import re
import sys

COUPLING_RISE = 0.15
SCALED_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
NAMED_BANNED = ("sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_dlygate4sd1_1")
COUPLED_FAMILIES = ("OVER", "UNDER", "OVERUNDER")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOLERANCE_UM = 1e-6
REFERENCE_SLEW_NS = 0.1


class InputError(Exception):
    pass


def platform_file(name):
    flow = os.environ.get("FLOW_HOME")
    return os.path.join(flow, "platforms", "ihp-sg13g2", name) if flow else None


def kit_liberty(corner):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    return os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")


def read_text(path):
    if not path:
        raise InputError("an input path is not set (FLOW_HOME or PDK_ROOT missing)")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from error


# Technology LEF

def read_routing_layers(path):
    """Routing layers in stack order, with their minimum width and spacing"""
    layers = []
    current = None
    in_spacing_table = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if line.startswith("LAYER ") and len(words) >= 2 and current is None:
            current = {"name": words[1], "routing": False, "width": None, "spacing": None, "line": number}
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            if current["routing"]:
                if current["width"] is None or current["spacing"] is None:
                    raise InputError(f"{path}:{current['line']}: layer {current['name']} lacks WIDTH or SPACING")
                layers.append(current)
            current = None
            in_spacing_table = False
            continue
        if words[0] == "TYPE":
            current["routing"] = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" and not in_spacing_table:
            current["width"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            in_spacing_table = True
        elif words[0] == "SPACING" and current["spacing"] is None and re.fullmatch(NUMBER, words[1]):
            current["spacing"] = float(words[1])
        elif in_spacing_table and words[0] == "WIDTH":
            if current["spacing"] is None:
                current["spacing"] = float(words[2])
            if ";" in words:
                in_spacing_table = False
    if current is not None:
        raise InputError(f"{path}: layer {current['name']} is not closed")
    if not layers:
        raise InputError(f"{path}: no routing layer found")
    return layers


# Extraction rules

def read_rules(path):
    """Every line of an OpenRCX rules file, with its tables; any line not understood stops the run"""
    text = read_text(path)
    lines = text.split("\n")
    title = next((line for line in lines if line.strip()), "")
    if not title.startswith("Extraction Rules for OpenRCX"):
        raise InputError(f"{path}:1: not an OpenRCX rules file (title '{title[:40]}')")

    tables = {}
    layer_count = None
    model = None
    family = None
    key = None
    header = None
    table = None
    rows_left = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path}:{number}"
        if rows_left:
            if words == ["END", "DIST"]:
                raise InputError(f"{where}: table {table['name']} ends after {len(table['rows'])} "
                                 f"of {table['count']} rows")
            if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
                raise InputError(f"{where}: expected 4 numbers in a DIST row, found '{line.strip()}'")
            table["rows"].append({"line": number - 1, "values": [float(word) for word in words]})
            rows_left -= 1
            continue
        if not words or line.startswith("Extraction Rules for OpenRCX"):
            continue
        if words == ["END", "DIST"]:
            if table is None or table["closed"]:
                raise InputError(f"{where}: END DIST without a table")
            table["closed"] = True
            continue
        if table is not None and not table["closed"]:
            raise InputError(f"{where}: table of {table['name']} has {len(table['rows'])} of {table['count']} rows "
                             f"and no END DIST")
        if words[0] == "DIAGMODEL" and len(words) == 2 and words[1] in ("ON", "OFF"):
            continue
        if words[0] == "LayerCount" and len(words) == 2 and words[1].isdigit():
            layer_count = int(words[1])
            continue
        if words[0] == "DensityRate" and len(words) >= 2:
            continue
        if words[0] == "DensityModel" and len(words) == 2 and words[1].isdigit():
            if model is not None:
                raise InputError(f"{where}: a second density model; this script reads one")
            model = int(words[1])
            continue
        if words[:2] == ["END", "DensityModel"]:
            model = "closed"
            continue
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", line.strip())
        if match:
            family = (int(match.group(1)), match.group(2))
            continue
        match = re.fullmatch(r"WIDTH Table (\d+) entries:((?:\s+" + NUMBER + r")*)\s*", line)
        if match:
            if family is None:
                raise InputError(f"{where}: WIDTH table outside a Metal section")
            entries = match.group(2).split()
            if len(entries) != int(match.group(1)):
                raise InputError(f"{where}: WIDTH table lists {len(entries)} of {match.group(1)} entries")
            continue
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?", line.strip())
        if match:
            metal, kind, first, second = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4)
            if second is not None and kind != "OVER":
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            if second is not None:
                key = (metal, "OVERUNDER", first, int(second))
            elif kind == "UNDER":
                key = (metal, kind, None, first)
            else:
                key = (metal, kind, first, None)
            if family is None or family[0] != metal or family[1] != key[1]:
                raise InputError(f"{where}: '{line.strip()}' is outside its Metal {metal} {key[1]} section")
            header = line.strip()
            table = None
            continue
        match = re.fullmatch(r"DIST count (\d+) width (" + NUMBER + r")", line.strip())
        if match:
            if key is None:
                raise InputError(f"{where}: DIST table without a Metal header")
            width = float(match.group(2))
            name = f"{header} width {width:g}"
            table = {"name": name, "key": key, "width": width, "count": int(match.group(1)), "rows": [],
                     "closed": False}
            tables.setdefault(key, []).append(table)
            rows_left = table["count"]
            continue
        raise InputError(f"{where}: cannot read '{line.strip()}'")
    if rows_left or (table is not None and not table["closed"]):
        raise InputError(f"{path}: the file ends inside a DIST table")
    if layer_count is None or model != "closed":
        raise InputError(f"{path}: LayerCount or the closing END DensityModel is missing")
    return {"path": path, "lines": lines, "layer_count": layer_count, "tables": tables}


def minimum_entry(rules, key, width, spacing):
    """The row at minimum spacing of the minimum-width table under key"""
    for table in rules["tables"].get(key, []):
        if abs(table["width"] - width) > TOLERANCE_UM:
            continue
        for row in table["rows"]:
            if abs(row["values"][0] - spacing) < TOLERANCE_UM:
                return table, row
    return None, None


def coupling_shares(rules, layers):
    """Share of lateral coupling in the total capacitance at minimum width and spacing, per scaled layer"""
    names = [layer["name"] for layer in layers]
    if rules["layer_count"] != len(layers):
        raise InputError(f"{rules['path']}: LayerCount {rules['layer_count']} against {len(layers)} routing layers "
                         "in the technology LEF")
    shares = {}
    for name in SCALED_LAYERS:
        if name not in names:
            raise InputError(f"layer {name} is not a routing layer of the technology LEF")
        metal = names.index(name) + 1
        if metal < 2 or metal >= len(layers):
            raise InputError(f"layer {name} has no routing layer on both sides")
        layer = layers[metal - 1]
        width, spacing = layer["width"], layer["spacing"]
        between = (metal, "OVERUNDER", metal - 1, metal + 1)
        alone = (metal, "OVER", 0, None)
        entries = {}
        for label, key in (("between", between), ("alone", alone)):
            table, row = minimum_entry(rules, key, width, spacing)
            if row is None:
                raise InputError(f"{rules['path']}: no entry at width {width:g} and spacing {spacing:g} "
                                 f"for Metal {metal} {key[1]} {key[2]}{'' if key[3] is None else f' UNDER {key[3]}'}")
            entries[label] = (table, row)
        coupling = entries["between"][1]["values"][1]
        fringe = entries["between"][1]["values"][2]
        ground = entries["alone"][1]["values"][2]
        if coupling <= 0 or fringe <= 0 or ground <= 0:
            raise InputError(f"{rules['path']}:{entries['between'][1]['line'] + 1}: {name} has no coupling "
                             "or no fringe at minimum spacing")
        share = coupling / (coupling + fringe)

        spread = []
        coupled_spacings = set()
        for key, tables in rules["tables"].items():
            if key[0] != metal or key[1] not in COUPLED_FAMILIES:
                continue
            for table in tables:
                if abs(table["width"] - width) > TOLERANCE_UM:
                    continue
                for row in table["rows"]:
                    sep, cc, fr = row["values"][:3]
                    if cc > 0:
                        coupled_spacings.add(round(sep, 6))
                    if abs(sep - spacing) < TOLERANCE_UM and cc + fr > 0:
                        spread.append(cc / (cc + fr))
        lumped = {}
        for label in ("between", "alone"):
            table = entries[label][0]
            row = next((row for row in table["rows"] if row["values"][1] == 0), None)
            if row is None:
                continue
            lumped_fringe = row["values"][2]
            lumped_ground = table["ground"]["fringe"]
            lumped[label] = {"table": table["name"], "line": row["line"] + 1, "spacing_um": row["values"][0],
                             "fringe": lumped_fringe, "ground": lumped_ground,
                             "ground_spacing_um": table["ground"]["spacing_um"],
                             "neighbour": lumped_fringe - lumped_ground,
                             "updated": lumped_ground + (lumped_fringe - lumped_ground) * (1 + COUPLING_RISE)}
        shares[name] = {
            "metal": metal, "width_um": width, "spacing_um": spacing, "lumped": lumped,
            "between": entries["between"][0]["name"], "between_line": entries["between"][1]["line"] + 1,
            "alone": entries["alone"][0]["name"], "alone_line": entries["alone"][1]["line"] + 1,
            "coupling": coupling, "ground": ground, "crossover": fringe - ground, "total": coupling + fringe,
            "share": share, "scale": 1 + COUPLING_RISE * share,
            "share_alone": entries["alone"][1]["values"][1]
            / (entries["alone"][1]["values"][1] + ground),
            "share_min": min(spread), "share_max": max(spread),
            "coupled_spacings_um": sorted(coupled_spacings),
        }
    return shares


def scaled_metals(layers):
    names = [layer["name"] for layer in layers]
    missing = [name for name in SCALED_LAYERS if name not in names]
    if missing:
        raise InputError(f"layer {missing[0]} is not a routing layer of the technology LEF")
    return {names.index(name) + 1: name for name in SCALED_LAYERS}


def neighbour_fringe(rules, metals):
    """Ground part of each coupled table of the scaled layers, below which the fringe column holds no coupling"""
    for key, tables in rules["tables"].items():
        if key[0] not in metals or key[1] not in COUPLED_FAMILIES:
            continue
        for table in tables:
            rows = table["rows"]
            for before, after in zip(rows, rows[1:]):
                where = f"{rules['path']}:{after['line'] + 1}"
                if after["values"][0] <= before["values"][0]:
                    raise InputError(f"{where}: table {table['name']} does not rise in spacing")
                # A coupled row after a lumped one leaves no rule for which fringe holds the neighbour.
                if after["values"][1] > 0 and before["values"][1] == 0:
                    raise InputError(f"{where}: table {table['name']} has coupling at {after['values'][0]:g} um "
                                     f"after a row without coupling at {before['values'][0]:g} um")
            lumped = [row for row in rows if row["values"][1] == 0]
            if lumped:
                ground = min(lumped, key=lambda row: row["values"][2])
                table["ground"] = {"fringe": ground["values"][2], "spacing_um": ground["values"][0]}


def scaled_rules(rules, shares, title):
    """The rules text with the lateral coupling of the scaled layers raised, from its own column or the fringe"""
    metals = {share["metal"] for share in shares.values()}
    lines = list(rules["lines"])
    coupling_changed = 0
    fringe_changed = 0
    for key, tables in rules["tables"].items():
        if key[0] not in metals or key[1] not in COUPLED_FAMILIES:
            continue
        for table in tables:
            for row in table["rows"]:
                values = row["values"]
                fields = lines[row["line"]].split()
                if values[1] > 0:
                    fields[1] = f"{values[1] * (1 + COUPLING_RISE):g}"
                    coupling_changed += 1
                elif values[2] > table["ground"]["fringe"]:
                    ground = table["ground"]["fringe"]
                    fields[2] = f"{ground + (values[2] - ground) * (1 + COUPLING_RISE):g}"
                    fringe_changed += 1
                else:
                    continue
                lines[row["line"]] = " ".join(fields)
    start = next(index for index, line in enumerate(lines) if line.strip())
    lines[start] = title
    return "\n".join(lines), coupling_changed, fringe_changed


# Placement-stage RC

def scaled_set_rc(path, shares, title):
    """The per-layer RC script with the capacitance of the scaled layers raised"""
    output = [title]
    wire_scale = max(share["scale"] for share in shares.values())
    found = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            output.append(line)
            continue
        words = stripped.split()
        head = words[:2] if words[0] == "set_wire_rc" else words[:1]
        options = dict(zip(words[len(head)::2], words[len(head) + 1::2]))
        readable = (len(words) - len(head)) % 2 == 0 and all(
            re.fullmatch(NUMBER, value) for name, value in options.items() if name in ("-resistance", "-capacitance"))
        if words[0] == "set_layer_rc" and readable and "-layer" in options:
            scale = shares[options["-layer"]]["scale"] if options["-layer"] in shares else None
            found.add(options["-layer"])
        elif words[0] == "set_layer_rc" and readable and "-via" in options:
            scale = None
        elif head in (["set_wire_rc", "-signal"], ["set_wire_rc", "-clock"]) and readable:
            scale = wire_scale
        else:
            raise InputError(f"{path}:{number}: cannot read '{stripped}'")
        if scale is None:
            output.append(line)
            continue
        if "-capacitance" not in options:
            raise InputError(f"{path}:{number}: no capacitance in '{stripped}'")
        options["-capacitance"] = f"{float(options['-capacitance']) * scale:.5E}"
        output.append(" ".join(head + [f"{name} {value}" for name, value in options.items()]))
    missing = set(shares) - found
    if missing:
        raise InputError(f"{path}: no set_layer_rc for {', '.join(sorted(missing))}")
    return "\n".join(output) + "\n", wire_scale


# Liberty

def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [match.group() for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', text)]


def read_liberty(path):
    """Cells with their area, pins, output functions and delay tables"""
    tokens = liberty_tokens(path)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following == "(":
            if ")" not in tokens[index + 2:index + 10000]:
                raise InputError(f"{path}: unclosed bracket after '{token}'")
            end = tokens.index(")", index + 2)
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                index = end + 1
            continue
        raise InputError(f"{path}: cannot read Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group")

    cells = {}
    for group in libraries[0]["groups"]:
        if group["type"] != "cell":
            continue
        pins = {}
        for pin in group["groups"]:
            if pin["type"] != "pin":
                continue
            delays = []
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                for table in timing["groups"]:
                    if table["type"] in ("cell_rise", "cell_fall") and "values" in table["attrs"]:
                        delays.append(delay_table(path, group["args"][0], table))
            pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction"),
                                    "function": pin["attrs"].get("function"), "delays": delays,
                                    "three_state": "three_state" in pin["attrs"],
                                    "capacitance": float(pin["attrs"].get("capacitance", "0"))}
        sequential = any(inner["type"] in ("ff", "latch", "statetable") for inner in group["groups"])
        cells[group["args"][0]] = {"area": float(group["attrs"].get("area", "nan")), "pins": pins,
                                   "sequential": sequential}
    if not cells:
        raise InputError(f"{path}: no cell found")
    return cells


def delay_table(path, cell, table):
    try:
        return {"values": [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]],
                "slews": [float(value) for value in table["attrs"]["index_1"][0].split(",")],
                "loads": [float(value) for value in table["attrs"]["index_2"][0].split(",")]}
    except (KeyError, IndexError, ValueError) as error:
        raise InputError(f"{path}: cannot read a delay table of {cell}: {error}") from error


def delay_at(table, slew, load):
    """Bilinear delay inside a table's own range"""
    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            raise InputError(f"{value:g} lies outside a delay table's index {axis[0]:g} to {axis[-1]:g}")
        upper = next(index for index in range(1, len(axis)) if value <= axis[index])
        return upper - 1, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    row, across = bracket(table["slews"], slew)
    column, down = bracket(table["loads"], load)
    values = table["values"]
    top = values[row][column] + (values[row][column + 1] - values[row][column]) * down
    bottom = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * down
    return top + (bottom - top) * across


def worst_delay(cell, output, load):
    return max(delay_at(table, REFERENCE_SLEW_NS, load) for table in cell["pins"][output]["delays"])


def truth_table(function, inputs):
    """Output of a Liberty function for every input combination, inputs[0] as the most significant bit"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise InputError(f"cannot read function '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary(values):
        token = take()
        if token == "!":
            return not primary(values)
        if token == "(":
            value = either(values)
            if take() != ")":
                raise InputError(f"unbalanced brackets in '{function}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise InputError(f"function '{function}' names {token}, which is not an input")
        while peek() == "'":
            take()
            value = not value
        return value

    def both(values):
        value = primary(values)
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary(values) and value
        return value

    def exclusive(values):
        value = both(values)
        while peek() == "^":
            take()
            value = both(values) != value
        return value

    def either(values):
        value = exclusive(values)
        while peek() in ("+", "|"):
            take()
            value = exclusive(values) or value
        return value

    outputs = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        position = 0
        outputs.append(either(dict(zip(inputs, bits))))
        if position != len(tokens):
            raise InputError(f"cannot read function '{function}'")
    return outputs


def single_output(cell):
    """The output and inputs of a combinational cell with one output, else no output"""
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output" and pin["function"]]
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    if len(outputs) != 1 or cell["sequential"] or cell["pins"][outputs[0]]["three_state"]:
        return None, inputs
    return outputs[0], inputs


def four_input_nand_nor(cells):
    """Cells whose output is a NAND or NOR of exactly four inputs, any of them inverted"""
    found = {}
    for name, cell in cells.items():
        output, inputs = single_output(cell)
        if output is None or len(inputs) != 4:
            continue
        table = truth_table(cell["pins"][output]["function"], inputs)
        zeros = [index for index, value in enumerate(table) if not value]
        ones = [index for index, value in enumerate(table) if value]
        # A single zero row is a NAND of literals, unless it is row 0, which makes an OR of plain inputs
        if len(zeros) == 1 and zeros[0] != 0:
            found[name] = "nand"
        elif len(ones) == 1 and ones[0] != len(table) - 1:
            found[name] = "nor"
    return found


def delay_gates(cells):
    """Delay cells, shortest first, each driving its own input at the reference slew"""
    gates = []
    for name, cell in cells.items():
        output, inputs = single_output(cell)
        if output is None or len(inputs) != 1 or "dly" not in name:
            continue
        if truth_table(cell["pins"][output]["function"], inputs) != [False, True]:
            continue
        if not cell["pins"][output]["delays"]:
            raise InputError(f"delay cell {name} has no delay table")
        load = cell["pins"][inputs[0]]["capacitance"]
        gates.append({"cell": name, "area_um2": cell["area"], "load_pf": load,
                      "delay_ns": worst_delay(cell, output, load)})
    if len(gates) < 2:
        raise InputError("the library holds fewer than two delay cells")
    return sorted(gates, key=lambda gate: gate["delay_ns"])


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def two_level(cells, banned, kind):
    """First stage on three inputs and a second stage with one inverted input that together equal the banned cell"""
    first_function = [True] * 7 + [False] if kind == "nand" else [True] + [False] * 7
    second_function = {"nand": [True, False, True, True], "nor": [False, False, True, False]}[kind]
    firsts, seconds = [], []
    for name, cell in cells.items():
        output, inputs = single_output(cell)
        if output is None:
            continue
        function = cell["pins"][output]["function"]
        if len(inputs) == 3 and truth_table(function, inputs) == first_function:
            firsts.append(name)
        if len(inputs) == 2:
            for order in (inputs, inputs[::-1]):
                if truth_table(function, order) == second_function:
                    seconds.append((name, order))
                    break
    if not firsts or not seconds:
        raise InputError(f"no two-level form for {banned} in the library")
    first = min(firsts, key=lambda name: (cells[name]["area"], name))
    fitting = [entry for entry in seconds if drive(entry[0]) <= drive(banned)] or seconds
    second, order = max(fitting, key=lambda entry: (drive(entry[0]), -cells[entry[0]]["area"]))

    # Prove the composition: the first stage feeds the inverted input, the fourth input the other
    banned_output, banned_inputs = single_output(cells[banned])
    expected = truth_table(cells[banned]["pins"][banned_output]["function"], banned_inputs)
    first_output, first_inputs = single_output(cells[first])
    second_output, _ = single_output(cells[second])
    for index, bits in enumerate(itertools.product((False, True), repeat=4)):
        middle = first_function[bits[0] * 4 + bits[1] * 2 + bits[2]]
        result = second_function[middle * 2 + bits[3]]
        if result != expected[index]:
            raise InputError(f"{first} and {second} do not compose to {banned}")
    load = cells[second]["pins"][order[0]]["capacitance"]
    return {"first": first, "first_inputs": first_inputs, "first_output": first_output,
            "first_ns": worst_delay(cells[first], first_output, load),
            "second": second, "second_inverted": order[0], "second_plain": order[1], "second_output": second_output,
            "banned_inputs": banned_inputs, "banned_output": banned_output}


def kit_cells_tcl(command, banned, replacements, delays, next_delay, stage_ns):
    lines = [f"# Generated by {command}", f"set eco_banned {{{' '.join(banned)}}}", "set eco_two_level {"]
    for name, form in replacements.items():
        lines.append(f"    {name} {{first {form['first']} second {form['second']} "
                     f"inverted {form['second_inverted']} plain {form['second_plain']} "
                     f"inputs {{{' '.join(form['banned_inputs'])}}}}}")
    lines.append("}")
    lines.append(f"set eco_delay_next {{{delays[0]['cell']} {next_delay}}}")
    lines.append(f"set eco_first_stage_ns {stage_ns:.4f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", default=platform_file("rcx_patterns.rules"), help="OpenRCX rules of the kit")
    parser.add_argument("--set-rc", default=platform_file("setRC.tcl"), help="placement-stage RC of the kit")
    parser.add_argument("--tech-lef", default=platform_file("lef/sg13g2_tech.lef"))
    parser.add_argument("--liberty", action="append", help="standard-cell Liberty, slow corner first")
    parser.add_argument("--out", required=True, help="folder for the updated views")
    arguments = parser.parse_args()
    libraries = arguments.liberty or [kit_liberty(corner) for corner in
                                      ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]
    command = "eco/kit_update.py"

    try:
        print(f"kit_update: reading {arguments.tech_lef}", flush=True)
        layers = read_routing_layers(arguments.tech_lef)
        print(f"kit_update: reading {arguments.rules}", flush=True)
        rules = read_rules(os.path.realpath(arguments.rules) if arguments.rules else None)
        neighbour_fringe(rules, scaled_metals(layers))
        shares = coupling_shares(rules, layers)
        rules_text, coupling_changed, fringe_changed = scaled_rules(
            rules, shares, f"Extraction Rules for OpenRCX, generated by {command} from {rules['path']} "
            f"with lateral coupling on {', '.join(SCALED_LAYERS)} times {1 + COUPLING_RISE:g}, "
            "in the fringe beyond the coupled rows too")
        print(f"kit_update: reading {arguments.set_rc}", flush=True)
        set_rc_text, wire_scale = scaled_set_rc(
            arguments.set_rc, shares, f"# Generated by {command} from {arguments.set_rc}")

        cell_sets = []
        for path in libraries:
            print(f"kit_update: reading {path}", flush=True)
            cell_sets.append(read_liberty(path))
        cells = cell_sets[0]
        gates = four_input_nand_nor(cells)
        delays = delay_gates(cells)
        banned = sorted(gates) + [delays[0]["cell"]]
        for path, other in zip(libraries[1:], cell_sets[1:]):
            if set(other) != set(cells):
                raise InputError(f"{path} and {libraries[0]} hold different cells")
        replacements = {name: two_level(cells, name, kind) for name, kind in sorted(gates.items())}
    except InputError as error:
        print(f"kit_update: FAIL {error}", file=sys.stderr)
        return 2

    # Placement-stage and extraction figures
    print(f"{'layer':8} {'coupling':>10} {'ground':>10} {'crossover':>10} {'total':>10} {'share':>6} {'scale':>6}"
          "  entries (pF/um)")
    for name, share in shares.items():
        print(f"{name:8} {share['coupling']:10.4e} {share['ground']:10.4e} {share['crossover']:10.4e} "
              f"{share['total']:10.4e} {share['share']:6.3f} {share['scale']:6.4f}  "
              f"{share['between']} line {share['between_line']}, {share['alone']} line {share['alone_line']}")
    for name, share in shares.items():
        print(f"{name}: share {share['share_min']:.3f} to {share['share_max']:.3f} over its tables at "
              f"{share['spacing_um']:g} um, {share['share_alone']:.3f} alone; coupling rows at "
              f"{', '.join(f'{value:g}' for value in share['coupled_spacings_um'])} um")
    print(f"{'layer':8} {'spacing':>7} {'fringe':>10} {'ground':>10} {'neighbour':>10} {'updated':>10} {'rise':>6}"
          "  table (pF/um)")
    for name, share in shares.items():
        for entry in share["lumped"].values():
            print(f"{name:8} {entry['spacing_um']:7g} {entry['fringe']:10.4e} {entry['ground']:10.4e} "
                  f"{entry['neighbour']:10.4e} {entry['updated']:10.4e} {entry['updated'] / entry['fringe'] - 1:6.1%}  "
                  f"{entry['table']} line {entry['line']}, ground at {entry['ground_spacing_um']:g} um")
    print(f"set_wire_rc capacitance scale {wire_scale:.4f} (largest layer scale)")
    print(f"rules: {coupling_changed} coupling entries and {fringe_changed} fringe entries raised by "
          f"{COUPLING_RISE:.0%} in their coupling part")

    # Cell figures
    named = set(NAMED_BANNED)
    print("four-input NAND and NOR cells: " + ", ".join(f"{name} ({kind})" for name, kind in sorted(gates.items())))
    print("delay cells, shortest first: " + ", ".join(
        f"{gate['cell']} {gate['delay_ns']:.3f} ns" for gate in delays)
        + f" (at {REFERENCE_SLEW_NS:g} ns input slew, each driving its own input)")
    print(f"banned: {' '.join(banned)}")
    if set(banned) != named:
        print(f"kit_update: note: the library gives {', '.join(sorted(set(banned) ^ named))} "
              "beyond or short of the named cells", flush=True)
    for name, form in replacements.items():
        print(f"{name} -> {form['first']} ({', '.join(form['banned_inputs'][:3])}) into "
              f"{form['second']}.{form['second_inverted']}, {form['banned_inputs'][3]} on "
              f"{form['second']}.{form['second_plain']}")
    next_delay = delays[1]["cell"]
    print(f"{delays[0]['cell']} -> {next_delay}, {delays[1]['delay_ns'] - delays[0]['delay_ns']:+.3f} ns")
    stage_ns = max(form["first_ns"] for form in replacements.values())
    for name, form in replacements.items():
        print(f"{name}: added stage {form['first']} {form['first_ns']:.3f} ns "
              f"(at {REFERENCE_SLEW_NS:g} ns input slew, driving {form['second']}.{form['second_inverted']})")

    # Write the updated views
    # Sign-off applies its corner spread only to rules under the kit's file name,
    # so the updated rules keep that name in a folder of their own.
    rules_file = os.path.join("openrcx", os.path.basename(rules["path"]))
    os.makedirs(os.path.join(arguments.out, "openrcx"), exist_ok=True)
    outputs = {
        "dont_use.txt": f"# Generated by {command} from {libraries[0]}\n" + "\n".join(banned) + "\n",
        "set_rc.tcl": set_rc_text,
        rules_file: rules_text,
        "kit_cells.tcl": kit_cells_tcl(command, banned, replacements, delays, next_delay, stage_ns),
        "kit_update.json": json.dumps({
            "generated_by": command, "rules": rules["path"], "set_rc": arguments.set_rc,
            "tech_lef": arguments.tech_lef, "liberty": libraries, "coupling_rise": COUPLING_RISE,
            "layers": shares, "wire_scale": wire_scale, "rules_file": rules_file,
            "coupling_entries_raised": coupling_changed, "fringe_entries_raised": fringe_changed,
            "banned": banned, "four_input": gates, "delay_cells": delays, "next_delay_cell": next_delay,
            "replacements": replacements, "first_stage_ns": stage_ns}, indent=2) + "\n",
    }
    for name, text in outputs.items():
        with open(os.path.join(arguments.out, name), "w", encoding="utf-8") as handle:
            handle.write(text)
        print(f"kit_update: wrote {os.path.join(arguments.out, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
