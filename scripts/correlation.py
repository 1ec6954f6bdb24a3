#!/usr/bin/env python3
"""Flow estimate against extraction, endpoint by endpoint."""

import argparse
import csv
import json
import os
import subprocess
import sys


def fail(message):
    print(f"correlation: FAIL {message}", flush=True)
    sys.exit(1)


def run_slack(args, label, database, wires, out):
    environment = dict(os.environ)
    environment.update({
        "SLACK_DB": database,
        "SLACK_LIBS": " ".join(args.lib),
        "SLACK_SDC": " ".join(args.sdc),
        "SLACK_CHECK": args.check,
        "SLACK_CORNER": args.corner,
        "SLACK_THREADS": str(args.threads),
        "SLACK_OUT": out,
        "SLACK_SPEF": "",
        "SLACK_RC": "",
    })
    environment.update(wires)
    log = os.path.join(args.out, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    print(f"correlation: timing the {label} side, {os.path.basename(database)}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.tool, "-exit", "-no_init", "-threads", str(args.threads), args.script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {label} side ran past {args.timeout} s (log {log})")
        except OSError as error:
            fail(f"cannot run {args.tool}: {error}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("slack:")]
    for line in lines:
        print(f"  {line}", flush=True)
    if status != 0 or not os.path.exists(out):
        fail(f"the {label} side stopped with exit {status} (log {log})")
    slacks = {}
    with open(out) as handle:
        for row in csv.DictReader(handle):
            slacks[row["endpoint"]] = float(row["slack_ns"])
    if not slacks:
        fail(f"the {label} side wrote no endpoint")
    return slacks


def read_signoff(path, check):
    """Sign-off's slack of each endpoint, from its timing table."""
    kinds = {"setup": ("max", "setup"), "hold": ("min", "hold")}[check]
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"line {number} of {path} is not a slack row")
            if (fields[1], fields[2]) == kinds:
                slack = float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"no {check} slack in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="the router's executable")
    parser.add_argument("--script", required=True, help="endpoint slack script")
    parser.add_argument("--estimate", required=True, help="global route database")
    parser.add_argument("--rc", required=True, help="the flow's layer RC script")
    parser.add_argument("--extracted", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its extracted parasitics at this corner")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the corner, once a file")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of the mode, in order")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--window", type=float, default=0.5,
                        help="endpoints within this much of the extracted worst slack, ns")
    parser.add_argument("--percentile", type=float, default=95.0)
    parser.add_argument("--signoff", help="sign-off's timing table of this mode and corner; when given, both "
                        "sides are compared with sign-off's slack rather than with each other")
    parser.add_argument("--margin", choices=["max", "percentile", "median"], default="max",
                        help="statistic of the optimism that becomes the margin")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder of the table and summary")
    args = parser.parse_args()

    for path in [args.script, args.estimate, args.rc, args.extracted, args.spef, *args.lib, *args.sdc]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if args.window < 0:
        fail(f"a window of {args.window} ns holds no endpoint")
    os.makedirs(args.out, exist_ok=True)
    name = f"correlation_{args.check}_{args.corner}"

    # Time both sides with the same cells and constraints
    extracted = run_slack(args, f"{name}_extracted", args.extracted, {"SLACK_SPEF": args.spef},
                          os.path.join(args.out, f"{name}_extracted.csv"))
    estimate = run_slack(args, f"{name}_estimate", args.estimate, {"SLACK_RC": args.rc},
                         os.path.join(args.out, f"{name}_estimate.csv"))

    # Compare each side with sign-off, or the estimate with extraction
    if args.signoff:
        reference = read_signoff(args.signoff, args.check)
        write_table(args, name + "_extracted_signoff", reference, extracted, "router with extracted wires",
                    "sign-off", "median")
        write_table(args, name, reference, estimate, "flow estimate", "sign-off", args.margin)
    else:
        write_table(args, name, extracted, estimate, "flow estimate", "extraction", args.margin)


def write_table(args, name, reference_slacks, compared, compared_name, reference_name, margin):
    """Write the table of endpoints near the reference's worst, and its spread."""
    extracted = reference_slacks
    estimate = compared
    worst = min(extracted.values())
    near = sorted((slack, endpoint) for endpoint, slack in extracted.items() if slack <= worst + args.window)
    missing = [endpoint for _, endpoint in near if endpoint not in estimate]
    if missing:
        fail(f"{len(missing)} of {len(near)} endpoints near the worst are not timed in the estimate, "
             f"first {missing[0]}")
    if len(near) < 2:
        fail(f"{len(near)} endpoints within {args.window} ns of the worst, too few to give a spread")

    # Write the table, the estimate's optimism positive
    rows = [(endpoint, slack, estimate[endpoint], estimate[endpoint] - slack) for slack, endpoint in near]
    table = os.path.join(args.out, f"{name}.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "reference_ns", "compared_ns", "compared_minus_reference_ns"])
        for endpoint, slack, guess, difference in rows:
            writer.writerow([endpoint, f"{slack:.4f}", f"{guess:.4f}", f"{difference:.4f}"])

    # Summarize the spread and derive the margin
    differences = [row[3] for row in rows]
    figures = {
        "check": args.check,
        "corner": args.corner,
        "window_ns": args.window,
        "endpoints": len(rows),
        "endpoints_timed": len(extracted),
        "worst_extracted_ns": round(worst, 4),
        "worst_estimate_ns": round(min(estimate[endpoint] for endpoint, *_ in rows), 4),
        "mean_ns": round(sum(differences) / len(differences), 4),
        "median_ns": round(percentile(differences, 50), 4),
        f"p{args.percentile:g}_ns": round(percentile(differences, args.percentile), 4),
        "max_ns": round(max(differences), 4),
        "min_ns": round(min(differences), 4),
        "optimistic": sum(1 for value in differences if value > 0),
        "worst_endpoint": max(rows, key=lambda row: row[3])[0],
    }
    chosen = {"max": figures["max_ns"], "median": figures["median_ns"],
              "percentile": figures[f"p{args.percentile:g}_ns"]}[margin]
    figures["margin_statistic"] = margin if margin != "percentile" else f"p{args.percentile:g}"
    figures["margin_ns"] = round(max(0.0, chosen), 3)
    with open(os.path.join(args.out, f"{name}.json"), "w") as handle:
        json.dump(figures, handle, indent=2)

    summary = [
        f"{args.check} slack at the {args.corner} corner, {compared_name} minus {reference_name}",
        f"endpoints within {args.window} ns of the {reference_name} worst: {figures['endpoints']} "
        f"of {figures['endpoints_timed']}",
        f"worst slack: {reference_name} {figures['worst_extracted_ns']:.4f} ns, "
        f"{compared_name} {figures['worst_estimate_ns']:.4f} ns",
        f"difference: mean {figures['mean_ns']:.4f} ns, median {figures['median_ns']:.4f} ns, "
        f"p{args.percentile:g} {figures[f'p{args.percentile:g}_ns']:.4f} ns, max {figures['max_ns']:.4f} ns, "
        f"min {figures['min_ns']:.4f} ns",
        f"{compared_name} optimistic at {figures['optimistic']} endpoints, most at {figures['worst_endpoint']}",
        f"margin ({figures['margin_statistic']}): {figures['margin_ns']:.3f} ns",
    ]
    with open(os.path.join(args.out, f"{name}.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"correlation: {line}")


if __name__ == "__main__":
    main()
