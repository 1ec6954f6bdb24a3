#!/usr/bin/env python3
"""Setup slack by unit and path class, from the endpoint slack list"""

import argparse
import csv
import re
import sys

WEST_INPUTS = re.compile(r"^s_axis_(tdata\[\d+\]|tvalid|tlast)$")
EAST_OUTPUTS = re.compile(r"^m_rec_")
SCAN_PORTS = {"scan_en", "test_mode"}


class InputError(Exception):
    pass


def unit_of(pin):
    """Unit of a pin: the top instance, and the solver's sub-unit"""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
    if not instance:
        return "ports"
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance)
    if parts[0].startswith("g_solver"):
        sub = parts[2] if len(parts) > 3 and parts[2].startswith("u_") else "control"
        return f"{parts[0]}.{parts[1]}.{sub}"
    if len(parts) > 2 and parts[0] in ("u_ingest", "u_fft") and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if len(parts) > 1 else "top"


def path_class(endpoint, startpoint):
    """Class of a path from its ends"""
    if "/" not in endpoint:
        if endpoint == "s_axis_tready":
            return "rst_n to s_axis_tready" if startpoint == "rst_n" else "s_axis_tready output"
        if EAST_OUTPUTS.match(endpoint):
            return "east outputs"
        return "other outputs"
    if startpoint == "rst_n" or endpoint.endswith(("/RESET_B", "/SET_B")):
        return "reset"
    if WEST_INPUTS.match(startpoint):
        return "west inputs"
    if startpoint in SCAN_PORTS or startpoint.startswith("scan_in"):
        return "scan ports"
    if endpoint.endswith("/GATE"):
        return "clock gate enables"
    if "u_macro/" in endpoint:
        return "memory inputs"
    if "u_macro/" in startpoint:
        return "memory outputs"
    if not startpoint:
        return "registers (start not read)"
    return "registers"


def read_slacks(path):
    rows = []
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["endpoint", "startpoint", "slack_ns"]:
                raise InputError(f"{path}: unexpected header {reader.fieldnames}")
            for number, row in enumerate(reader, 2):
                try:
                    rows.append((row["endpoint"], row["startpoint"], float(row["slack_ns"])))
                except (TypeError, ValueError) as error:
                    raise InputError(f"{path}: line {number} cannot be read ({error})") from error
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if not rows:
        raise InputError(f"{path} holds no endpoint")
    return rows


def summary(rows, key):
    table = {}
    for endpoint, startpoint, slack in rows:
        name = key(endpoint, startpoint)
        worst, failing, count, example = table.get(name, (1e9, 0, 0, ""))
        if slack < worst:
            worst, example = slack, f"{startpoint or '?'} -> {endpoint}"
        table[name] = (worst, failing + (slack < 0), count + 1, example)
    return sorted(table.items(), key=lambda item: item[1][0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks", help="CSV of endpoint, startpoint and slack")
    parser.add_argument("--label", default="", help="stage named in the report")
    parser.add_argument("--near", type=float, default=0.5,
                        help="ns; endpoints above this slack carry no startpoint and are classed by their pin alone")
    arguments = parser.parse_args()

    try:
        rows = read_slacks(arguments.slacks)
    except InputError as error:
        print(f"path classes: FAIL {error}")
        return 2
    unread = [row for row in rows if not row[1] and row[2] < arguments.near and "/" in row[0]]
    if unread:
        print(f"path classes: FAIL {len(unread)} endpoints within {arguments.near} ns carry no startpoint, first {unread[0][0]}")
        return 2

    print(f"path classes: {arguments.label} {arguments.slacks}, {len(rows)} endpoints")
    for title, key in (("class", lambda end, start: path_class(end, start)),
                       ("unit", lambda end, start: unit_of(end)),
                       ("unit and class", lambda end, start: f"{unit_of(end)} / {path_class(end, start)}")):
        print(f"\nby {title}")
        print(f"{'':44} {'worst ns':>9} {'failing':>8} {'endpoints':>9}  worst path")
        for name, (worst, failing, count, example) in summary(rows, key):
            if title == "unit and class" and worst >= 0.5:
                continue
            print(f"{name:44} {worst:9.3f} {failing:8d} {count:9d}  {example}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
