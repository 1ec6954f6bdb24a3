#!/usr/bin/env python3
"""Nets across the middle macro row against its vertical tracks"""

import argparse
import re
import sys

import check_floorplan as released
from check_floorplan import InputError

PROGRAM = "middle_crossings"

MIDDLE_ROW = [wrapper for wrapper, _ in released.MACRO_ROWS["middle"][1]]
VERTICAL_LAYERS = ["Metal2", "Metal4"]
CLOCK_PINS = {"CLK", "A_CLK", "GCLK"}
CLOCK_PORTS = {"clk"}
SUPPLY_USES = {"POWER", "GROUND"}

# Design review's estimate for the middle row
REVIEW_NETS = 600
REVIEW_TRACKS = 1430


def read_layers(paths):
    """Direction, pitch, offset, width and spacing of each routing layer"""
    layers = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            offset = re.search(r"^\s*OFFSET\s+([\d.]+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M) or \
                re.search(r"^\s*WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
            layers[match.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "pitch": float(pitch.group(1)) if pitch else None,
                "offset": float(offset.group(1)) if offset else 0.0,
                "width": float(width.group(1)) if width else 0.0,
                "spacing": float(spacing.group(1)) if spacing else 0.0,
            }
    return layers


def read_macro_pins(paths):
    """Centre of every pin of each block macro, in the macro's own frame"""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if not re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M):
                continue
            centres = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    centres[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            pins[match.group(1)] = centres
    return pins


def read_adjustments(paths):
    """Layer adjustments after each script, the later overriding the earlier"""
    steps = []
    current = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for layer, value in re.findall(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", text, re.M):
            current[layer] = float(value)
        steps.append((path.rsplit("/", 1)[-1].removesuffix(".tcl"), dict(current)))
    return steps


def read_def_extras(path):
    """Track grids, supply vias and wires, and the USE of each net, which read_def leaves out"""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    tracks = {}
    for start, count, step, layer in re.findall(r"^\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                                text, re.M):
        tracks[layer] = (int(start) / scale, int(count), int(step) / scale)
    via_sizes = {}
    vias = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(.*?);", vias.group(1) if vias else "", re.S):
        body = match.group(2)
        rule = [re.search(pattern, body) for pattern in (
            r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)",
            r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", r"\+\s+ROWCOL\s+(\d+)\s+(\d+)")]
        if not all(rule):
            continue
        cut, metals, spacing, enclosure, rowcol = rule
        columns = int(rowcol.group(2))
        cut_width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        via_sizes[match.group(1)] = {
            metals.group(1): (cut_width + 2 * int(enclosure.group(1))) / scale,
            metals.group(2): (cut_width + 2 * int(enclosure.group(3))) / scale,
        }
    supply_vias = []
    supply_wires = []
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", special.group(1) if special else "")[1:]:
        segment = segment.split(";")[0].split(" - ")[0]
        via = re.match(r"\s*\w+\s+\d+(?:\s+\+\s+\w+\s+\w+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*$", segment)
        wire = re.match(r"\s*(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                        r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", segment)
        if via:
            supply_vias.append((via.group(3), int(via.group(1)) / scale, int(via.group(2)) / scale))
        elif wire:
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            supply_wires.append((layer, int(width) / scale, int(x1) / scale, int(y1) / scale,
                                 int(x2) / scale, int(y2) / scale))
    uses = {}
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)([^;]*);", nets.group(1) if nets else "", re.M):
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        uses[released.unescape(name)] = use.group(1) if use else "SIGNAL"
    return tracks, via_sizes, supply_vias, supply_wires, uses


def macro_pin_point(component, size, centre):
    """A pin centre of a placed macro, for the orientations that the rows use"""
    width, height = size
    x, y = centre
    orient = component["orient"]
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    if orient not in ("N", "FS", "S", "FN"):
        raise InputError(f"macro orientation {orient} is not handled")
    return component["x"] + x, component["y"] + y


def find_middle_row(design, masters):
    """Boxes of the middle row's macros, west to east"""
    found = {}
    for wrapper, master in released.MACRO_ROWS["middle"][1]:
        names = [name for name, component in design["components"].items()
                 if re.fullmatch(rf"{re.escape(wrapper)}[./_]u_macro", name)
                 and masters.get(component["master"], {}).get("class") == "BLOCK"]
        if len(names) != 1:
            raise InputError(f"the DEF holds {len(names)} macros of {wrapper} ({master}), so the middle row "
                             f"{', '.join(MIDDLE_ROW)} is not there")
        component = design["components"][names[0]]
        if component["x"] is None:
            raise InputError(f"middle row macro {names[0]} is not placed")
        found[wrapper] = released.box(component, masters)
    boxes = [found[wrapper] for wrapper in MIDDLE_ROW]
    if not all(left[2] < right[0] for left, right in zip(boxes, boxes[1:])):
        raise InputError(f"the middle row macros are not in the order {', '.join(MIDDLE_ROW)} from west to east")
    return boxes


def count_tracks(grid, low, high):
    """Tracks of a grid strictly between two x, counted in nanometres"""
    start, count, step = (round(value * 1000) for value in grid)
    low, high = round(low * 1000), round(high * 1000)
    first = max(0, (low - start) // step + 1)
    last = min(count - 1, (high - start - 1) // step)
    return [(start + index * step) / 1000 for index in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--label", default="", help="name of the layout in the report")
    parser.add_argument("--lef", action="append", default=[], help="technology or cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    parser.add_argument("--adjust", action="append", default=[],
                        help="script with the global routing layer adjustments, repeated in the order they run")
    arguments = parser.parse_args()
    label = arguments.label or arguments.def_file

    try:
        lefs = list(arguments.lef)
        if arguments.lef_dir:
            lefs += [f"{arguments.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in released.MACRO_ROWS.values() for _, master in members})]
        print(f"{PROGRAM}: reading {len(lefs)} LEF files")
        masters = released.read_lef(lefs)
        macro_pins = read_macro_pins(lefs)
        layers = read_layers(lefs)
        technology = released.read_lef_vias(lefs)
        for layer in VERTICAL_LAYERS:
            if layers.get(layer, {}).get("direction") != "VERTICAL" or not layers[layer]["pitch"]:
                raise InputError(f"the LEF files give no vertical layer {layer} with a pitch")
        adjustments = read_adjustments(arguments.adjust)

        print(f"{PROGRAM}: reading {arguments.def_file}")
        design = released.read_def(arguments.def_file, technology if technology[0] else None)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(sorted(unknown))}")
        tracks, via_sizes, supply_vias, supply_wires, uses = read_def_extras(arguments.def_file)
        cos, hold0, hold1 = find_middle_row(design, masters)
    except (InputError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"{PROGRAM}: ERROR {error}")
        return 2

    # Place every terminal north or south of the middle of the middle row
    middle_low = min(shape[1] for shape in (cos, hold0, hold1))
    middle_high = max(shape[3] for shape in (cos, hold0, hold1))
    split = (middle_low + middle_high) / 2
    components = design["components"]
    pins = design["pins"]

    def terminal_point(instance, pin):
        if instance == "PIN":
            port = pins.get(pin)
            return (port["x"], port["y"]) if port and port["x"] is not None else None
        component = components.get(instance)
        if component is None or component["x"] is None:
            return None
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            centre = macro_pins.get(component["master"], {}).get(pin)
            if centre is None:
                raise InputError(f"pin {pin} of {component['master']} has no shape in the LEF")
            return macro_pin_point(component, (master["width"], master["height"]), centre)
        shape = released.box(component, masters)
        return (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2

    supply_nets = set(design["supply_wiring"])
    counts = {"signal": 0, "clock": 0, "supply": 0}
    crossing = {"signal": [], "clock": []}
    unplaced = 0
    try:
        for net, terminals in design["nets"].items():
            if uses.get(net) in SUPPLY_USES or net in supply_nets:
                counts["supply"] += 1
                continue
            clock = uses.get(net) == "CLOCK" or any(
                (instance == "PIN" and pin in CLOCK_PORTS) or (instance != "PIN" and pin in CLOCK_PINS)
                for instance, pin in terminals)
            kind = "clock" if clock else "signal"
            counts[kind] += 1
            south = []
            north = False
            for instance, pin in terminals:
                point = terminal_point(instance, pin)
                if point is None:
                    unplaced += 1
                elif point[1] < split:
                    south.append(point[0])
                else:
                    north = True
            if south and north:
                crossing[kind].append(sum(south) / len(south))
    except InputError as error:
        print(f"{PROGRAM}: ERROR {error}")
        return 2
    if unplaced:
        print(f"{PROGRAM}: ERROR {unplaced} net terminals are not placed")
        return 2

    # Split the crossings by their band B end
    channel_middle = (hold0[2] + hold1[0]) / 2
    nearest_split = (cos[2] + hold0[0] + hold0[2] + hold1[0]) / 4
    nets = crossing["signal"]
    west = sum(x < channel_middle for x in nets)
    near_gap = sum(x < nearest_split for x in nets)
    print(f"{PROGRAM}: {label}")
    print(f"  middle row y {middle_low:.2f} to {middle_high:.2f} um, band A from y {split:.2f} um "
          f"(the middle of the row)")
    print(f"  signal nets {counts['signal']}, crossing {len(nets)}")
    print(f"  band B end west of the channel's middle (x {channel_middle:.2f} um) {west}, east {len(nets) - west}")
    print(f"  band B end nearer the gap {near_gap}, nearer the channel {len(nets) - near_gap} "
          f"(split at x {nearest_split:.2f} um)")
    print(f"  clock nets {counts['clock']}, crossing {len(crossing['clock'])}, not counted above")
    print(f"  supply nets {counts['supply']}, left out")

    # Count the vertical tracks in both openings
    openings = [("gap", cos[2], hold0[0]), ("channel", hold0[2], hold1[0])]
    steps = [name for name, _ in adjustments]
    for layer in VERTICAL_LAYERS:
        source = "the DEF's track grid" if layer in tracks else "the LEF's pitch"
        print(f"  {layer} tracks from {source}, LEF pitch {layers[layer]['pitch']:.2f} um, "
              f"adjustments " + ", ".join(f"{name} {values.get(layer, 0.0):.2f}" for name, values in adjustments))
    print(f"  {'opening':8} {'x from':>8} {'x to':>8} {'width':>7} {'layer':7} {'pitch':>6} {'source':6} "
          f"{'tracks':>6} {'grid':>5} {'free':>5}" + "".join(f" {name:>12}" for name in steps))
    totals = {"raw": 0, "free": 0}
    totals.update({name: 0.0 for name in steps})
    for name, low, high in openings:
        for layer in VERTICAL_LAYERS:
            if layer in tracks:
                grid, source = tracks[layer], "DEF"
            else:
                technology_layer = layers[layer]
                grid = (technology_layer["offset"], int(design["die"][2] / technology_layer["pitch"]) + 1,
                        technology_layer["pitch"])
                source = "LEF"
            positions = count_tracks(grid, low, high)

            # Take out the tracks that the grid's via columns cover across the row
            reach = layers[layer]["spacing"] + layers[layer]["width"] / 2
            columns = [(x, via_sizes[via][layer] / 2) for via, x, y in supply_vias
                       if layer in via_sizes.get(via, {}) and low < x < high and middle_low <= y <= middle_high]
            columns += [(x1, width / 2) for wire_layer, width, x1, y1, x2, y2 in supply_wires
                        if wire_layer == layer and x1 == x2 and low < x1 < high
                        and min(y1, y2) < middle_high and max(y1, y2) > middle_low]
            covered = {position for position in positions
                       if any(abs(position - x) < half + reach for x, half in columns)}
            free = len(positions) - len(covered)
            totals["raw"] += len(positions)
            totals["free"] += free
            row = (f"  {name:8} {low:8.2f} {high:8.2f} {high - low:7.2f} {layer:7} {grid[2]:6.2f} {source:6} "
                   f"{len(positions):6d} {len(covered):5d} {free:5d}")
            for step, values in adjustments:
                capacity = free * (1 - values.get(layer, 0.0))
                totals[step] += capacity
                row += f" {capacity:12.1f}"
            print(row)
    print(f"  {'both':8} {'':>8} {'':>8} {'':>7} {'':7} {'':>6} {'':6} {totals['raw']:6d} "
          f"{totals['raw'] - totals['free']:5d} {totals['free']:5d}" + "".join(f" {totals[s]:12.1f}" for s in steps))
    ratios = [("tracks", totals["raw"]), ("free", totals["free"])] + [(step, totals[step]) for step in steps]
    print("  nets per track: " + ", ".join(f"{name} {len(nets) / value:.3f}" for name, value in ratios if value))
    print(f"  design review: about {REVIEW_NETS} nets on about {REVIEW_TRACKS} tracks ({REVIEW_NETS / REVIEW_TRACKS:.3f}), "
          f"here {len(nets)} nets on {totals['raw']} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
