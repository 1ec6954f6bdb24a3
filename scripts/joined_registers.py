#!/usr/bin/env python3
"""Report which request registers the RTL, as Yosys reads it, joins into one.

HOLD1 and HOLD2 take the same request, so their request registers have the
same inputs. Synthesis keeps both sets under their own names; Yosys's
opt_merge, which reads the RTL for a register-by-register comparison, may join
them. This script reads a design's RTL with read_slang (assertions left out),
flattens it, and compares the bits of each named register's output net in the
netlist that Yosys writes before and after opt_merge. A pair whose two nets
are apart before opt_merge and one net after it is reported as joined.

It fails when Yosys fails or when a named net is missing.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design JSON with the RTL files and top")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells and macros, read as black boxes")
    parser.add_argument("--pair", action="append", default=[], help="two units, as u_hold1:u_hold2")
    parser.add_argument("--register", action="append", default=[], help="register name inside each unit")
    parser.add_argument("--log", help="file for Yosys's log")
    args = parser.parse_args()
    if not args.pair or not args.register:
        sys.exit("joined_registers: FAIL give at least one --pair and one --register")

    design = json.load(open(args.design))
    nets = []
    for pair in args.pair:
        units = pair.split(":")
        if len(units) != 2:
            sys.exit(f"joined_registers: FAIL pair '{pair}' is not two units")
        for register in args.register:
            nets.append((pair, register, [f"{unit}.{register}" for unit in units]))

    lines = [f"read_liberty -lib {lib}" for lib in args.lib]
    lines.append("read_slang --ignore-assertions --top {} {}".format(design["top"], " ".join(design["files"])))
    lines += [f"hierarchy -top {design['top']}", "proc", "flatten"]

    lines.append("write_json {before}")
    lines.append("opt_merge")
    lines.append("write_json {after}")

    with tempfile.TemporaryDirectory() as work:
        paths = {stage: os.path.join(work, f"{stage}.json") for stage in ("before", "after")}
        script = os.path.join(work, "read.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(lines).format(**paths) + "\n")
        env = dict(os.environ, TMPDIR="/tmp")
        run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, env=env)
        if args.log:
            with open(args.log, "w") as handle:
                handle.write(run.stdout + run.stderr)
        if run.returncode != 0:
            sys.exit(f"joined_registers: FAIL Yosys ended with exit {run.returncode}")
        bits = {}
        for stage, path in paths.items():
            module = json.load(open(path))["modules"].get(design["top"])
            if module is None:
                sys.exit(f"joined_registers: FAIL no module {design['top']} {stage} opt_merge")
            for _, _, names in nets:
                for name in names:
                    net = module["netnames"].get(name)
                    if net is None:
                        sys.exit(f"joined_registers: FAIL no net {name} {stage} opt_merge")
                    bits[(stage, name)] = net["bits"]

    joined = 0
    for pair, register, names in nets:
        same = {stage: bits[(stage, names[0])] == bits[(stage, names[1])] for stage in ("before", "after")}
        state = "joined" if same["after"] and not same["before"] else ("one net from the start" if same["before"] else "apart")
        joined += state == "joined"
        print(f"joined_registers: {register} of {pair}: {state} ({len(bits[('after', names[0])])} bits)")
    print(f"joined_registers: {joined} of {len(nets)} register pairs joined by opt_merge")

if __name__ == "__main__":
    main()
