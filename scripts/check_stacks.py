#!/usr/bin/env python3
"""Rail via stacks of the power grid"""

import argparse
import re
import sys

from check_floorplan import InputError, Report, read_settings

PROGRAM = "check_stacks"
NETS = ["VDD", "VSS"]
RAIL_LAYER = "Metal1"
STRAP_LAYER = "TopMetal1"
# Lower metal of each level of a stack, Via1 to TopVia1
STACK_LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Minimum-area patches that the grid generator adds to stacks of one or two cuts
PATCH_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PATCH_LENGTH_MAX = 2000
WIRE_OPTIONS = re.compile(r"\+\s+(?:SHAPE|STYLE|MASK)\s+\S+")
NET_OPTIONS = re.compile(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY|VOLTAGE)\b.*$", re.S)


def read_lef_cuts(paths):
    """Metals and cut count of every fixed via in the LEF files"""
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cut_layers = {match.group(1) for match in re.finditer(r"^LAYER\s+(\S+)\s+TYPE\s+CUT\s*;", text, re.M)}
        routing = {match.group(1) for match in re.finditer(r"^LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;", text, re.M)}
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            metals = []
            cuts = 0
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    layer = found.group(1)
                    if layer in routing:
                        metals.append(layer)
                elif re.match(r"^\s*(RECT|POLYGON)\b", line) and (layer in cut_layers or re.match(r"^(Via|TopVia)\d", layer or "")):
                    cuts += 1
            if len(metals) == 2 and cuts:
                vias[match.group(1)] = (metals[0], metals[1], cuts)
    return vias


def read_def_vias(text, path):
    """Metals and cut count of every via that the DEF defines"""
    vias = {}
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
    if not section:
        return vias
    for match in re.finditer(r"-\s+(\S+)\s+(.*?);", section.group(1), re.S):
        name, body = match.groups()
        layers = re.search(r"\+\s+LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", body)
        if layers:
            rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", body)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = (layers.group(1), layers.group(3), cuts)
            continue
        shapes = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", body)
        metals = list(dict.fromkeys(layer for layer in shapes if not re.match(r"^(Via|TopVia)\d", layer)))
        cuts = sum(1 for layer in shapes if re.match(r"^(Via|TopVia)\d", layer))
        if len(metals) != 2 or not cuts:
            raise InputError(f"{path}: cannot read via {name}")
        vias[name] = (metals[0], metals[1], cuts)
    return vias


def read_segment(segment, net, via_types, path):
    """Wires and vias of one special wiring segment, in DEF units"""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", WIRE_OPTIONS.sub(" ", segment))
    if len(tokens) < 3 or not re.fullmatch(r"\d+", tokens[1]):
        raise InputError(f"{path}: cannot read the wiring '{segment.strip()[:60]}' of {net}")
    layer, width = tokens[0], int(tokens[1])
    wires, vias = [], []
    point = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                raise InputError(f"{path}: cannot read the point {token} of {net}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and width > 0:
                wires.append((layer, width, point[0], point[1], x, y))
            point = (x, y)
        elif token in via_types:
            if point is None:
                raise InputError(f"{path}: via {token} of {net} has no point")
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                raise InputError(f"{path}: via array {token} of {net} is not read")
            low, high, cuts = via_types[token]
            vias.append((low, high, cuts, point[0], point[1]))
            layer = high if low == layer else layer
        else:
            raise InputError(f"{path}: cannot read '{token}' in the wiring of {net}")
        index += 1
    return wires, vias


def read_def(path, lef_vias):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    rows = sorted({int(match.group(1)) for match in
                   re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)})
    if len(rows) < 2:
        raise InputError(f"{path}: fewer than two rows")
    via_types = dict(lef_vias)
    via_types.update(read_def_vias(text, path))

    section = re.search(r"^\s*SPECIALNETS\s+(\d+)\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS section")
    wiring = {}
    for statement in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)$", statement, re.S)
        if not match or match.group(1) not in NETS:
            continue
        wires, vias = wiring.setdefault(match.group(1), ([], []))
        body = re.sub(r"\+\s+(?:ROUTED|FIXED|COVER)\b", " NEW ", match.group(2))
        for segment in re.split(r"\bNEW\b", body)[1:]:
            found_wires, found_vias = read_segment(NET_OPTIONS.sub("", segment), match.group(1), via_types, path)
            wires.extend(found_wires)
            vias.extend(found_vias)
    for net in NETS:
        if net not in wiring:
            raise InputError(f"{path}: no special wiring of {net}")
    return {"scale": float(units.group(1)), "row_y": rows[0],
            "row_height": min(b - a for a, b in zip(rows, rows[1:])), "wiring": wiring}


