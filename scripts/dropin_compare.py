#!/usr/bin/env python3
"""Drop-in comparison of two hand-offs"""

import argparse
import csv
import math
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RECLOSURE_FIELDS = ["corner", "pin", "arc", "edge", "related_pin", "release_ns", "revision_ns", "reason"]
REPORT_FIELDS = ["corner", "pin", "arc", "edge", "related_pin", "release_ns", "revision_ns", "difference_ns", "listed"]
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "VIA", "CLASS", "MUSTJOIN",
                  "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "END"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from error


def number(text, where):
    try:
        value = float(text)
    except ValueError as error:
        raise InputError(f"{where}: '{text}' is no number") from error
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is no finite number")
    return value


# Abstract

def read_lef(path, top):
    """Size of the macro, and each pin's shapes and antenna figures"""
    lines = read_text(path).splitlines()
    size = None
    placement = []
    pins = {}
    name = None
    model = "OXIDE1"
    in_macro = False
    in_obstruction = False
    for number_of_line, raw in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if not in_macro:
            if words[:2] == ["MACRO", top]:
                in_macro = True
            continue
        if name is None:
            if in_obstruction:
                in_obstruction = words != ["END"]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{where}: cannot read '{raw.strip()}'")
                size = (number(words[1], where), number(words[3], where))
            elif words[0] in ("ORIGIN", "FOREIGN"):
                if words[-1] != ";":
                    raise InputError(f"{where}: cannot read '{raw.strip()}'")
                placement.append(" ".join(words[:-1]))
            elif words[0] == "PIN" and len(words) == 2:
                name = words[1]
                if name in pins:
                    raise InputError(f"{where}: pin {name} is given twice")
                pins[name] = {"shapes": [], "antenna": {}}
                layer = None
                model = "OXIDE1"
            elif words == ["END", top]:
                break
            continue

        # Read one statement of a pin
        if words == ["END", name]:
            name = None
            continue
        pin = pins[name]
        if words[0].startswith("ANTENNA"):
            if words[-1] != ";":
                raise InputError(f"{where}: cannot read '{raw.strip()}'")
            if words[0] == "ANTENNAMODEL":
                if len(words) != 3:
                    raise InputError(f"{where}: cannot read '{raw.strip()}'")
                model = words[1]
                continue
            if len(words) not in (3, 5) or (len(words) == 5 and words[2] != "LAYER"):
                raise InputError(f"{where}: cannot read '{raw.strip()}'")
            figure_layer = words[3] if len(words) == 5 else "-"
            key = (words[0], model if words[0].startswith(("ANTENNAGATE", "ANTENNAMAX")) else "-", figure_layer)
            pin["antenna"][key] = number(words[1], where)
            continue
        bare = words[0] in ("PORT", "END")
        if words[0] not in PIN_STATEMENTS or raw.count(";") != (0 if bare else 1) or (bare and len(words) != 1) \
                or (not bare and words[-1] != ";"):
            raise InputError(f"{where}: cannot read '{raw.strip()}' in pin {name}")
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            coordinates = tuple(f"{round(number(word, where), 4):g}" for word in words[1:-1])
            pin["shapes"].append((layer, words[0], coordinates))
        elif words[0] == "VIA":
            pin["shapes"].append((layer, words[0], tuple(words[1:-1])))
        elif words[0] in ("DIRECTION", "USE", "SHAPE", "CLASS"):
            pin["shapes"].append((words[0], " ".join(words[1:-1])))
    if not in_macro:
        raise InputError(f"{path}: no macro {top}")
    if name is not None:
        raise InputError(f"{path}: pin {name} has no END")
    if size is None or not pins:
        raise InputError(f"{path}: macro {top} gives no size or no pin")
    for pin in pins.values():
        pin["shapes"].sort(key=str)
    return (size, placement), pins


def show_shapes(shapes):
    return " ".join(f"{shape[0]} {shape[1]} ({' '.join(shape[2])})"
                    for shape in shapes if len(shape) == 3) or "no shape"


def gate_areas(pin):
    """Largest gate area of a pin for each oxide model"""
    areas = {}
    for (kind, model, _layer), value in pin["antenna"].items():
        if kind == "ANTENNAGATEAREA":
            areas[model] = max(areas.get(model, 0.0), value)
    return areas


