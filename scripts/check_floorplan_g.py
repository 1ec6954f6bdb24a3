#!/usr/bin/env python3
"""Floorplan and scan targets of revision G"""

import argparse
import sys

import check_floorplan as released
import check_floorplan_e as revision_e
import check_floorplan_f as revision_f
import floorplan_g
from check_floorplan import InputError, Report

PROGRAM = "check_floorplan_g"
TOLERANCE = 0.001


def check_macro_places(placed, settings, core, report):
    print("Macro places")
    for wrapper, x in revision_e.D_MACRO_X.items():
        if wrapper in ("u_pat0", "u_pat1"):
            continue
        if wrapper not in placed:
            report.check("macro x", False, f"{wrapper} is not placed")
            continue
        report.check("macro x", abs(placed[wrapper][0] - x) <= TOLERANCE,
                     f"{wrapper} at x {placed[wrapper][0]:.2f} um (revision F {x:.2f})")
    if "u_pat" not in placed:
        report.check("pattern", False, "u_pat is not placed")
        return
    place = settings["G_PAT_PLACE"]
    wanted = float(settings["PAT_RELEASED_X"]) if place == "released" else core[0]
    x_low, _, x_high, _ = placed["u_pat"]
    report.check("pattern", abs(x_low - wanted) <= TOLERANCE,
                 f"u_pat at x {x_low:.2f} um (G_PAT_PLACE {place}, target {wanted:.2f})")
    gap = max(core[2] - x_high, 0.0)
    report.check("pattern", gap > TOLERANCE, f"u_pat ends {gap:.2f} um short of the east core edge, clear of the east pins")


def check_pins(design, report):
    """Each pin class on its edge within its band's span there

    Band B reaches down to the top of the south row where a south macro
    touches the east core edge, and to the core's foot where none does.
    """
    core = design["core"]
    south = [box for box in design["south_boxes"] if box[2] >= core[2] - TOLERANCE]
    east_low = max((box[3] for box in south), default=core[1])
    design["bands"] = dict(design["bands"], B=(east_low, design["bands"]["B"][1]))
    print(f"  band B spans y {east_low:.2f} to {design['bands']['B'][1]:.2f} um at the east edge")
    released.check_pins(design, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold the signal wiring")
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings (config.mk), repeated, the later file taking precedence")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    parser.add_argument("--netlist", help="synthesized netlist, when the cell area is not frozen in the settings")
    parser.add_argument("--band-b", action="append", default=[], help="instance prefix of a unit held in band B, repeated")
    args = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in args.config:
            print(f"Reading {path}")
            settings.update(released.read_settings(path))
        for name in ("G_PAT_PLACE", "PAT_RELEASED_X"):
            if not settings.get(name) or "$" in settings[name]:
                raise InputError(f"the settings give no value of {name}")
        floorplan_g.use_rows(settings["G_PAT_PLACE"])
        lefs = list(args.lef)
        if args.lef_dir:
            lefs += [f"{args.lef_dir}/{master}.lef" for master in floorplan_g.masters()]
        print(f"Reading {len(lefs)} LEF files")
        masters = released.read_lef(lefs)
        technology = released.read_lef_vias(lefs)
        print(f"Reading {args.def_file}")
        design = released.read_def(args.def_file, technology if technology[0] else None)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(sorted(unknown))}")
        if not args.netlist:
            raise InputError("no --netlist for the synthesized cell area")
        print(f"Reading {args.netlist}")
        cell_area = released.read_netlist_area(args.netlist, masters)

        revision_e.check_settings(settings, report)
        revision_e.check_outline(design, masters, cell_area, settings, report)
        placed = released.check_macros(design, masters, float(settings.get("MACRO_HALO", "0")), report)
        check_macro_places(placed, settings, design["core"], report)
        if "bands" in design:
            design["south_boxes"] = [placed[name] for name, _ in floorplan_g.MACRO_ROWS["south"][1]]
            check_pins(design, report)
            released.check_bands(design, masters, args.band_b, report)
        else:
            report.check("pins", False, "not checked, since the macro rows are not as planned")
        released.check_layers(design, args.routed, report)
        released.check_grid(design, masters, settings, report)
        revision_f.check_scan(design, masters, settings, report)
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