def rail_pieces(wires):
    """Continuous Metal1 rails, joined where their shapes touch"""
    shapes = sorted((y1 - width // 2, y1 + width // 2, min(x1, x2), max(x1, x2))
                    for layer, width, x1, y1, x2, y2 in wires if layer == RAIL_LAYER and y1 == y2 and x1 != x2)
    pieces = []
    for low, high, west, east in shapes:
        if pieces and pieces[-1][:2] == [low, high] and west <= pieces[-1][3]:
            pieces[-1][3] = max(pieces[-1][3], east)
        else:
            pieces.append([low, high, west, east])
    return pieces


def thinning_rule(crossed, rail, stride):
    """Strap indices that the thinning keeps on one rail piece"""
    if not crossed:
        return set()
    return {crossed[0], crossed[-1]} | {index for index in crossed if (index + rail) % stride == 0}


def check_net(net, design, stride, columns, report):
    scale = design["scale"]
    wires, vias = design["wiring"][net]
    pieces = rail_pieces(wires)
    straps = sorted((x1 - width // 2, x1 + width // 2, min(y1, y2), max(y1, y2))
                    for layer, width, x1, y1, x2, y2 in wires if layer == STRAP_LAYER and x1 == x2 and y1 != y2)
    centres = sorted({(west + east) // 2 for west, east, _, _ in straps})
    report.check("input", bool(pieces) and bool(straps),
                 f"{net} has {len(pieces)} {RAIL_LAYER} rail pieces and {len(centres)} {STRAP_LAYER} straps")
    if not pieces or not straps:
        return None

    on_rail = {}
    for low, high, cuts, x, y in vias:
        on_rail.setdefault(y, []).append((x, low, cuts))
    for layer, width, x1, y1, x2, y2 in wires:
        if layer in PATCH_LAYERS and abs(x2 - x1) + abs(y2 - y1) < PATCH_LENGTH_MAX:
            on_rail.setdefault((y1 + y2) // 2, []).append(((x1 + x2) // 2, "patch", 0))

    stacks_per_strap = dict.fromkeys(range(len(centres)), 0)
    counts = []
    fewest_cuts = None
    missing_ends = short = partial = thin = 0
    for low, high, west, east in pieces:
        y = (low + high) // 2
        rail = round((y - design["row_y"]) / design["row_height"]) // 2
        where = f"{net} rail at y = {y / scale:.2f} um from x = {west / scale:.2f} to {east / scale:.2f} um"
        crossed = []
        present = set()
        for strap_west, strap_east, bottom, top in straps:
            if strap_west >= east or strap_east <= west or bottom > low or top < high:
                continue
            index = centres.index((strap_west + strap_east) // 2)
            if index in crossed:
                continue
            crossed.append(index)
            levels = {}
            patches = 0
            for x, level, cuts in on_rail.get(y, []):
                if max(strap_west, west) <= x <= min(strap_east, east):
                    if level in STACK_LEVELS:
                        levels[level] = max(levels.get(level, 0), cuts)
                    elif level == "patch":
                        patches += 1
            if len(levels) == len(STACK_LEVELS):
                present.add(index)
                stacks_per_strap[index] += 1
                level_cuts = min(levels.values())
                fewest_cuts = level_cuts if fewest_cuts is None else min(fewest_cuts, level_cuts)
                if level_cuts < columns:
                    short += 1
                    report.check("cuts", False, f"{where}: the stack at x = {centres[index] / scale:.2f} um "
                                 f"has a level of {level_cuts} cuts, fewer than {columns}")
            elif levels or patches:
                partial += 1
                report.check("partial", False, f"{where}: the crossing at x = {centres[index] / scale:.2f} um "
                             f"holds {len(levels)} of the {len(STACK_LEVELS)} via levels and {patches} patches, "
                             f"not a whole stack")
        counts.append(len(present))
        if not crossed:
            missing_ends += 1
            report.check("ends", False, f"{where} crosses no {STRAP_LAYER} strap of its net")
            continue
        for side, index in (("west", crossed[0]), ("east", crossed[-1])):
            if index not in present:
                missing_ends += 1
                report.check("ends", False, f"{where} has no stack at its {side} end strap "
                             f"x = {centres[index] / scale:.2f} um")
        wanted = len(thinning_rule(crossed, rail, stride))
        if len(present) < wanted:
            thin += 1
            report.check("count", False, f"{where}: {len(present)} stacks on {len(crossed)} straps, "
                         f"where one in {stride} keeps {wanted}")

    report.check("ends", missing_ends == 0, f"{net}: {missing_ends} rail piece ends without a stack")
    report.check("count", thin == 0, f"{net}: {thin} rail pieces with fewer stacks than one in {stride} keeps")
    report.check("partial", partial == 0, f"{net}: {partial} crossings with part of a stack")
    report.check("cuts", short == 0 and fewest_cuts is not None,
                 f"{net} stacks have at least {fewest_cuts} cuts a level (at least {columns} wanted)")
    per_strap = list(stacks_per_strap.values())
    return {"net": net, "pieces": len(pieces), "stacks": sum(counts), "fewest": min(counts),
            "straps": len(centres), "strap_low": min(per_strap), "strap_high": max(per_strap),
            "strap_mean": sum(per_strap) / len(per_strap), "cuts": fewest_cuts}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan, placed or routed DEF")
    parser.add_argument("--config", required=True, help="flow settings with GRID_STACK_STRIDE and GRID_STACK_COLUMNS")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the fixed vias, repeated")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"{PROGRAM}: reading {args.config}")
        settings = read_settings(args.config)
        stride = int(settings["GRID_STACK_STRIDE"])
        columns = int(settings["GRID_STACK_COLUMNS"])
        if stride < 1 or columns < 1:
            raise InputError(f"GRID_STACK_STRIDE {stride} and GRID_STACK_COLUMNS {columns} must be 1 or more")
        print(f"{PROGRAM}: one stack in {stride} straps, {columns} cuts a level")
        lef_vias = read_lef_cuts(args.lef)
        print(f"{PROGRAM}: reading {args.def_file}")
        design = read_def(args.def_file, lef_vias)
        results = []
        for net in NETS:
            print(f"{PROGRAM}: checking {net}")
            results.append(check_net(net, design, stride, columns, report))
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"{PROGRAM}: ERROR {error}")
        return 2

    print(f"{'net':<5} {'pieces':>7} {'stacks':>7} {'fewest':>7} {'straps':>7} {'per strap':>14} {'cuts':>5}")
    for result in filter(None, results):
        spread = f"{result['strap_low']}..{result['strap_high']} ({result['strap_mean']:.0f})"
        print(f"{result['net']:<5} {result['pieces']:>7} {result['stacks']:>7} {result['fewest']:>7} "
              f"{result['straps']:>7} {spread:>14} {str(result['cuts']):>5}")
    if report.failures:
        print(f"{PROGRAM}: {report.failures} checks failed")
        return 1
    print(f"{PROGRAM}: every rail piece is fed as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
