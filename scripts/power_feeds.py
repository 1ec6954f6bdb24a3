#!/usr/bin/env python3
"""Supply feed points for sign-off"""

import argparse
import math
import re
import sys
import tomllib

from check_floorplan import MACRO_ROWS, InputError, read_def, read_lef, read_lef_vias, read_settings

# Chip TopMetal2 straps assumed for the block's IR drop: y of the first strap
# and pitch of each rail, in um
# The integration notes (Power) give the same figures to the chip.
CHIP_STRAPS = {"VDD": (50.0, 100.0), "VSS": (100.0, 100.0)}


def tcl_round(value):
    return math.floor(value + 0.5)


def tcl_commands(path):
    """Commands of a Tcl script, with continued lines joined"""
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    commands = [line.split("#")[0].split() for line in text.splitlines() if not line.strip().startswith("#")]
    return [words for words in commands if words]


def options(words):
    found = {}
    for index, word in enumerate(words[1:], 1):
        if word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            following = words[index + 1] if index + 1 < len(words) else ""
            found[word[1:]] = "" if following.startswith("-") and not re.fullmatch(r"-[\d.]+", following) else following
    return found


def number(value, what, path):
    if not re.fullmatch(r"\d+(\.\d+)?", value or ""):
        raise InputError(f"{path}: {what} is '{value}', not a number")
    return float(value)


def read_grid(path):
    """Nets, layer and spacing of the core grid's pin straps"""
    commands = tcl_commands(path)
    domains = [options(words) for words in commands if words[0] == "set_voltage_domain"]
    grids = [options(words) for words in commands if words[0] == "define_pdn_grid" and "macro" not in options(words)]
    if len(domains) != 1 or len(grids) != 1:
        raise InputError(f"{path}: {len(domains)} voltage domains and {len(grids)} core grids, where one of each was expected")
    domain, grid = domains[0], grids[0]
    if not domain.get("power") or not domain.get("ground") or not grid.get("pins"):
        raise InputError(f"{path}: the domain names no power or ground net, or the core grid no pin layer")

    layer = grid["pins"]
    stripes = [options(words) for words in commands if words[0] == "add_pdn_stripe"]
    stripes = [stripe for stripe in stripes if stripe.get("grid") == grid.get("name") and stripe.get("layer") == layer]
    if len(stripes) != 1:
        raise InputError(f"{path}: {len(stripes)} {layer} stripes in grid {grid.get('name')}, where one was expected")
    stripe = stripes[0]
    straps = {key: number(stripe.get(key), f"-{key} of the {layer} stripe", path)
              for key in ("width", "spacing", "pitch", "offset")}

    # The router's grid generator lays the ground strap of each pair first
    # unless the grid says otherwise.
    first = grid.get("starts_with", "GROUND").upper()
    if first not in ("POWER", "GROUND"):
        raise InputError(f"{path}: -starts_with {first} is neither POWER nor GROUND")
    nets = [domain["ground"], domain["power"]] if first == "GROUND" else [domain["power"], domain["ground"]]
    return layer, nets, straps


def read_units_and_site(paths):
    units = None
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if match:
            units = int(match.group(1))
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+(\w+)", site.group(2), re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", site.group(2), re.M)
            if kind and kind.group(1) == "CORE" and size:
                sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
    if units is None:
        raise InputError("no LEF gives the database units")
    if len(sites) != 1:
        raise InputError(f"{len(sites)} core sites in the LEF files, where one was expected")
    return units, next(iter(sites.values()))


def core_outline(settings, masters, site):
    """Core area as the floorplan's outline hook sizes it, in um"""
    if not settings.get("FLOORPLAN_CELL_AREA"):
        raise InputError("the settings freeze no FLOORPLAN_CELL_AREA, so the outline is not fixed")
    cell_area = float(settings["FLOORPLAN_CELL_AREA"])
    macro_area = sum(masters[master]["width"] * masters[master]["height"]
                     for _, members in MACRO_ROWS.values() for _, master in members)
    utilization = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["FLOORPLAN_ASPECT"])
    margin = float(settings["FLOORPLAN_MARGIN"])
    site_width, site_height = site

    # Solve for the core height that keeps the die's aspect with equal margins
    core_area = (cell_area + macro_area) / utilization
    linear = 2.0 * margin * (aspect - 1.0)
    height = (-linear + math.sqrt(linear * linear + 4.0 * aspect * core_area)) / (2.0 * aspect)
    core_height = tcl_round(height / site_height) * site_height
    core_width = tcl_round((aspect * core_height + linear) / site_width) * site_width

    # Snap the margins to the rows and sites
    margin_y = tcl_round(margin / site_height) * site_height
    die_height = core_height + 2.0 * margin_y
    margin_x = tcl_round((aspect * die_height - core_width) / 2.0 / site_width) * site_width
    die_width = core_width + 2.0 * margin_x
    print(f"outline: cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2, die {die_width:.3f} x {die_height:.3f} um, "
          f"core from ({margin_x:.3f}, {margin_y:.3f})")
    return [float(f"{value:.3f}") for value in (margin_x, margin_y, margin_x + core_width, margin_y + core_height)]


def strap_centres(core, straps, nets, units):
    """Centre x of every pin strap of each net, in database units"""
    low, high = round(core[0] * units), round(core[2] * units)
    width, spacing, pitch, offset = (round(straps[key] * units) for key in ("width", "spacing", "pitch", "offset"))
    centres = {net: [] for net in nets}
    position = low + offset
    while position <= high:
        for index, net in enumerate(nets):
            centre = position + index * (width + spacing)
            if centre > high or centre - width // 2 >= high:
                return centres
            centres[net].append(centre)
        position += pitch
    if not all(centres.values()):
        raise InputError("the core leaves no room for a strap of each net")
    return centres