def compare_pins(reference, result, faults):
    """Shapes and gate areas of every pin, and a list of other antenna changes"""
    (reference_size, reference_placement), reference_pins = reference
    (result_size, result_placement), result_pins = result
    if reference_size != result_size:
        faults.append(f"macro size is {result_size[0]:g} x {result_size[1]:g} um, not {reference_size[0]:g} x {reference_size[1]:g} um")
    if reference_placement != result_placement:
        faults.append(f"macro has '{'; '.join(result_placement)}', not '{'; '.join(reference_placement)}'")
    others = {}
    for name in sorted(set(reference_pins) | set(result_pins)):
        if name not in result_pins:
            faults.append(f"pin {name} is missing")
            continue
        if name not in reference_pins:
            faults.append(f"pin {name} is new")
            continue
        before = reference_pins[name]
        after = result_pins[name]
        if before["shapes"] != after["shapes"]:
            before_other = [shape for shape in before["shapes"] if len(shape) == 2]
            after_other = [shape for shape in after["shapes"] if len(shape) == 2]
            if before_other != after_other:
                faults.append(f"pin {name} differs in {', '.join(' '.join(shape) for shape in after_other)},"
                              f" where release 1.2 has {', '.join(' '.join(shape) for shape in before_other)}")
            else:
                faults.append(f"pin {name} moved: {show_shapes(after['shapes'])} in revision B,"
                              f" {show_shapes(before['shapes'])} in release 1.2")

        # Hold each gate area to at least release 1.2's
        before_areas = gate_areas(before)
        after_areas = gate_areas(after)
        for model, area in sorted(before_areas.items()):
            if after_areas.get(model, 0.0) < area:
                faults.append(f"pin {name} has antenna gate area {after_areas.get(model, 0.0):g} um2 ({model}),"
                              f" smaller than release 1.2's {area:g} um2")
        for key in set(before["antenna"]) | set(after["antenna"]):
            if key[0] != "ANTENNAGATEAREA" and before["antenna"].get(key) != after["antenna"].get(key):
                others.setdefault(key[0], set()).add(name)
    return others


def read_order(path):
    rows = []
    header = None
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.strip().split(",")
        if header is None:
            header = fields
            if header != ["order", "pin", "direction", "edge", "layer", "position_um"]:
                raise InputError(f"{path}:{number_of_line}: no pin order header")
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{number_of_line}: cannot read '{line.strip()}'")
        fields[5] = f"{number(fields[5], f'{path}:{number_of_line}'):.3f}"
        rows.append(fields)
    if not rows:
        raise InputError(f"{path}: no pin order rows")
    return rows


def compare_order(reference, result, faults):
    for before, after in zip(reference, result):
        if before != after:
            faults.append(f"pin order row {before[0]} is '{','.join(after)}' in revision B, '{','.join(before)}' in release 1.2")
            return
    if len(reference) != len(result):
        faults.append(f"pin order has {len(result)} rows in revision B, {len(reference)} in release 1.2")


