#!/usr/bin/env python3
"""Port trace compare of two RTL revisions over the testbench runs."""

import argparse
import sys
from pathlib import Path

PORTS = ("s_axis_tready", "m_rec_valid", "m_rec_data", "scan_out")


class Unreadable(Exception):
    pass


def bench_verdict(log_path):
    """Return None if the run ended with BENCH PASS, else the reason."""
    try:
        lines = log_path.read_text(errors="replace").splitlines()
    except OSError as error:
        return f"cannot read {log_path}: {error.strerror}"
    if not lines:
        return f"{log_path} is empty"
    for line in lines:
        if line.startswith("BENCH FAIL") or "%Error" in line:
            return f"{log_path}: {line.strip()}"
    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith("FIGURE ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        return f"{log_path} does not end with BENCH PASS"
    return None


def read_trace(path):
    """Return the changes as (cycle, values) and the number of cycles."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    events = []
    cycles = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "end":
                cycles = int(words[1])
                if int(words[2]) != len(events):
                    raise Unreadable(f"{path}: end line counts {words[2]} changes, the file holds {len(events)}")
                continue
            if cycles is not None:
                raise Unreadable(f"{path}:{number}: a change after the end line")
            cycle = int(words[0])
            values = tuple(words[1:])
            if len(values) != len(PORTS) or any(not all(c in "0123456789abcdefxz" for c in v) for v in values):
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
        if events and cycle <= events[-1][0]:
            raise Unreadable(f"{path}:{number}: cycle {cycle} does not follow cycle {events[-1][0]}")
        events.append((cycle, values))
    if not events:
        raise Unreadable(f"{path} holds no change")
    if cycles is None:
        raise Unreadable(f"{path} has no end line, so the run stopped before its end")
    return events, cycles


def values_before(events, index):
    """Return the values that the change at index replaces."""
    return events[index - 1][1] if index > 0 else ("?",) * len(PORTS)


def first_difference(reference, candidate):
    """Return (cycle, [(port, reference value, candidate value)]) of the first difference, or None."""
    for index in range(max(len(reference), len(candidate))):
        ref_event = reference[index] if index < len(reference) else None
        cand_event = candidate[index] if index < len(candidate) else None
        if ref_event == cand_event:
            continue
        cycle = min(event[0] for event in (ref_event, cand_event) if event is not None)
        # Take the values in force at that cycle, since a trace lists only changes
        ref_values = ref_event[1] if ref_event and ref_event[0] == cycle else values_before(reference, index)
        cand_values = cand_event[1] if cand_event and cand_event[0] == cycle else values_before(candidate, index)
        ports = [(port, ref_value, cand_value)
                 for port, ref_value, cand_value in zip(PORTS, ref_values, cand_values) if ref_value != cand_value]
        return cycle, ports
    return None


def compare_run(run, reference_dir, candidate_dir):
    """Compare one run and return its exit status."""
    problems = []
    for folder in (reference_dir, candidate_dir):
        reason = bench_verdict(folder / f"{run}.log")
        if reason:
            problems.append(reason)
    traces = []
    for folder in (reference_dir, candidate_dir):
        try:
            traces.append(read_trace(folder / f"{run}.trace"))
        except Unreadable as error:
            problems.append(str(error))
    if problems:
        print(f"trace: {run} FAIL, cannot compare")
        for problem in problems:
            print(f"  {problem}")
        return 2

    (reference, reference_cycles), (candidate, candidate_cycles) = traces
    difference = first_difference(reference, candidate)
    summary = f"cycles {reference_cycles} and {candidate_cycles}, events {len(reference)} and {len(candidate)}"
    if difference is None and reference_cycles == candidate_cycles:
        print(f"trace: {run} cycles {reference_cycles} events {len(reference)} PASS")
        return 0
    print(f"trace: {run} {summary} FAIL")
    if difference is not None:
        cycle, ports = difference
        for port, ref_value, cand_value in ports:
            print(f"  first difference at cycle {cycle}: {port} is {ref_value} in {reference_dir}, "
                  f"{cand_value} in {candidate_dir}")
    if reference_cycles != candidate_cycles:
        print(f"  the runs end after {reference_cycles} and {candidate_cycles} cycles")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference traces and run logs")
    parser.add_argument("candidate", type=Path, help="folder of the candidate traces and run logs")
    parser.add_argument("runs", nargs="+", help="run names, each with RUN.trace and RUN.log in both folders")
    args = parser.parse_args()

    runs = f"{len(args.runs)} run" + ("s" if len(args.runs) != 1 else "")
    print(f"trace: comparing {args.candidate} with {args.reference} over {runs}")
    statuses = [compare_run(run, args.reference, args.candidate) for run in args.runs]
    failed = sum(1 for status in statuses if status != 0)
    print(f"trace: {len(statuses) - failed} passed, {failed} failed")
    return max(statuses)


if __name__ == "__main__":
    sys.exit(main())