def feed_points(core, centres, units):
    """Crossings of the chip straps with the pin straps, in database units"""
    low, high = round(core[1] * units), round(core[3] * units)
    points = {}
    for net, (first, pitch) in CHIP_STRAPS.items():
        if net not in centres:
            raise InputError(f"the chip straps name {net}, which the grid does not supply")
        rows = []
        y = round(first * units)
        while y <= high:
            if y >= low:
                rows.append(y)
            y += round(pitch * units)
        points[net] = [[(x, y) for x in centres[net]] for y in rows]
    return points


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def render(points, layer, straps, units):
    nets = " and ".join(f"{net} at y = {first:g} + {pitch:g}k um" for net, (first, pitch) in CHIP_STRAPS.items())
    lines = [
        "# Generated by scripts/power_feeds.py through make power-feeds. Do not edit by hand.",
        "#",
        "# Supply feed points for the static IR drop",
        f"# The block's {layer} straps are {straps['width']:g} um wide at a pitch of {straps['pitch']:g} um for each",
        "# rail, as the power grid script lays them over the core of the frozen outline.",
        f"# The chip's TopMetal2 straps are assumed horizontal, {nets}.",
        "# Each point lies where one of them crosses a strap of its own net.",
        "",
        "[power]",
    ]
    for net in CHIP_STRAPS:
        lines.append(f"sources.{net} = [")
        for row in points[net]:
            cells = [f'["{layer}", {microns(x, units)}, {microns(y, units)}]' for x, y in row]
            lines.append("    " + ", ".join(cells) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def compare(path, text):
    """Say how a feed file differs from the generated text"""
    with open(path) as handle:
        committed = handle.read()
    if committed == text:
        print(f"PASS feeds: {path} equals the generated file")
        return 0
    try:
        old = tomllib.loads(committed).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        print(f"FAIL feeds: {path} is not the generated file and does not parse ({error})")
        return 1
    new = tomllib.loads(text)["power"]["sources"]
    for net in sorted(set(old) | set(new)):
        before = {tuple(point) for point in old.get(net, [])}
        after = {tuple(point) for point in new.get(net, [])}
        print(f"  {net}: {len(before)} points in the file, {len(after)} generated, "
              f"{len(after - before)} missing and {len(before - after)} not generated")
    print(f"FAIL feeds: {path} is stale (make power-feeds writes it afresh)")
    return 1


def check_layout(path, technology, layer, centres, points, units):
    """Hold the feed points to the pin straps of a DEF"""
    print(f"power_feeds: reading {path}")
    design = read_def(path, technology)
    scale = design["scale"]
    failures = 0
    for net, rows in points.items():
        spans = {}
        for wire_layer, _, x1, y1, x2, y2 in design["supply_wiring"].get(net, ([], []))[0]:
            if wire_layer == layer and x1 == x2:
                spans.setdefault(round(x1 * units / scale), []).append((min(y1, y2) * units / scale, max(y1, y2) * units / scale))
        passed = sorted(spans) == centres[net]
        print(f"{'PASS' if passed else 'FAIL'} feeds: {net} has {len(spans)} {layer} straps in the layout "
              f"and {len(centres[net])} generated, {'at the same x' if passed else 'not at the same x'}")
        failures += not passed
        off = [(x, y) for row in rows for x, y in row
               if not any(low <= y <= high for low, high in spans.get(x, []))]
        print(f"{'FAIL' if off else 'PASS'} feeds: {len(off)} of {sum(len(row) for row in rows)} {net} points "
              f"lie on no {layer} strap of {net}")
        failures += bool(off)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--grid", required=True, help="power grid script")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, repeated")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF views")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the feed file here")
    action.add_argument("--check", help="compare this feed file with the generated one")
    parser.add_argument("--def", dest="def_file", help="also hold the feed points to the straps of this DEF")
    arguments = parser.parse_args()

    try:
        print(f"power_feeds: reading {arguments.config} and {arguments.grid}")
        settings = read_settings(arguments.config)
        layer, nets, straps = read_grid(arguments.grid)
        masters_used = sorted({master for _, members in MACRO_ROWS.values() for _, master in members})
        lefs = arguments.lef + [f"{arguments.lef_dir}/{master}.lef" for master in masters_used]
        masters = read_lef(lefs)
        units, site = read_units_and_site(lefs)
        core = core_outline(settings, masters, site)

        # Lay the straps and cross them with the chip's
        centres = strap_centres(core, straps, nets, units)
        for net in nets:
            print(f"straps: {len(centres[net])} {net} on {layer} from x = {microns(centres[net][0], units)} um")
        points = feed_points(core, centres, units)
        for net, rows in points.items():
            print(f"feeds: {net} in {len(rows)} rows of {len(rows[0]) if rows else 0}")
        text = render(points, layer, straps, units)

        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write(text)
            print(f"power_feeds: wrote {arguments.out}")
            status = 0
        else:
            status = compare(arguments.check, text)
        if arguments.def_file:
            status = max(status, 1 if check_layout(arguments.def_file, read_lef_vias(lefs), layer, centres, points, units) else 0)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"power_feeds: ERROR {error}")
        return 2

    print(f"power_feeds: {'FAIL' if status else 'done'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
