#!/usr/bin/env python3
"""Floorplan and scan targets of revision F"""

import re
import sys

import check_floorplan as released
import check_floorplan_e as revision_e

SPARE = re.compile(r"^spare_")
scan_targets = released.check_scan


def check_scan(design, masters, settings, report):
    """Scan targets without the spare flip-flops, which check_spares holds"""
    components = {name: cell for name, cell in design["components"].items() if not SPARE.match(name)}
    nets = {net: [(inst, pin) for inst, pin in terminals if not SPARE.match(inst)]
            for net, terminals in design["nets"].items()}
    spares = len(design["components"]) - len(components)
    print(f"Leaving {spares} spare cells out of the scan targets")
    scan_targets(dict(design, components=components, nets=nets), masters, settings, report)


if __name__ == "__main__":
    released.check_scan = check_scan
    revision_e.PROGRAM = "check_floorplan_f"
    sys.exit(revision_e.main())
