#!/usr/bin/env python3
"""Band fill of revision G's floorplan"""

import argparse
import contextlib
import io
import re
import sys

import check_floorplan as released
import floorplan_g

floorplan_g.use_rows()
import band_area_e  # noqa: E402, after the rows of revision G are in place

PROGRAM = "band_area_g"
SPARE = re.compile(r"^spare_")


def band_areas(design, masters, split, site_height):
    """Placed cell area north and south of the split, spares apart"""
    areas = {"A": 0.0, "B": 0.0, "spares A": 0.0, "spares B": 0.0}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["x"] is None or master["class"] == "BLOCK" or master["fill"]:
            continue
        band = "A" if component["y"] >= split else "B" if component["y"] + site_height <= split else None
        if band:
            areas[("spares " if SPARE.match(name) else "") + band] += master["width"] * master["height"]
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="revision F's placed DEF, whose cells are put on revision G's rows")
    arguments, rest = parser.parse_known_args()

    # Synthesized fill and the regions, as for revision E
    sys.argv = [sys.argv[0]] + rest
    status = band_area_e.main()
    if status:
        return status

    # Revision F's placed cells on revision G's free rows
    extra = argparse.ArgumentParser()
    extra.add_argument("--config")
    extra.add_argument("--def", dest="def_file")
    extra.add_argument("--lef", action="append", default=[])
    extra.add_argument("--lef-dir")
    options, _ = extra.parse_known_args(rest)
    try:
        settings = released.read_settings(options.config)
        lefs = options.lef + ([f"{options.lef_dir}/{master}.lef" for master in floorplan_g.masters()]
                              if options.lef_dir else [])
        masters = released.read_lef(lefs)
        layouts = {}
        for label, path in (("G", options.def_file), ("F", arguments.placed)):
            design = released.read_def(path)
            site_height = released.masters_site_height(design, masters)
            design["core"] = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
                              max(row[1] + row[3] * row[4] for row in design["rows"]),
                              max(row[2] for row in design["rows"]) + site_height]
            if label == "F":
                released.MACRO_ROWS = floorplan_g.RELEASED_ROWS
                released.FLUSH = floorplan_g.RELEASED_FLUSH
            report = released.Report()
            with contextlib.redirect_stdout(io.StringIO()):
                released.check_macros(design, masters, float(settings["MACRO_HALO"]), report)
            if report.failures or "middle_row" not in design:
                raise released.InputError(f"{path} does not hold the macro rows of revision {label}")
            middle_low, middle_high = design["middle_row"]
            split = (middle_low + middle_high) / 2
            free = {band: sum(released.free_length(row, row[2], row[2] + site_height, design["macro_boxes"]) * site_height
                              for row in design["rows"] if (row[2] >= split) == (band == "A")
                              and (band == "A" or row[2] + site_height <= split))
                    for band in ("A", "B")}
            layouts[label] = (design, free, split, site_height)
    except (released.InputError, OSError, KeyError, ValueError) as error:
        print(f"{PROGRAM}: FAIL {error}")
        return 2

    design, free_f, split, site_height = layouts["F"]
    placed = band_areas(design, masters, split, site_height)
    free_g = layouts["G"][1]
    print(f"{PROGRAM}: revision F's placed cells of {arguments.placed}, spares apart, on the free rows of both")
    print(f"{'band':6} {'placed um2':>10} {'F free':>10} {'F fill':>8} {'G free':>10} {'G fill':>8} {'F spares':>10}")
    for band in ("A", "B"):
        print(f"{band:6} {placed[band]:10.0f} {free_f[band]:10.0f} {placed[band] / free_f[band]:8.3f} "
              f"{free_g[band]:10.0f} {placed[band] / free_g[band]:8.3f} {placed['spares ' + band]:10.0f}")
    total = placed["A"] + placed["B"]
    even = total / (free_g["A"] + free_g["B"])
    print(f"{PROGRAM}: both bands filled alike on revision G's rows would be at {even:.3f}, "
          f"band A taking {even * free_g['A'] - placed['A']:+.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
