#!/usr/bin/env python3
"""Port budget table of the integration notes"""

import argparse
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Rows of the table: label, kind, start group, end group
ROWS = (
    ("Setup, ``s_axis_tdata``", "setup", None, "s_axis_tdata"),
    ("Setup, ``s_axis_tlast``", "setup", None, "s_axis_tlast"),
    ("Setup, ``s_axis_tvalid``", "setup", None, "s_axis_tvalid"),
    ("Setup (recovery), ``rst_n``", "setup", None, "rst_n"),
    ("Setup, ``scan_in``", "setup", None, "scan_in"),
    ("Hold, ``s_axis_tdata``", "hold", None, "s_axis_tdata"),
    ("Hold, ``s_axis_tlast``", "hold", None, "s_axis_tlast"),
    ("Hold, ``s_axis_tvalid``", "hold", None, "s_axis_tvalid"),
    ("Hold (removal), ``rst_n``", "hold", None, "rst_n"),
    ("Hold, ``scan_in``", "hold", None, "scan_in"),
    ("Latest output, ``m_rec_data``", "late", "clk", "m_rec_data"),
    ("Latest output, ``m_rec_valid``", "late", "clk", "m_rec_valid"),
    ("Latest output, ``s_axis_tready``", "late", "clk", "s_axis_tready"),
    ("Latest output, ``scan_out``", "late", "clk", "scan_out"),
    ("Earliest output, ``m_rec_data``", "early", "clk", "m_rec_data"),
    ("Earliest output, ``s_axis_tready``", "early", "clk", "s_axis_tready"),
)


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_timing(path):
    """Worst value of each kind and port group from a port timing file"""
    worst = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"port_budgets: FAIL cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("setup", "hold", "late", "early"):
            continue
        kind, start, end = fields[0], group(fields[1]), group(fields[2])
        try:
            values = [float(value) for value in fields[4:]]
        except ValueError:
            sys.exit(f"port_budgets: FAIL cannot read '{line}' in {path}")
        if not values:
            sys.exit(f"port_budgets: FAIL no value in '{line}' in {path}")

        # Setup, hold and the latest output take the larger value, the earliest the smaller
        value = min(values) if kind == "early" else max(values)
        key = (kind, start if kind in ("late", "early") else None, end)
        if key not in worst:
            worst[key] = []
        worst[key].append(value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="hand-off work folder that holds timing_CORNER.txt")
    options = parser.parse_args()

    tables = [read_timing(f"{options.work}/timing_{corner}.txt") for corner in CORNERS]
    rule = "=" * 34 + "  " + "  ".join(["=" * 14] * 3)
    print(rule)
    print(f"{'Arc':34s}  {'Slow (ns)':14s}  {'Typical (ns)':14s}  Fast (ns)")
    print(rule)
    for label, kind, start, end in ROWS:
        cells = []
        for table in tables:
            values = table.get((kind, start, end))
            if not values:
                sys.exit(f"port_budgets: FAIL no {kind} value for {end}")
            cells.append(f"{min(values) if kind == 'early' else max(values):.3f}")
        print((f"{label:34s}  " + "  ".join(f"{cell:14s}" for cell in cells)).rstrip())

    # The combinational path from rst_n to s_axis_tready, earliest to latest
    cells = []
    for table in tables:
        early = table.get(("early", "rst_n", "s_axis_tready"))
        late = table.get(("late", "rst_n", "s_axis_tready"))
        if not early or not late:
            sys.exit("port_budgets: FAIL no rst_n to s_axis_tready delay")
        cells.append(f"{min(early):.3f} to {max(late):.3f}")
    print((f"{'``rst_n`` to ``s_axis_tready``':34s}  " + "  ".join(f"{cell:14s}" for cell in cells)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
