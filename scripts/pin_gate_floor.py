#!/usr/bin/env python3
"""Antenna gate area of one pin of an abstract against a floor"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--min", type=float, required=True, help="um2")
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as handle:
            text = handle.read()
    except OSError as error:
        print(f"pin_gate_floor: FAIL {error}")
        return 2
    match = re.search(rf"^\s*PIN\s+{re.escape(arguments.pin)}\s*$(.*?)^\s*END\s+{re.escape(arguments.pin)}\s*$", text, re.M | re.S)
    if not match:
        print(f"pin_gate_floor: FAIL {arguments.lef} has no pin {arguments.pin}")
        return 2
    areas = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", match.group(1))]
    if not areas:
        print(f"pin_gate_floor: FAIL {arguments.pin} has no antenna gate area in {arguments.lef}")
        return 2
    area = max(areas)
    if area < arguments.min - 1e-6:
        print(f"pin_gate_floor: FAIL {arguments.pin} has {area:.4f} um2 of gate area, less than {arguments.min:.4f} um2")
        return 1
    print(f"pin_gate_floor: PASS {arguments.pin} has {area:.4f} um2 of gate area, at least {arguments.min:.4f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
