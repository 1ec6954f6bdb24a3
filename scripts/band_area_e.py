#!/usr/bin/env python3
"""Band and region fill of revision E's floorplan"""

import argparse
import contextlib
import io
import json
import math
import sys

from band_area import band_of
from check_floorplan import (InputError, Report, check_macros, free_length, masters_site_height,
                             read_def, read_lef, read_settings, MACRO_ROWS)

PROGRAM = "band_area_e"


def snap(value, step, origin):
    """Snap down to a grid from its origin, as the macro script does"""
    return origin + math.floor((value - origin) / step + 1e-6) * step


def region_rows(design, site_height, box):
    """Free row area of the whole rows within a box"""
    core = design["core"]
    outside = design["macro_boxes"] + [(core[0] - 1, box[1], box[0], box[3]), (box[2], box[1], core[2] + 1, box[3])]
    return sum(free_length(row, row[2], row[2] + site_height, outside) * site_height
               for row in design["rows"] if box[1] <= row[2] + 1e-6 and row[2] + site_height <= box[3] + 1e-6)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF with the macros and rows")
    parser.add_argument("--cells", required=True, help="cell report of the synthesized netlist, JSON")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    arguments = parser.parse_args()

    try:
        print(f"{PROGRAM}: reading {arguments.config} and {arguments.def_file}")
        settings = read_settings(arguments.config)
        lefs = list(arguments.lef)
        if arguments.lef_dir:
            lefs += [f"{arguments.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in MACRO_ROWS.values() for _, master in members})]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
        site_height = masters_site_height(design, masters)
        site_width = design["rows"][0][4]
        design["core"] = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
                          max(row[1] + row[3] * row[4] for row in design["rows"]),
                          max(row[2] for row in design["rows"]) + site_height]
        report = Report()
        with contextlib.redirect_stdout(io.StringIO()):
            check_macros(design, masters, float(settings.get("MACRO_HALO", "0")), report)
        if report.failures or "middle_row" not in design:
            raise InputError(f"{arguments.def_file} does not hold the macro rows of the plan")
        with open(arguments.cells) as handle:
            units = json.load(handle)["units"]
        halo = float(settings["MACRO_HALO"])
        edge = float(settings["BAND_EDGE"])
        ingest_east = float(settings["INGEST_EAST"])
        fft_west, fft_east = float(settings["FFT_WEST"]), float(settings["FFT_EAST"])
        region_units = {"ingest": settings["INGEST_UNITS"].split(), "FFT": settings["FFT_UNITS"].split()}
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"{PROGRAM}: FAIL {error}")
        return 2

    # Add up the synthesized cells of each band
    middle_low, middle_high = design["middle_row"]
    split = (middle_low + middle_high) / 2
    inside = {"A": lambda y: y >= split, "B": lambda y: y + site_height <= split}
    free = {band: sum(free_length(row, row[2], row[2] + site_height, design["macro_boxes"]) * site_height
                      for row in design["rows"] if test(row[2]))
            for band, test in inside.items()}
    area = {"A": 0.0, "B": 0.0, None: 0.0}
    names = {"A": [], "B": [], None: []}
    for unit, figures in sorted(units.items()):
        band = band_of(unit, settings)
        area[band] += figures["cell_um2"]
        names[band].append(unit)

    print(f"{PROGRAM}: synthesized cells of {arguments.cells} on the free rows of {arguments.def_file}, "
          f"split at y {split:.2f} um")
    print(f"{'band':6} {'cells um2':>10} {'free um2':>10} {'fill':>8}  units")
    for band in ("A", "B"):
        print(f"{band:6} {area[band]:10.0f} {free[band]:10.0f} {area[band] / free[band]:8.3f}  {' '.join(names[band])}")
    print(f"{'other':6} {area[None]:10.0f} {'':>10} {'':>8}  {' '.join(names[None])}")
    total = free["A"] + free["B"]
    print(f"{'all':6} {sum(area.values()):10.0f} {total:10.0f} {sum(area.values()) / total:8.3f}")

    # Lay out the ingest and FFT regions as the macro script does
    # The ingest reaches from the middle of the middle row, snapped down to
    # the rows, to the north row's halo. The FFT takes band A's full height
    # between the two rows' halos.
    core = design["core"]
    north_low = design["bands"]["A"][1]
    region_split = snap(split, site_height, core[1])
    boxes = {
        "ingest": (core[0] + edge, region_split, snap(ingest_east, site_width, core[0]), north_low - halo),
        "FFT": (snap(fft_west, site_width, core[0]), middle_high + halo, snap(fft_east, site_width, core[0]),
                north_low - halo),
    }
    for name, box in boxes.items():
        rows = region_rows(design, site_height, box)
        members = sorted(unit for unit in units if any(unit == prefix.rstrip(".") for prefix in region_units[name]))
        cells = sum(units[unit]["cell_um2"] for unit in members)
        fill = f"{cells / rows:8.3f}" if rows > 0 else f"{'none':>8}"
        print(f"{name:6} {cells:10.0f} {rows:10.0f} {fill}  {' '.join(members)}, "
              f"region x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