# Timing models

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    """Liberty file as nested groups: (type, arguments, attributes, children)"""
    text = read_text(path)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if token.startswith('"'):
            tokens.append((re.sub(r"\\\r?\n", "", token), line))
        elif not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()

    root = ("root", [], [], [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        where = f"{path}:{line}"
        if token == "}":
            if len(stack) < 2:
                raise InputError(f"{where}: a group closes that was never opened")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index][0] not in (";", "}", "{"):
                value.append(tokens[index][0])
                index += 1
            if index >= len(tokens) or tokens[index][0] != ";" or len(value) != 1:
                raise InputError(f"{where}: attribute {token} is not closed by ';'")
            stack[-1][2].append((token, value[0].strip('"')))
            index += 1
        elif following == "(":
            arguments = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] in ("{", "}", ";", "("):
                    raise InputError(f"{where}: {token} has an open argument list")
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = (token, arguments, [], [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].append((token, arguments))
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            raise InputError(f"{where}: cannot read '{token} {following}'")
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def attribute(group, name, default=None):
    for key, value in group[2]:
        if key == name:
            return value
    return default


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(items, where):
    return [number(value, where) for item in items for value in item.split(",") if value.strip()]


def segment(points, at, where):
    """Index and weight of the table segment that holds a point"""
    if len(points) == 1:
        return 0, 0.0
    if at < points[0] - 1e-9 or at > points[-1] + 1e-9:
        raise InputError(f"{where}: {at:g} lies outside the table's index {points[0]:g} to {points[-1]:g}")
    i = 0
    while i < len(points) - 2 and at > points[i + 1]:
        i += 1
    return i, (at - points[i]) / (points[i + 1] - points[i])


def lookup(table, templates, conditions, where):
    """Value of a table at the given conditions, linear between its points"""
    template = table[1][0] if table[1] else ""
    rows = attribute(table, "values")
    if rows is None:
        raise InputError(f"{where}: table {table[0]} has no values")
    if template == "scalar":
        return numbers(rows, where)[0]
    if template not in templates:
        raise InputError(f"{where}: table {table[0]} names no known template {template}")
    axes = []
    for index in (1, 2):
        variable = templates[template].get(f"variable_{index}")
        if variable is None:
            continue
        if variable not in conditions:
            raise InputError(f"{where}: no condition for {variable} of template {template}")
        points = attribute(table, f"index_{index}", templates[template].get(f"index_{index}"))
        if points is None:
            raise InputError(f"{where}: template {template} has no index_{index}")
        axes.append((numbers(points, where), conditions[variable]))
    grid = [numbers([row], where) for row in rows]
    if len(axes) == 1:
        grid = [[value for row in grid for value in row]]
        axes.insert(0, ([0.0], 0.0))
    (first_points, first_at), (second_points, second_at) = axes
    if len(grid) != len(first_points) or any(len(row) != len(second_points) for row in grid):
        raise InputError(f"{where}: table {table[0]} does not match its index sizes")
    i, weight_i = segment(first_points, first_at, where)
    j, weight_j = segment(second_points, second_at, where)
    value = 0.0
    for row, row_weight in ((grid[i], 1 - weight_i), (grid[min(i + 1, len(grid) - 1)], weight_i)):
        value += row_weight * ((1 - weight_j) * row[j] + weight_j * row[min(j + 1, len(row) - 1)])
    return value


def model_arcs(path, top, corner, load):
    """Arc values of a timing model at zero input slew and the given load outside each output"""
    library = children(read_liberty(path), "library")
    if len(library) != 1:
        raise InputError(f"{path}: {len(library)} library groups, where one is expected")
    library = library[0]
    if attribute(library, "time_unit") != "1ns" or attribute(library, "capacitive_load_unit") != ["1", "pF"]:
        raise InputError(f"{path}: units are not ns and pF")
    match = re.fullmatch(r"(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    voltage = number(attribute(library, "nom_voltage", "none"), path)
    temperature = number(attribute(library, "nom_temperature", "none"), path)
    if abs(voltage - float(f"{match.group(2)}.{match.group(3)}")) > 0.001 or \
            abs(temperature - float(f"{'-' if match.group(4) else ''}{match.group(5)}")) > 0.1:
        raise InputError(f"{path}: nominal {voltage:g} V and {temperature:g} C are not those of {corner}")
    templates = {}
    for template in children(library, "lu_table_template"):
        templates[template[1][0]] = {key: value for key, value in template[2]}
    cells = [cell for cell in children(library, "cell") if cell[1] == [top]]
    if len(cells) != 1:
        raise InputError(f"{path}: no cell {top}")

    # Collect the pins, buses included
    pins = {}
    search = [cells[0]]
    while search:
        group = search.pop()
        for child in group[3]:
            if child[0] == "bus":
                if children(child, "timing"):
                    raise InputError(f"{path}: bus {child[1][0]} has timing of its own, which is not read")
                search.append(child)
            elif child[0] == "pin":
                pins[child[1][0]] = child

    arcs = {}
    for name, pin in pins.items():
        where = f"{path}: pin {name}"
        for timing in children(pin, "timing"):
            timing_type = attribute(timing, "timing_type", "combinational")
            related = attribute(timing, "related_pin", "-")
            if timing_type in ("setup_rising", "recovery_rising", "hold_rising", "removal_rising"):
                kind = "setup" if timing_type in ("setup_rising", "recovery_rising") else "hold"
                for edge in ("rise", "fall"):
                    for table in children(timing, f"{edge}_constraint"):
                        value = lookup(table, templates, {"related_pin_transition": 0.0,
                                                          "constrained_pin_transition": 0.0}, where)
                        key = (name, kind, edge, related)
                        arcs[key] = max(arcs.get(key, value), value)
            elif timing_type in ("rising_edge", "combinational"):
                for edge in ("rise", "fall"):
                    own = attribute(pin, f"{edge}_capacitance", attribute(pin, "capacitance"))
                    if own is None:
                        raise InputError(f"{where}: output has no capacitance")
                    conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": number(own, where) + load}
                    for table in children(timing, f"cell_{edge}"):
                        value = lookup(table, templates, conditions, where)
                        late = (name, "late", edge, related)
                        early = (name, "early", edge, related)
                        arcs[late] = max(arcs.get(late, value), value)
                        arcs[early] = min(arcs.get(early, value), value)
            elif timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
                pick = max if timing_type.startswith("max") else min
                for table in children(timing, "cell_rise"):
                    value = lookup(table, templates, {"input_net_transition": 0.0}, where)
                    key = (name, timing_type, "rise", "-")
                    arcs[key] = pick(arcs.get(key, value), value)
            elif timing_type not in ("min_pulse_width", "minimum_period"):
                raise InputError(f"{where}: timing type {timing_type} is not read")
    if not arcs:
        raise InputError(f"{path}: no timing arc")
    return set(pins), arcs


def describe(name, kind, edge, related):
    return f"{kind} of {name} ({edge})" + (f" from {related}" if related != "-" else "")


# Re-closure list

def read_reclosure(path):
    items = {}
    text = read_text(path)
    rows = [(number_of_line, line) for number_of_line, line in enumerate(text.splitlines(), 1)
            if line.strip() and not line.startswith("#")]
    if not rows:
        raise InputError(f"{path}: no header")
    header = next(csv.reader([rows[0][1]]))
    if header != RECLOSURE_FIELDS:
        raise InputError(f"{path}:{rows[0][0]}: header is not {','.join(RECLOSURE_FIELDS)}")
    for number_of_line, line in rows[1:]:
        where = f"{path}:{number_of_line}"
        fields = next(csv.reader([line]))
        if len(fields) != len(RECLOSURE_FIELDS):
            raise InputError(f"{where}: cannot read '{line}'")
        item = dict(zip(RECLOSURE_FIELDS, fields))
        if item["corner"] not in CORNERS or not item["reason"].strip():
            raise InputError(f"{where}: unknown corner or no reason in '{line}'")
        key = (item["corner"], item["pin"], item["arc"], item["edge"], item["related_pin"])
        if key in items:
            raise InputError(f"{where}: item is listed twice")
        items[key] = (number(item["release_ns"], where), number(item["revision_ns"], where))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="hand-off folder of release 1.2's ECO database")
    parser.add_argument("revision", help="hand-off folder of revision B")
    parser.add_argument("--reclosure", required=True, help="chip re-closure items, CSV")
    parser.add_argument("--csv", required=True, help="arcs beyond the limit, written here")
    parser.add_argument("--top", default="bragg")
    parser.add_argument("--limit", type=float, default=0.1, help="ns")
    parser.add_argument("--load", type=float, default=0.010, help="pF outside each output")
    parser.add_argument("--figure-tolerance", type=float, default=0.001, help="ns between a listed and a measured figure")
    options = parser.parse_args()

    faults = []
    beyond = []
    try:
        # Compare the abstracts
        release_lef = os.path.join(options.release, f"{options.top}.lef")
        revision_lef = os.path.join(options.revision, f"{options.top}.lef")
        print(f"dropin_compare: reading {release_lef} and {revision_lef}", flush=True)
        release_pins = read_lef(release_lef, options.top)
        revision_pins = read_lef(revision_lef, options.top)
        others = compare_pins(release_pins, revision_pins, faults)
        print(f"dropin_compare: {len(release_pins[1])} pins in release 1.2, {len(revision_pins[1])} in revision B,"
              f" {sum(1 for pin in release_pins[1].values() if gate_areas(pin))} with a gate area")
        for kind, names in sorted(others.items()):
            shown = ", ".join(sorted(names)[:6]) + (", ..." if len(names) > 6 else "")
            print(f"dropin_compare: {kind} differs on {len(names)} pin{'s' if len(names) > 1 else ''} ({shown}), not compared")

        # Compare the pin order
        release_order = os.path.join(options.release, "pin_order.csv")
        revision_order = os.path.join(options.revision, "pin_order.csv")
        print(f"dropin_compare: reading {release_order} and {revision_order}", flush=True)
        release_rows = read_order(release_order)
        compare_order(release_rows, read_order(revision_order), faults)
        print(f"dropin_compare: {len(release_rows)} rows of pin order in release 1.2")

        reclosure = read_reclosure(options.reclosure)
        print(f"dropin_compare: {len(reclosure)} chip re-closure items in {options.reclosure}")

        # Compare the timing models of each corner
        tables = []
        for corner in CORNERS:
            release_lib = os.path.join(options.release, f"{options.top}_{corner}.lib")
            revision_lib = os.path.join(options.revision, f"{options.top}_{corner}.lib")
            print(f"dropin_compare: reading {release_lib} and {revision_lib}", flush=True)
            release_names, release_arcs = model_arcs(release_lib, options.top, corner, options.load)
            revision_names, revision_arcs = model_arcs(revision_lib, options.top, corner, options.load)
            for name in sorted(release_names ^ revision_names):
                faults.append(f"{corner}: pin {name} is in {'release 1.2' if name in release_names else 'revision B'}'s model alone")
            for key in sorted(set(release_arcs) ^ set(revision_arcs)):
                owner = "release 1.2" if key in release_arcs else "revision B"
                faults.append(f"{corner}: {describe(*key)} is in {owner}'s model alone")
            rows = []
            largest = (0.0, None)
            for key in sorted(set(release_arcs) & set(revision_arcs)):
                before = release_arcs[key]
                after = revision_arcs[key]
                difference = after - before
                if abs(difference) > abs(largest[0]):
                    largest = (difference, key)
                if abs(difference) <= options.limit + 1e-9:
                    continue
                listed = reclosure.get((corner,) + key)
                matches = listed is not None and abs(listed[0] - before) <= options.figure_tolerance \
                    and abs(listed[1] - after) <= options.figure_tolerance
                rows.append((key, before, after, difference, "yes" if matches else ("other figures" if listed else "no")))
                beyond.append([corner, *key, f"{before:.3f}", f"{after:.3f}", f"{difference:+.3f}",
                               "yes" if matches else "no"])
            tables.append((corner, rows, len(set(release_arcs) & set(revision_arcs)), largest))
    except InputError as error:
        print(f"dropin_compare: FAIL {error}")
        return 2

    # Note listed items that no longer move beyond the limit
    moved = {tuple(row[:5]) for row in beyond}
    for key in sorted(set(reclosure) - moved):
        print(f"dropin_compare: listed item {','.join(key)} is not beyond {options.limit:g} ns")

    # Print each corner's arcs beyond the limit
    for corner, rows, compared, (difference, key) in tables:
        print()
        print(f"{corner}: {compared} arcs compared, {len(rows)} beyond {options.limit:g} ns", end="")
        print(f", largest {difference:+.3f} ns ({key[1]} of {key[0]} {key[2]})" if key else "")
        if rows:
            print(f"  {'pin':22s} {'arc':20s} {'edge':4s} {'from':6s} {'1.2 (ns)':>9s} {'B (ns)':>9s} {'diff':>7s}  listed")
        for (name, kind, edge, related), before, after, change, listed in rows:
            print(f"  {name:22s} {kind:20s} {edge:4s} {related:6s} {before:9.3f} {after:9.3f} {change:+7.3f}  {listed}")
    print()

    # Write the arcs beyond the limit
    try:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(REPORT_FIELDS)
            writer.writerows(beyond)
    except OSError as error:
        print(f"dropin_compare: FAIL cannot write {options.csv}: {error}")
        return 2
    print(f"dropin_compare: {len(beyond)} arcs beyond {options.limit:g} ns written to {options.csv}")

    unlisted = sorted((row for row in beyond if row[-1] != "yes"), key=lambda row: -abs(float(row[7])))
    for row in unlisted[:10]:
        faults.append(f"{row[0]}: {describe(*row[1:5])} moved {row[7]} ns"
                      f" ({row[5]} to {row[6]} ns) and is not listed with these figures")
    if len(unlisted) > 10:
        faults.append(f"{len(unlisted) - 10} more arcs beyond {options.limit:g} ns are not listed")
    for fault in faults[:40]:
        print(f"dropin_compare: FAIL {fault}")
    if len(faults) > 40:
        print(f"dropin_compare: FAIL {len(faults) - 40} more faults")
    if faults:
        return 1
    print("dropin_compare: PASS pins, pin order and gate areas kept, every arc within"
          f" {options.limit:g} ns or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
