#!/usr/bin/env python3
"""Cell counts by unit, with the spare cells apart"""

import json
import sys

import cell_report

unit_path = cell_report.unit_of


def unit_of(path, depth=1):
    """The spare clusters form a unit of their own"""
    if path.startswith("spare_"):
        return "spares"
    return unit_path(path, depth)


if __name__ == "__main__":
    cell_report.unit_of = unit_of
    status = cell_report.main()
    if "--json" in sys.argv and status in (0, 1):
        with open(sys.argv[sys.argv.index("--json") + 1]) as handle:
            units = json.load(handle)["units"]
        spares = units.get("spares", {"cells": 0, "cell_um2": 0.0})
        cells = sum(row["cells"] for row in units.values())
        area = sum(row["cell_um2"] for row in units.values())
        print(f"cell_report: functional cells {cells - spares['cells']:.0f} ({area - spares['cell_um2']:.0f} um2),"
              f" spares {spares['cells']:.0f} ({spares['cell_um2']:.0f} um2)")
    sys.exit(status)
