#!/usr/bin/env python3
"""Pin comparison of two abstracts and pin orders"""

import argparse
import sys


class InputError(Exception):
    pass


def lef_pins(path):
    """{pin: [geometry lines]} and {pin: [antenna lines]} from a LEF macro"""
    pins = {}
    antennas = {}
    name = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = []
                antennas[name] = []
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
            continue
        if words[0].startswith("ANTENNA"):
            antennas[name].append(" ".join(words))
        else:
            pins[name].append(" ".join(words))
    if name is not None:
        raise InputError(f"{path}: pin {name} has no END")
    if not pins:
        raise InputError(f"{path}: no pin found")
    return pins, antennas


def pin_order(path):
    """Rows of a pin order file, comment lines left out"""
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if len(rows) < 2 or not rows[0].startswith("order,"):
        raise InputError(f"{path}: no pin order table")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "RESULT"))
    parser.add_argument("--order", nargs=2, required=True, metavar=("REFERENCE", "RESULT"))
    options = parser.parse_args()

    try:
        print(f"pin_compare: reading {options.lef[0]} and {options.lef[1]}", flush=True)
        reference, reference_antennas = lef_pins(options.lef[0])
        result, result_antennas = lef_pins(options.lef[1])
        print(f"pin_compare: reading {options.order[0]} and {options.order[1]}", flush=True)
        reference_order = pin_order(options.order[0])
        result_order = pin_order(options.order[1])
    except InputError as error:
        print(f"pin_compare: FAIL {error}")
        return 2

    # Compare the pins' shapes, layers, directions and uses
    faults = []
    for name in sorted(set(reference) | set(result)):
        if name not in result:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif reference[name] != result[name]:
            faults.append(f"pin {name} differs")
    antenna_changes = sorted(name for name in set(reference) & set(result)
                             if reference_antennas[name] != result_antennas[name])

    # Compare the pin order row by row
    if reference_order != result_order:
        for number, (before, after) in enumerate(zip(reference_order, result_order)):
            if before != after:
                faults.append(f"pin order row {number} was '{before}', now '{after}'")
                break
        else:
            faults.append(f"pin order has {len(result_order)} rows, not {len(reference_order)}")

    print(f"pin_compare: {len(reference)} pins in each abstract, {len(reference_order) - 1} rows of pin order")
    if antenna_changes:
        print(f"pin_compare: antenna figures differ on {len(antenna_changes)} pins: {', '.join(antenna_changes[:8])}")
    for fault in faults[:10]:
        print(f"pin_compare: FAIL {fault}")
    if faults:
        return 1
    print("pin_compare: PASS pins and pin order unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
