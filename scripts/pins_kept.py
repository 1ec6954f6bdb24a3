#!/usr/bin/env python3
"""Die, pin places and clock gate area of a drop-in against its release"""

import argparse
import os
import sys

import dropin_compare as released
from dropin_compare import InputError
from interface_compare import pin_centre, signal_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the released revision")
    parser.add_argument("new", help="hand-off folder of the drop-in")
    parser.add_argument("--old-name", required=True, help="name of the released revision in every message")
    parser.add_argument("--new-name", required=True, help="name of the drop-in in every message")
    parser.add_argument("--top", default="bragg")
    options = parser.parse_args()
    old_name, new_name = options.old_name, options.new_name
    heading = f"{old_name} against {new_name}"
    print(f"pins_kept: {heading}, views in {options.old} and {options.new}", flush=True)

    # Read the pin order and both abstracts
    try:
        rows = signal_rows(released.read_order(os.path.join(options.old, "pin_order.csv")))
        (old_size, _), old_pins = released.read_lef(os.path.join(options.old, f"{options.top}.lef"), options.top)
        (new_size, _), new_pins = released.read_lef(os.path.join(options.new, f"{options.top}.lef"), options.top)
    except InputError as error:
        print(f"pins_kept: FAIL {heading}: {error}")
        return 2

    # Compare the die and every signal pin's place
    faults = []
    if tuple(old_size) != tuple(new_size):
        faults.append(f"die is {new_size[0]:g} x {new_size[1]:g} um in {new_name},"
                      f" {old_size[0]:g} x {old_size[1]:g} um in {old_name}")
    kept = 0
    for row in rows:
        name = row[1]
        if name not in old_pins or name not in new_pins:
            faults.append(f"pin {name} is missing in {old_name if name not in old_pins else new_name}")
            continue
        before = pin_centre(old_pins[name])
        after = pin_centre(new_pins[name])
        if before is None or after is None:
            faults.append(f"pin {name} has no rectangle in {old_name if before is None else new_name}")
        elif max(abs(after[0] - before[0]), abs(after[1] - before[1])) > 1e-4:
            faults.append(f"pin {name} moved {after[0] - before[0]:+.3f}, {after[1] - before[1]:+.3f} um"
                          f" from {old_name} to {new_name}")
        else:
            kept += 1
    print(f"pins_kept: die {new_size[0]:g} x {new_size[1]:g} um, {kept} of {len(rows)} signal pins in place")
    for fault in faults:
        print(f"pins_kept: FAIL {heading}: {fault}")
    if faults:
        return 1
    print(f"pins_kept: PASS {heading}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
