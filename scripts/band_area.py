#!/usr/bin/env python3
"""Synthesized cell area of each band against the free rows of the floorplan"""

import argparse
import contextlib
import io
import json
import sys

from check_floorplan import (InputError, Report, check_macros, free_length, masters_site_height,
                             read_def, read_lef, read_settings, MACRO_ROWS)


def band_of(unit, settings):
    """Band whose region or unit list names a unit, or None for the top level"""
    for band, names in (("A", "BAND_A_UNITS INGEST_UNITS FFT_UNITS"), ("B", "BAND_B_UNITS OUTPUT_UNITS")):
        for name in names.split():
            for prefix in settings.get(name, "").split():
                if unit == prefix.rstrip(".") or (unit.startswith(prefix) and not prefix.endswith(".")):
                    return band
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF with the macros and rows")
    parser.add_argument("--cells", required=True, help="cell report of the synthesized netlist, JSON")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeated")
    parser.add_argument("--lef-dir", help="folder of the SRAM LEF views")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        lefs = list(arguments.lef)
        if arguments.lef_dir:
            lefs += [f"{arguments.lef_dir}/{master}.lef" for master in
                     sorted({master for _, members in MACRO_ROWS.values() for _, master in members})]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
        site_height = masters_site_height(design, masters)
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
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"band_area: FAIL {error}")
        return 2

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

    print(f"band_area: synthesized cells of {arguments.cells} on the free rows of {arguments.def_file}, "
          f"split at y {split:.2f} um")
    print(f"{'band':6} {'cells um2':>10} {'free um2':>10} {'utilization':>12}  units")
    for band in ("A", "B"):
        print(f"{band:6} {area[band]:10.0f} {free[band]:10.0f} {area[band] / free[band]:12.3f}  {' '.join(names[band])}")
    print(f"{'other':6} {area[None]:10.0f} {'':>10} {'':>12}  {' '.join(names[None])}")
    total = free["A"] + free["B"]
    print(f"{'all':6} {sum(area.values()):10.0f} {total:10.0f} {sum(area.values()) / total:12.3f}")

    # The FFT's region, from the top of the ingest region to the north row's halo
    if settings.get("FFT_EAST"):
        core = design["core"]
        halo = float(settings.get("MACRO_HALO", "0"))
        box = (float(settings["FFT_WEST"]), float(settings["INGEST_TOP"]),
               float(settings["FFT_EAST"]), design["bands"]["A"][1] - halo)
        outside = design["macro_boxes"] + [(core[0] - 1, box[1], box[0], box[3]), (box[2], box[1], core[2] + 1, box[3])]
        region = sum(free_length(row, row[2], row[2] + site_height, outside) * site_height
                     for row in design["rows"] if box[1] <= row[2] and row[2] + site_height <= box[3])
        members = [unit for unit in units if any(unit == prefix.rstrip(".") for prefix in settings["FFT_UNITS"].split())]
        fft_area = sum(units[unit]["cell_um2"] for unit in members)
        print(f"{'FFT':6} {fft_area:10.0f} {region:10.0f} {fft_area / region:12.3f}  {' '.join(sorted(members))}, "
              f"region x {box[0]:.1f} to {box[2]:.1f} um, y {box[1]:.1f} to {box[3]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
