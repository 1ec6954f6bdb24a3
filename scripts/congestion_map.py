#!/usr/bin/env python3
"""Picture of global routing's overflow over the die"""

import argparse
import re
import sys

from check_floorplan import InputError, read_lef, MACRO_ROWS

SCALE = 2.0  # um per pixel


def read_overflow(path):
    """Overflow of each crowded gcell edge, with its box in um"""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    found = [(kind, int(over), *map(float, box)) for kind, _, _, over, *box in pattern.findall(text)]
    if not found and "violation type" in text:
        raise InputError(f"{path}: congestion entries that do not parse")
    return found


def read_macros(path, masters):
    """Boxes of the placed macros in um"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    boxes = []
    for master, x, y in re.findall(r"- \S+ (RM_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        if master not in masters:
            raise InputError(f"{path}: macro {master} has no LEF")
        width, height = masters[master]["width"], masters[master]["height"]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die and the macros")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF views")
    parser.add_argument("--out", required=True, help="picture to write, as PPM")
    arguments = parser.parse_args()

    try:
        print(f"congestion_map: reading {arguments.report} and {arguments.def_file}")
        masters = read_lef([f"{arguments.lef_dir}/{master}.lef" for master in
                            sorted({master for _, members in MACRO_ROWS.values() for _, master in members})])
        die, macros = read_macros(arguments.def_file, masters)
        overflow = read_overflow(arguments.report)
    except (InputError, OSError, AttributeError) as error:
        print(f"congestion_map: FAIL {error}")
        return 2

    # Paint the macros grey and each crowded edge by its overflow, red for horizontal and blue for vertical
    width, height = int(die[2] / SCALE) + 1, int(die[3] / SCALE) + 1
    pixels = [[(16, 16, 32)] * width for _ in range(height)]
    for x_low, y_low, x_high, y_high in macros:
        for row in range(int(y_low / SCALE), min(height, int(y_high / SCALE))):
            for column in range(int(x_low / SCALE), min(width, int(x_high / SCALE))):
                pixels[row][column] = (90, 90, 90)
    peak = max((over for _, over, *_ in overflow), default=1)
    for kind, over, x_low, y_low, x_high, y_high in overflow:
        level = 80 + int(175 * over / peak)
        colour = (level, 40, 40) if kind == "Horizontal" else (40, 40, level)
        for row in range(int(y_low / SCALE), min(height, int(y_high / SCALE) + 1)):
            for column in range(int(x_low / SCALE), min(width, int(x_high / SCALE) + 1)):
                pixels[row][column] = colour

    with open(arguments.out, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in reversed(pixels):
            handle.write(bytes(value for pixel in row for value in pixel))
    total = sum(over for _, over, *_ in overflow)
    print(f"congestion_map: {len(overflow)} crowded edges, {total} tracks over, largest {peak}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
