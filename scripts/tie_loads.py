#!/usr/bin/env python3
"""Tie cells without a load"""

import argparse
import collections
import sys

from cell_report import InputError, TIE, read_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural Verilog")
    arguments = parser.parse_args()

    print(f"tie_loads: reading {arguments.netlist}", flush=True)
    try:
        instances, ports, assigned = read_pins(arguments.netlist)
    except (InputError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"tie_loads: FAIL {error}", file=sys.stderr)
        return 2

    # Count the connections of every bit
    connections = collections.defaultdict(list)
    for _, name, pins in instances:
        for pin, bits in pins:
            for bit in bits:
                connections[bit].append(f"{name}/{pin}")
    for bits in assigned:
        for bit in bits:
            connections[bit].append("assign")

    # List the tie cells whose output has nothing else on it
    ties = [(name, [bit for _, bits in pins for bit in bits]) for cell, name, pins in instances if TIE.match(cell)]
    unloaded = [name for name, bits in ties
                if not any(len(connections[bit]) > 1 or bit in ports for bit in bits)]
    single = sorted(bit for bit, pins in connections.items() if len(pins) == 1 and bit not in ports)
    print(f"tie cells: {len(ties)}, {len(unloaded)} without a load")
    for name in unloaded:
        print(f"  {name}")
    print(f"nets with one connection: {len(single)}")
    for bit in single:
        print(f"  {bit} ({connections[bit][0]})")
    if unloaded:
        print(f"tie_loads: FAIL {len(unloaded)} tie cells drive nothing", file=sys.stderr)
        return 1
    print("tie_loads: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
