#!/usr/bin/env python3
"""Rectangle added to a GDS"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one rectangle added to its top cell")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("layer", help="layer/datatype, such as 67/0")
    parser.add_argument("box", nargs=4, type=float, metavar="UM", help="x1 y1 x2 y2 in um")
    args = parser.parse_args()
    layer = re.match(r"^(\d+)/(\d+)$", args.layer)
    if not layer:
        print(f"add_rectangle: ERROR layer {args.layer} is not layer/datatype")
        return 2

    # Read the layout
    print(f"add_rectangle: reading {args.input}", flush=True)
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()

    # Add the rectangle and write the copy
    box = db.DBox(*args.box)
    top.shapes(layout.layer(int(layer.group(1)), int(layer.group(2)))).insert(box)
    layout.write(args.output)
    print(f"add_rectangle: {box} on {args.layer} in {top.name}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
