#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed design"""

import argparse
import re
import sys

# Rows of macros, north to south and west to east, with their orientation
MACRO_ROWS = {
    "north": ("N", [("u_spec0", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
                    ("u_spec1", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
                    ("u_spec2", "RM_IHPSG13_1P_1024x32_c2_bm_bist"),
                    ("u_hold2", "RM_IHPSG13_1P_512x64_c2_bm_bist")]),
    "middle": ("FS", [("u_cos", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
                      ("u_hold0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
                      ("u_hold1", "RM_IHPSG13_1P_512x64_c2_bm_bist")]),
    "south": ("FS", [("u_pat0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
                     ("u_pat1", "RM_IHPSG13_1P_512x64_c2_bm_bist")]),
}
# Macros that sit flush with a core edge
FLUSH = {"u_spec0": "west", "u_hold2": "east", "u_cos": "west", "u_hold1": "east", "u_pat1": "east"}
CHANNEL_MIN_UM = 40.0

WEST_PORTS = ["clk", "rst_n", "s_axis_tdata[*]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready",
              "scan_en", "test_mode", "scan_in[*]"]
EAST_PORTS = ["m_rec_valid", "m_rec_data[*]", "scan_out[*]"]

# Flow settings and the values that the targets require
SETTINGS = {
    "FLOORPLAN_UTILIZATION": "0.53",
    "FLOORPLAN_ASPECT": "1.6",
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
    "SCAN_CHAINS": "8",
    "SCAN_FLOP": "sg13g2_sdfrbpq_1",
}
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.001
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYER = "Metal1"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
METAL5_WIDE_SPACING = 0.24
SCAN_EXCLUDE = re.compile(r"^u_reset_sync[./]")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
AND2 = re.compile(r"^sg13g2_and2_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, group, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, pin directions and class of every macro in the LEF files"""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins,
                             "fill": bool(re.search(r"^\s*CLASS\s+CORE\s+SPACER\b", body, re.M))}
    return masters


def read_lef_vias(paths):
    """Routing layers of the technology, and the metals that each fixed via joins"""
    routing = []
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
                routing.append(match.group(1))
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    return routing, {name: [layer for layer in layers if layer in routing] for name, layers in vias.items()}


def unescape(name):
    return name.replace("\\", "")


def sections(text, path):
    """Statements of each DEF section, split at semicolons"""
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+(\d+)\s*;(.*?)^\s*END\s+\1\s*$",
                             text, re.S | re.M):
        statements = [s.strip() for s in match.group(3).split(";") if s.strip()]
        if len(statements) != int(match.group(2)):
            raise InputError(f"{path}: {match.group(1)} declares {match.group(2)} items and holds {len(statements)}")
        found[match.group(1)] = statements
    return found


def read_def(path, technology=None):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                     int(match.group(4)), int(match.group(6)) / scale))
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    design["rows"] = rows

    found = sections(text, path)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise InputError(f"{path}: no {name} section")

    components = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read component '{statement[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in found["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: cannot read pin '{statement[:60]}'")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "reach": max(abs(int(value)) for value in layer.groups()[1:]) / scale if layer else 0.0,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    vias = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
    nets = {}
    wiring = []
    for statement in found["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read net '{statement[:60]}'")
        head, plus, rest = match.group(2).partition("+")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in terminals]
        wiring.append((match.group(1), plus + rest))
    design["nets"] = nets
    design["signal_wiring"] = read_signal_wiring(wiring, vias.group(1) if vias else "", technology, path)

    supply_layers = set()
    for statement in found["SPECIALNETS"]:
        supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    design["supply_layers"] = supply_layers
    design["scale"] = scale
    design["supply_wiring"] = read_supply_wiring(found["SPECIALNETS"], vias.group(1) if vias else "", path)
    wiring = " ".join(found["PINS"] + found["NETS"] + found["SPECIALNETS"]) + (vias.group(1) if vias else "")
    design["chip_layers"] = set(re.findall(r"\b(TopMetal2|TopVia2)\b", wiring))
    return design


def read_signal_wiring(wiring, via_text, technology, path):
    """Layers of the wires, patches and vias of the signal nets"""
    found = {"wires": set(), "patches": set(), "vias": set(), "segments": 0}
    if not any(re.search(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text) for _, text in wiring):
        return found
    if technology is None:
        raise InputError(f"{path}: the nets are routed, and no technology LEF gives the vias")
    routing, vias = technology
    vias = dict(vias)
    for match in re.finditer(r"-\s+(\S+)\s+(.*?);", via_text, re.S):
        layers = re.search(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", match.group(2))
        shapes = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", match.group(2))
        vias[match.group(1)] = list(layers.groups()) if layers else [layer for layer in shapes if layer in routing]

    for net, text in wiring:
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", text)[1:]:
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", segment.split("+")[0])
            if not tokens or tokens[0] not in routing:
                raise InputError(f"{path}: cannot read the wiring '{segment.strip()[:60]}' of {net}")
            found["segments"] += 1
            layer = tokens[0]
            points = 0
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "TAPER" or token in ORIENTATIONS:
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "RECT":
                    found["patches"].add(layer)
                    index += 2
                elif token == "VIRTUAL":
                    points = 1
                    index += 2
                elif token.startswith("("):
                    if points:
                        found["wires"].add(layer)
                    points += 1
                    index += 1
                else:
                    metals = vias.get(token)
                    if not metals or layer not in metals or len(metals) != 2:
                        raise InputError(f"{path}: via {token} of {net} is not defined between {layer} and another metal")
                    found["vias"].update(metals)
                    layer = metals[1] if metals[0] == layer else metals[0]
                    index += 1
    return found


def read_supply_wiring(statements, via_text, path):
    """Straight supply wires and vias of each net, in DEF units"""
    via_layers = {}
    for match in re.finditer(r"-\s+(\S+)\s+(.*?);", via_text, re.S):
        layers = re.search(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", match.group(2))
        if layers:
            via_layers[match.group(1)] = (layers.group(1), layers.group(2))
    wiring = {}
    for statement in statements:
        net = re.match(r"-\s+(\S+)", statement).group(1)
        wires, vias = wiring.setdefault(net, ([], []))
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            wire = re.match(r"\s*(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                            segment)
            via = re.match(r"\s*(\w+)\s+\d+(?:\s+\+\s+\w+\s+\w+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*$", segment.strip() + " ")
            if wire:
                layer, width, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif via:
                name = via.group(4)
                if name not in via_layers and not re.match(r"^via\d", name):
                    raise InputError(f"{path}: supply via {name} is not defined")
                vias.append((via_layers.get(name, (None, None)), int(via.group(2)), int(via.group(3))))
            elif segment.strip():
                raise InputError(f"{path}: cannot read supply wiring '{segment.strip()[:60]}' of {net}")
    return wiring


def read_netlist_area(path, masters):
    """Standard-cell area of a flat gate-level netlist"""
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", line)
            if match:
                if match.group(1) not in masters:
                    raise InputError(f"{path}: cell {match.group(1)} is not in the LEF")
                area += masters[match.group(1)]["width"] * masters[match.group(1)]["height"]
    if area == 0.0:
        raise InputError(f"{path}: no standard cells found")
    return area


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=0.001):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def port_matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"), name) for pattern in patterns)


def check_settings(settings, report):
    print("Flow settings")
    for name, wanted in SETTINGS.items():
        value = settings.get(name)
        report.check("settings", value == wanted, f"{name} = {value} (target {wanted})")
    channel = float(settings.get("MACRO_CHANNEL_MIN", "0"))
    report.check("settings", channel >= CHANNEL_MIN_UM, f"MACRO_CHANNEL_MIN = {channel} um (at least {CHANNEL_MIN_UM})")


def check_outline(design, masters, cell_area, settings, report):
    print("Outline and utilization")
    x_low, y_low, x_high, y_high = design["die"]
    aspect = (x_high - x_low) / (y_high - y_low)
    target = float(SETTINGS["FLOORPLAN_ASPECT"])
    report.check("outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                 f"die {x_high - x_low:.2f} x {y_high - y_low:.2f} um, aspect {aspect:.5f} (target {target})")

    site_height = masters_site_height(design, masters)
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[4] for row in design["rows"]),
            max(row[2] for row in design["rows"]) + site_height]
    design["core"] = core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in design["components"].values() if masters[c["master"]]["class"] == "BLOCK")
    utilization = (cell_area + macro_area) / core_area
    target = float(SETTINGS["FLOORPLAN_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, synthesized cells {cell_area:.0f} um2 "
                 f"and macros {macro_area:.0f} um2 fill {utilization:.4f} (target {target})")

    row_area = sum(row[3] * row[4] * site_height for row in design["rows"])
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                      for c in design["components"].values()
                      if masters[c["master"]]["class"] != "BLOCK" and not masters[c["master"]]["fill"])
    density = float(settings.get("PLACE_DENSITY", "0"))
    report.check("utilization", placed_area / row_area <= density,
                 f"placed cells other than fill take {placed_area:.0f} um2, {placed_area / row_area:.3f} of the free rows "
                 f"(at most PLACE_DENSITY {density})")


def masters_site_height(design, masters):
    rows = sorted({row[2] for row in design["rows"]})
    steps = [b - a for a, b in zip(rows, rows[1:]) if b - a > 0]
    if not steps:
        raise InputError("cannot tell the row height from the rows")
    return min(steps)


def check_macros(design, masters, halo, report):
    print("Macros")
    components = design["components"]
    core = design["core"]
    placed = {}
    for row, (orient, members) in MACRO_ROWS.items():
        for wrapper, master in members:
            found = [name for name in components if re.fullmatch(rf"{wrapper}[./_]u_macro", name)]
            if len(found) != 1:
                report.check("macros", False, f"{wrapper}: {len(found)} macros found")
                continue
            component = components[found[0]]
            placed[wrapper] = box(component, masters)
            report.check("macros", component["master"] == master and component["status"] in ("FIXED", "PLACED"),
                         f"{found[0]} is a {component['master']}, {component['status']}")
            report.check("orientation", component["orient"] == orient,
                         f"{found[0]} in {row} row is {component['orient']} (target {orient})")
    blocks = [c for c in components.values() if masters[c["master"]]["class"] == "BLOCK"]
    report.check("macros", len(blocks) == sum(len(m) for _, m in MACRO_ROWS.values()),
                 f"{len(blocks)} macros in the design")
    if len(placed) != len(blocks):
        return placed

    for wrapper, shape in placed.items():
        inside = (shape[0] >= core[0] - 0.001 and shape[1] >= core[1] - 0.001
                  and shape[2] <= core[2] + 0.001 and shape[3] <= core[3] + 0.001)
        report.check("macros", inside, f"{wrapper} lies inside the core")
    for wrapper, edge in FLUSH.items():
        position = placed[wrapper][0] - core[0] if edge == "west" else core[2] - placed[wrapper][2]
        report.check("macros", abs(position) < 0.01, f"{wrapper} is flush with the {edge} core edge ({position:.2f} um)")
    for name in MACRO_ROWS["north"][1]:
        report.check("macros", abs(placed[name[0]][3] - core[3]) < 0.01, f"{name[0]} is flush with the north core edge")
    for name in MACRO_ROWS["south"][1]:
        report.check("macros", abs(placed[name[0]][1] - core[1]) < 0.01, f"{name[0]} is flush with the south core edge")

    channels = []
    for row, (_, members) in MACRO_ROWS.items():
        for (left, _), (right, _) in zip(members, members[1:]):
            gap = placed[right][0] - placed[left][2]
            report.check("keep-out", gap >= CHANNEL_MIN_UM, f"{row} row gap {left} to {right} is {gap:.2f} um")
            channels.append((left, right, (placed[left][2], min(placed[left][1], placed[right][1]),
                                           placed[right][0], max(placed[left][3], placed[right][3]))))
    north_low = min(placed[name][1] for name, _ in MACRO_ROWS["north"][1])
    middle_high = max(placed[name][3] for name, _ in MACRO_ROWS["middle"][1])
    middle_low = min(placed[name][1] for name, _ in MACRO_ROWS["middle"][1])
    south_high = max(placed[name][3] for name, _ in MACRO_ROWS["south"][1])
    report.check("macros", middle_high < north_low and south_high < middle_low,
                 f"band A {north_low - middle_high:.2f} um and band B {middle_low - south_high:.2f} um tall")
    design["bands"] = {"A": (middle_high, north_low), "B": (south_high, middle_low)}
    design["macro_boxes"] = [(shape[0] - halo, shape[1] - halo, shape[2] + halo, shape[3] + halo)
                             for shape in placed.values()] + [area for _, _, area in channels]
    design["middle_row"] = (middle_low, middle_high)

    cells = [(name, c) for name, c in components.items() if masters[c["master"]]["class"] != "BLOCK"]
    intruders = 0
    for name, component in cells:
        if component["x"] is None:
            continue
        shape = box(component, masters)
        for wrapper, macro in placed.items():
            if overlaps(shape, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} ({component['master']}) lies within the {halo} um halo of {wrapper}")
    report.check("keep-out", intruders == 0, f"{intruders} cells within the {halo} um macro halos")

    for left, right, area in channels:
        others = [name for name, component in cells if component["x"] is not None
                  and overlaps(box(component, masters), area) and not REPEATER.match(component["master"])]
        for name in others[:5]:
            print(f"  {name} ({components[name]['master']}) sits in the channel {left} to {right}")
        report.check("keep-out", not others, f"channel {left} to {right} holds {len(others)} cells other than repeaters")
    return placed


def free_length(row, y_low, y_high, blocked):
    """Length of a row outside every blocked box"""
    _, x, y, count, step = row
    start, end = x, x + count * step
    cuts = sorted((max(start, b[0]), min(end, b[2])) for b in blocked
                  if b[1] < y_high and y_low < b[3] and b[0] < end and start < b[2])
    length = 0.0
    for low, high in cuts:
        if low > start:
            length += low - start
        start = max(start, high)
    return length + max(0.0, end - start)


def check_bands(design, masters, kept_units, report):
    """Cell area over free row area north and south of the middle of the middle row, and units held south of it"""
    print("Bands")
    site_height = masters_site_height(design, masters)
    middle_low, middle_high = design["middle_row"]
    split = (middle_low + middle_high) / 2
    regions = {"A": lambda y: y >= split, "B": lambda y: y + site_height <= split}
    for band, inside in regions.items():
        free = sum(free_length(row, row[2], row[2] + site_height, design["macro_boxes"]) * site_height
                   for row in design["rows"] if inside(row[2]))
        area = 0.0
        for component in design["components"].values():
            master = masters[component["master"]]
            if component["x"] is None or master["class"] == "BLOCK" or master["fill"]:
                continue
            if inside(component["y"]):
                area += master["width"] * master["height"]
        if free > 0:
            print(f"  band {band}: cells {area:.0f} um2 on {free:.0f} um2 of free rows, utilization {area / free:.3f}")
        else:
            print(f"  band {band}: cells {area:.0f} um2 and no free rows")
    for unit in kept_units:
        cells = [name for name, component in design["components"].items()
                 if name.startswith(unit) and component["x"] is not None
                 and masters[component["master"]]["class"] != "BLOCK" and component["y"] + site_height > split]
        for name in cells[:5]:
            print(f"  {name} lies north of the middle of the middle row")
        report.check("bands", not cells, f"{unit}: {len(cells)} cells north of the middle of the middle row (y {split:.2f} um)")


def check_pins(design, report):
    print("Pins")
    x_low, _, x_high, _ = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        if port_matches(name, WEST_PORTS):
            edge, x_edge, band = "west", x_low, design["bands"]["A"]
        elif port_matches(name, EAST_PORTS):
            edge, x_edge, band = "east", x_high, design["bands"]["B"]
        else:
            report.check("pins", False, f"{name} has no planned edge")
            continue
        if pin["x"] is None:
            report.check("pins", False, f"{name} is not placed")
            continue
        passed = abs(pin["x"] - x_edge) <= pin["reach"] + 0.001 and band[0] <= pin["y"] <= band[1]
        passed = passed and pin["layer"] in SIGNAL_LAYERS
        if not passed:
            report.check("pins", False, f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layer']}, "
                         f"planned on the {edge} edge between {band[0]:.2f} and {band[1]:.2f} um")
    west = sum(port_matches(name, WEST_PORTS) for name in signals)
    east = sum(port_matches(name, EAST_PORTS) for name in signals)
    report.check("pins", west + east == len(signals) and west > 0 and east > 0,
                 f"{west} west and {east} east ports of {len(signals)} checked")


def check_layers(design, routed, report):
    print("Routing layers")
    wiring = design["signal_wiring"]
    metal = wiring["wires"] | wiring["patches"]
    if not wiring["segments"]:
        report.check("layers", not routed, "no signal wiring" + (" in a routed layout" if routed else " before routing"))
    else:
        report.check("layers", metal <= set(SIGNAL_LAYERS),
                     f"signal wires and patches on {sorted(metal)} in {wiring['segments']} segments "
                     f"(target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")
        report.check("layers", wiring["vias"] <= set([PIN_LAYER] + SIGNAL_LAYERS),
                     f"signal vias join {sorted(wiring['vias'])} (target {PIN_LAYER} pins to {SIGNAL_LAYERS[-1]})")
    layers = design["supply_layers"]
    report.check("layers", layers <= set(SUPPLY_LAYERS) and "TopMetal1" in layers,
                 f"supply wiring on {sorted(layers)}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check("layers", supply_pins == {"TopMetal1"}, f"supply pins on {sorted(supply_pins)}")
    report.check("layers", not design["chip_layers"], f"nothing on TopMetal2 ({sorted(design['chip_layers']) or 'none found'})")


def check_grid(design, masters, settings, report):
    """Core Metal5 straps of both nets, each joined to every TopMetal1 strap it crosses"""
    print("Power grid")
    scale = design["scale"]
    halo = float(settings.get("MACRO_HALO", "0"))
    keepouts = []
    for component in design["components"].values():
        if masters[component["master"]]["class"] == "BLOCK":
            x_low, y_low, x_high, y_high = box(component, masters)
            keepouts.append((x_low - halo, y_low - halo, x_high + halo, y_high + halo))
    width = float(settings.get("GRID_M5_WIDTH", "0"))
    share_limit = float(settings.get("GRID_M5_SHARE", "0"))
    core = design["core"]
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - sum(
        (k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    blocked_area = 0.0
    for net in ("VDD", "VSS"):
        wires, vias = design["supply_wiring"].get(net, ([], []))
        straps = []
        for layer, wire_width, x1, y1, x2, y2 in wires:
            if layer != "Metal5" or y1 != y2 or abs(wire_width / scale - width) > 0.001:
                continue
            strap = (min(x1, x2) / scale, (y1 - wire_width / 2) / scale, max(x1, x2) / scale, (y1 + wire_width / 2) / scale)
            if not any(overlaps(strap, keepout) for keepout in keepouts):
                straps.append(strap)
        report.check("grid", bool(straps), f"{net} has {len(straps)} core Metal5 straps {width} um wide")
        uprights = [(x1 / scale, min(y1, y2) / scale, max(y1, y2) / scale) for layer, _, x1, y1, x2, y2 in wires
                    if layer == "TopMetal1" and x1 == x2]
        joins = {(round(x / scale, 3), round(y / scale, 3)) for (low, high), x, y in vias
                 if low == "Metal5" and high == "TopMetal1"}
        crossings = missing = 0
        for strap in straps:
            blocked_area += (strap[2] - strap[0]) * (strap[3] - strap[1] + 2 * METAL5_WIDE_SPACING)
            centre = round((strap[1] + strap[3]) / 2, 3)
            for x, y_low, y_high in uprights:
                if strap[0] <= x <= strap[2] and y_low <= centre <= y_high:
                    crossings += 1
                    if (round(x, 3), centre) not in joins:
                        missing += 1
        report.check("grid", bool(straps) and missing == 0,
                     f"{net} core Metal5 straps cross TopMetal1 straps {crossings} times, {missing} without a via")
    share = blocked_area / free_area if free_area > 0 else 1.0
    report.check("grid", blocked_area > 0 and share <= share_limit,
                 f"core Metal5 straps take {100 * share:.1f}% of the Metal5 tracks outside the macros "
                 f"(at most GRID_M5_SHARE {share_limit})")


def check_scan(design, masters, settings, report):
    print("Scan chains")
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net

    test_mode = design["pins"].get("test_mode", {}).get("net")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None, None

    def test_mode_parity(net):
        """Inversion from the test_mode port to a net through buffers and inverters, or None"""
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net == test_mode:
                return inverted
            inst, pin = driver(net)
            if inst is None:
                return None
            master = components[inst]["master"]
            if BUFFER.match(master) and pin == "X":
                net = pin_net.get((inst, "A"))
            elif INVERTER.match(master) and pin == "Y":
                net = pin_net.get((inst, "A"))
                inverted = not inverted
            else:
                return None
        return None

    def test_mode_gate(inst, pin):
        """Whether an input pin belongs to a two-input AND whose other input is test_mode"""
        if not AND2.match(components[inst]["master"]) or pin not in ("A", "B"):
            return False
        return test_mode_parity(pin_net.get((inst, "B" if pin == "A" else "A"))) is False

    def loads(net, seen, inverted=False, gated=False, gates=()):
        """Input pins and ports that a net reaches through buffers and inverters, with the inversion

        With gated set, ANDs with test_mode are passed too and listed in each load's gates.
        """
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, inverted, gates))
                continue
            master = components[inst]["master"]
            if masters[master]["pins"].get(pin) != "INPUT":
                continue
            if BUFFER.match(master) and pin == "A":
                found.extend(loads(pin_net.get((inst, "X")), seen, inverted, gated, gates))
            elif INVERTER.match(master) and pin == "A":
                found.extend(loads(pin_net.get((inst, "Y")), seen, not inverted, gated, gates))
            elif gated and test_mode_gate(inst, pin):
                found.extend(loads(pin_net.get((inst, "X")), seen, inverted, gated, gates + (inst,)))
            else:
                found.append((inst, pin, inverted, gates))
        return found

    def blocker(net):
        """The first cell driving a net that is neither a buffer, an inverter nor an AND with test_mode"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = driver(net)
            if inst is None:
                return None
            master = components[inst]["master"]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin in ("X", "Y"):
                net = pin_net.get((inst, "A"))
            elif AND2.match(master) and test_mode_gate(inst, "A"):
                net = pin_net.get((inst, "A"))
            elif AND2.match(master) and test_mode_gate(inst, "B"):
                net = pin_net.get((inst, "B"))
            elif "SCD" in masters[master]["pins"]:
                return None
            elif AND2.match(master):
                inputs = [pin_net.get((inst, "A")), pin_net.get((inst, "B"))]
                if any(test_mode_parity(other) for other in inputs):
                    return f"{inst} ({master}), an AND on inverted test_mode, which holds the port low in shift"
                return f"{inst} ({master}), an AND on {inputs[0]} and {inputs[1]}, neither of them test_mode"
            else:
                return f"{inst} ({master}), which is neither a buffer, an inverter nor an AND with test_mode"
        return None

    scan_flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    plain = [name for name, c in components.items() if PLAIN_FLOPS.match(c["master"])]
    excluded = [name for name in plain if SCAN_EXCLUDE.match(name)
                or SCAN_EXCLUDE.match(pin_net.get((name, "Q"), ""))]
    report.check("scan", len(plain) == len(excluded),
                 f"{len(scan_flops)} scan flops, {len(plain)} plain flops of which {len(excluded)} in the reset synchronizer")
    report.check("scan", not any(SCAN_EXCLUDE.match(name) for name in scan_flops), "no reset synchronizer flop is scanned")
    wrong = [name for name in scan_flops if not SCAN_FLOPS.match(components[name]["master"])]
    report.check("scan", not wrong, f"{len(wrong)} scan flops of another kind")

    enable = {inst for inst, pin, inverted, _ in loads(design["pins"]["scan_en"]["net"], set())
              if pin == "SCE" and inst in scan_flops and not inverted}
    report.check("scan", enable == scan_flops,
                 f"scan_en reaches {len(enable)} of {len(scan_flops)} scan enables through buffers and inverter pairs")

    chains = int(settings.get("SCAN_CHAINS", "0"))
    covered = set()
    lengths = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in design["pins"]:
            report.check("scan", False, f"chain {chain} has no port {start}")
            continue
        net = design["pins"][start]["net"]
        order = []
        ended = ""
        complete = False
        while True:
            reached = loads(net, set(), gated=True)
            inputs = [(inst, inverted, gates) for inst, pin, inverted, gates in reached if pin == "SCD"]
            if len(inputs) > 1:
                ended = f"forks into {len(inputs)} scan inputs"
                break
            if not inputs:
                ports = {pin: (inverted, gates) for inst, pin, inverted, gates in reached if inst == "PIN"}
                port = f"scan_out[{chain}]" if f"scan_out[{chain}]" in ports else next(iter(ports), "no port")
                inverted, gates = ports.get(port, (False, ()))
                ended = f"ends on {port}" + (" inverted" if inverted else "")
                if port == "no port":
                    reason = blocker(design["pins"].get(f"scan_out[{chain}]", {}).get("net"))
                    ended += f", and scan_out[{chain}] is driven through {reason}" if reason else ""
                elif not gates:
                    ended += " without an AND with test_mode"
                elif len(gates) > 1:
                    ended += f" through {len(gates)} ANDs with test_mode, {', '.join(gates)}"
                else:
                    ended += f" through {gates[0]} with test_mode"
                    complete = port == f"scan_out[{chain}]" and not inverted
                break
            flop, inverted, gates = inputs[0]
            if gates:
                ended = f"passes {', '.join(gates)}, an AND with test_mode, on the way to {flop}"
                break
            if inverted:
                ended = f"is inverted into {flop}"
                break
            if flop in covered or flop in order:
                ended = f"loops at {flop}"
                break
            order.append(flop)
            net = pin_net.get((flop, "Q"))
        covered.update(order)
        lengths.append(len(order))
        report.check("scan", complete, f"chain {chain} of {len(order)} flops {ended}")
        if order:
            # Loads behind the AND with test_mode are the scan output's, not the flop's
            others = [item for item in loads(pin_net.get((order[-1], "Q")), set(), gated=True)
                      if not item[3] and item[:2] != ("PIN", f"scan_out[{chain}]")]
            report.check("scan", bool(others), f"chain {chain} ends on {order[-1]}, which has {len(others)} other loads")
    report.check("scan", covered == scan_flops, f"chains hold {len(covered)} of {len(scan_flops)} scan flops")
    if lengths:
        report.check("scan", max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold the signal wiring")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    parser.add_argument("--netlist", help="synthesized netlist, when the cell area is not frozen in the settings")
    parser.add_argument("--band-b", action="append", default=[], help="instance prefix of a unit held in band B, repeated")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"Reading {args.config}")
        settings = read_settings(args.config)
        lefs = list(args.lef)
        if args.lef_dir:
            lefs += [f"{args.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in MACRO_ROWS.values() for _, master in members})]
        print(f"Reading {len(lefs)} LEF files")
        masters = read_lef(lefs)
        technology = read_lef_vias(lefs)
        print(f"Reading {args.def_file}")
        design = read_def(args.def_file, technology if technology[0] else None)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(sorted(unknown))}")
        if settings.get("FLOORPLAN_CELL_AREA"):
            cell_area = float(settings["FLOORPLAN_CELL_AREA"])
        elif args.netlist:
            print(f"Reading {args.netlist}")
            cell_area = read_netlist_area(args.netlist, masters)
        else:
            raise InputError("no frozen cell area in the settings and no --netlist")

        check_settings(settings, report)
        check_outline(design, masters, cell_area, settings, report)
        check_macros(design, masters, float(settings.get("MACRO_HALO", "0")), report)
        if "bands" in design:
            check_pins(design, report)
            check_bands(design, masters, args.band_b, report)
        else:
            report.check("pins", False, "not checked, since the macro rows are not as planned")
        check_layers(design, args.routed, report)
        check_grid(design, masters, settings, report)
        check_scan(design, masters, settings, report)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    if report.failures:
        print(f"check_floorplan: {report.failures} targets missed")
        return 1
    print("check_floorplan: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
