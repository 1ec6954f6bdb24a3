#!/usr/bin/env python3
"""Floorplan and scan targets of revision E"""

import argparse
import sys

import check_floorplan as released
from check_floorplan import InputError, Report

PROGRAM = "check_floorplan_e"

# Revision E keeps every setting target but the released outline's
SETTINGS = {name: value for name, value in released.SETTINGS.items()
            if name not in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT")}
OUTLINE_TOLERANCE = 0.001

# Revision D's macro x places of release 4.0, in um
# Revision E keeps them, so the macros' x must not move with the outline.
D_MACRO_X = {
    "u_spec0": 12.00,
    "u_spec1": 532.32,
    "u_spec2": 1052.64,
    "u_hold2": 1574.24,
    "u_cos": 12.00,
    "u_hold0": 609.12,
    "u_hold1": 1574.24,
    "u_pat0": 685.92,
    "u_pat1": 1574.24,
}


def check_settings(settings, report):
    print("Flow settings")
    for name, wanted in SETTINGS.items():
        value = settings.get(name)
        report.check("settings", value == wanted, f"{name} = {value} (target {wanted})")
    channel = float(settings.get("MACRO_CHANNEL_MIN", "0"))
    report.check("settings", channel >= released.CHANNEL_MIN_UM,
                 f"MACRO_CHANNEL_MIN = {channel} um (at least {released.CHANNEL_MIN_UM})")
    for name in ("E_DIE_WIDTH", "E_DIE_ROWS", "E_MARGIN_X", "E_MARGIN_ROWS", "E_DIE_HEIGHT_MAX", "E_DIE_AREA_MAX"):
        if not settings.get(name):
            raise InputError(f"the settings give no {name}")


def check_outline(design, masters, cell_area, settings, report):
    print("Outline and utilization")
    x_low, y_low, x_high, y_high = design["die"]
    die_width = x_high - x_low
    die_height = y_high - y_low
    site_height = released.masters_site_height(design, masters)

    # Check the die against the chip's request
    width = float(settings["E_DIE_WIDTH"])
    report.check("outline", abs(die_width - width) <= OUTLINE_TOLERANCE,
                 f"die width {die_width:.3f} um (target E_DIE_WIDTH {width:.3f})")
    rows = int(settings["E_DIE_ROWS"])
    height_max = float(settings["E_DIE_HEIGHT_MAX"])
    report.check("outline", abs(die_height - rows * site_height) <= OUTLINE_TOLERANCE,
                 f"die height {die_height:.3f} um, {die_height / site_height:.2f} rows of {site_height:.2f} um "
                 f"(target E_DIE_ROWS {rows}, {rows * site_height:.3f} um)")
    report.check("outline", die_height <= height_max + OUTLINE_TOLERANCE,
                 f"die height {die_height:.3f} um (at most E_DIE_HEIGHT_MAX {height_max})")
    area_max = float(settings["E_DIE_AREA_MAX"])
    report.check("outline", die_width * die_height <= area_max,
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2 "
                 f"(at most E_DIE_AREA_MAX {area_max:.0f})")

    # Check the core margins
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[4] for row in design["rows"]),
            max(row[2] for row in design["rows"]) + site_height]
    design["core"] = core
    margin_x = float(settings["E_MARGIN_X"])
    margin_rows = int(settings["E_MARGIN_ROWS"])
    margin_y = margin_rows * site_height
    sides = {"west": core[0] - x_low, "east": x_high - core[2], "south": core[1] - y_low, "north": y_high - core[3]}
    for side, margin in sides.items():
        wanted = margin_x if side in ("west", "east") else margin_y
        setting = f"E_MARGIN_X {margin_x:.2f} um" if side in ("west", "east") else \
            f"E_MARGIN_ROWS {margin_rows}, {margin_y:.2f} um"
        report.check("outline", abs(margin - wanted) <= OUTLINE_TOLERANCE,
                     f"{side} core margin {margin:.3f} um (target {setting})")

    # Report the core utilization, which no target holds
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in design["components"].values() if masters[c["master"]]["class"] == "BLOCK")
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um: synthesized cells {cell_area:.0f} um2 "
          f"and macros {macro_area:.0f} um2 fill {(cell_area + macro_area) / core_area:.4f}")

    # Check the placed density
    row_area = sum(row[3] * row[4] * site_height for row in design["rows"])
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                      for c in design["components"].values()
                      if masters[c["master"]]["class"] != "BLOCK" and not masters[c["master"]]["fill"])
    density = float(settings.get("PLACE_DENSITY", "0"))
    report.check("utilization", placed_area / row_area <= density,
                 f"placed cells other than fill take {placed_area:.0f} um2, {placed_area / row_area:.3f} of the free rows "
                 f"(at most PLACE_DENSITY {density})")


def check_macro_places(placed, report):
    print("Macro x places")
    for wrapper, x in D_MACRO_X.items():
        if wrapper not in placed:
            report.check("macro x", False, f"{wrapper} is not placed")
            continue
        found = placed[wrapper][0]
        report.check("macro x", abs(found - x) <= OUTLINE_TOLERANCE,
                     f"{wrapper} at x {found:.2f} um (revision D {x:.2f})")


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
        settings = released.read_settings(args.config)
        lefs = list(args.lef)
        if args.lef_dir:
            lefs += [f"{args.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in released.MACRO_ROWS.values() for _, master in members})]
        print(f"Reading {len(lefs)} LEF files")
        masters = released.read_lef(lefs)
        technology = released.read_lef_vias(lefs)
        print(f"Reading {args.def_file}")
        design = released.read_def(args.def_file, technology if technology[0] else None)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(sorted(unknown))}")
        if settings.get("FLOORPLAN_CELL_AREA"):
            cell_area = float(settings["FLOORPLAN_CELL_AREA"])
        elif args.netlist:
            print(f"Reading {args.netlist}")
            cell_area = released.read_netlist_area(args.netlist, masters)
        else:
            raise InputError("no frozen cell area in the settings and no --netlist")

        check_settings(settings, report)
        check_outline(design, masters, cell_area, settings, report)
        placed = released.check_macros(design, masters, float(settings.get("MACRO_HALO", "0")), report)
        check_macro_places(placed, report)
        if "bands" in design:
            released.check_pins(design, report)
            released.check_bands(design, masters, args.band_b, report)
        else:
            report.check("pins", False, "not checked, since the macro rows are not as planned")
        released.check_layers(design, args.routed, report)
        released.check_grid(design, masters, settings, report)
        released.check_scan(design, masters, settings, report)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"{PROGRAM}: ERROR {error}")
        return 2

    if report.failures:
        print(f"{PROGRAM}: {report.failures} targets missed")
        return 1
    print(f"{PROGRAM}: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
