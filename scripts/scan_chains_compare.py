#!/usr/bin/env python3
"""Scan chains of two netlists, flop by flop"""

import argparse
import re
import sys

import scan_shift
from scan_shift import Design, ParseError, cell_types, read_netlist, trace


def chains(path, top, cells, count, exclude):
    """Each chain's flops in order, or the faults of its trace"""
    print(f"scan_chains_compare: reading {path}", flush=True)
    netlist, _ = read_netlist(path, top)
    design = Design(netlist, cells)
    if design.unknown:
        raise ParseError(f"no Liberty for {', '.join(sorted(design.unknown))}")
    traced, faults = trace(design, count, exclude)
    return [found[0] if found else None for found in traced], faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the released revision")
    parser.add_argument("new", help="netlist of the change")
    parser.add_argument("--old-name", required=True)
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--top", default="bragg")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--exclude", default=r"u_reset_sync[./]")
    arguments = parser.parse_args()
    heading = f"{arguments.old_name} against {arguments.new_name}"

    # Trace both netlists
    try:
        cells = cell_types(arguments.liberty)
        exclude = re.compile(arguments.exclude)
        old, old_faults = chains(arguments.old, arguments.top, cells, arguments.chains, exclude)
        new, new_faults = chains(arguments.new, arguments.top, cells, arguments.chains, exclude)
    except (OSError, ParseError) as error:
        print(f"scan_chains_compare: FAIL {heading}: {error}")
        return 2

    # Compare every chain flop by flop
    faults = [f"{arguments.old_name}: {fault}" for fault in old_faults]
    faults += [f"{arguments.new_name}: {fault}" for fault in new_faults]
    for chain, (before, after) in enumerate(zip(old, new)):
        if before is None or after is None:
            continue
        if before == after:
            print(f"scan_chains_compare: chain {chain}, {len(after)} flops, the same in {heading}")
            continue
        position = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                        min(len(before), len(after)))
        faults.append(f"chain {chain} differs from flop {position + 1}: {len(before)} flops in {arguments.old_name},"
                      f" {len(after)} in {arguments.new_name}")
    for fault in faults:
        print(f"scan_chains_compare: FAIL {heading}: {fault}")
    if faults:
        return 1
    print(f"scan_chains_compare: PASS {heading}, {sum(len(chain) for chain in new)} flops on {len(new)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
