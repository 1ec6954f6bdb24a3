#!/usr/bin/env python3
"""Port trace compare across an ID revision change"""

import argparse
import sys
from collections import Counter
from pathlib import Path

import port_trace_compare as port_trace
from readback_trace_compare import segments

DATA = port_trace.PORTS.index("m_rec_data")
VALID = port_trace.PORTS.index("m_rec_valid")
ID_READBACK = 0x300
FIELD_SHIFT = 8
FIELD_MASK = 0xFF << FIELD_SHIFT
SHOWN_DIFFERENCES = 5


def id_field(values):
    """Return bits [15:8] of an ID readback on the port, or None for any other word."""
    if values[VALID] != "1":
        return None
    try:
        word = int(values[DATA], 16)
    except ValueError:
        return None
    if word >> 52 != ID_READBACK:
        return None
    return (word & FIELD_MASK) >> FIELD_SHIFT


def same_outside_field(reference_values, candidate_values):
    """Return True when two port values differ in nothing but bits [15:8] of the record."""
    for index, (reference, candidate) in enumerate(zip(reference_values, candidate_values)):
        if index != DATA and reference != candidate:
            return False
    reference_word = int(reference_values[DATA], 16)
    candidate_word = int(candidate_values[DATA], 16)
    return (reference_word ^ candidate_word) & ~FIELD_MASK == 0


def stimulus_problems(run, reference_cases, candidate_cases):
    """Return the reasons why the two runs were not given the same case stimulus."""
    problems = []
    for name in (f"{run}.stim", "beats.hex"):
        reference, candidate = reference_cases / name, candidate_cases / name
        if not reference.is_file() and not candidate.is_file() and name != "beats.hex":
            continue
        if not reference.is_file() or not candidate.is_file():
            missing = reference if not reference.is_file() else candidate
            problems.append(f"{missing} is missing")
        elif reference.read_bytes() != candidate.read_bytes():
            problems.append(f"{reference} and {candidate} differ")
    return problems


class Compare:
    def __init__(self, args):
        self.args = args
        self.id_readbacks = 0
        self.refused_cycles = 0

    def say(self, run, message):
        print(f"id trace: {run}: {message}", flush=True)

    def read(self, run):
        """Return both traces, or None after reporting why they cannot be compared."""
        problems = []
        if self.args.cases:
            problems += stimulus_problems(run, *self.args.cases)
            if not any((folder / f"{run}.stim").is_file() for folder in self.args.cases):
                self.say(run, "note: no case stimulus in either folder, each testbench builds its own")
        traces = []
        for name, folder in ((self.args.reference_name, self.args.reference),
                             (self.args.candidate_name, self.args.candidate)):
            reason = port_trace.bench_verdict(folder / f"{run}.log")
            if reason:
                problems.append(f"{name} run: {reason}")
            try:
                traces.append(port_trace.read_trace(folder / f"{run}.trace"))
            except port_trace.Unreadable as error:
                problems.append(f"{name} trace: {error}")
        if problems:
            self.say(run, "FAIL, cannot compare")
            for problem in problems:
                self.say(run, f"  {problem}")
            return None
        return traces

    def judge(self, reference_values, candidate_values):
        """Return None for an allowed span, else the reason it is refused."""
        reference_field = id_field(reference_values)
        candidate_field = id_field(candidate_values)
        expected = (self.args.reference_revision, self.args.candidate_revision)
        if reference_field is None and candidate_field is None:
            return None if reference_values == candidate_values else "ports differ"
        if reference_field is None or candidate_field is None:
            return "an ID readback in one trace alone"
        if not same_outside_field(reference_values, candidate_values):
            return "ID readbacks differ outside bits [15:8]"
        if (reference_field, candidate_field) != expected:
            return (f"ID bits [15:8] read {reference_field} and {candidate_field}, "
                    f"expected {expected[0]} and {expected[1]}")
        return None

    def compare_run(self, run):
        """Compare one run and return its exit status."""
        traces = self.read(run)
        if traces is None:
            return 2
        (reference, reference_cycles), (candidate, candidate_cycles) = traces

        # Walk both traces span by span
        id_readbacks = 0
        refused = []
        refused_cycles = 0
        for cycle, length, reference_values, candidate_values in segments(reference, reference_cycles, candidate,
                                                                          candidate_cycles):
            reason = self.judge(reference_values, candidate_values)
            if reason is None:
                if id_field(reference_values) is not None:
                    id_readbacks += length
                continue
            refused_cycles += length
            refused.append((cycle, reason, reference_values, candidate_values))
        self.id_readbacks += id_readbacks
        self.refused_cycles += refused_cycles

        summary = (f"cycles {reference_cycles} and {candidate_cycles}, changes {len(reference)} and {len(candidate)}, "
                   f"ID readbacks {id_readbacks}, refused cycles {refused_cycles}")
        if not refused and reference_cycles == candidate_cycles:
            self.say(run, f"{summary} PASS")
            return 0
        self.say(run, f"{summary} FAIL")
        if reference_cycles != candidate_cycles:
            self.say(run, f"  the runs end after {reference_cycles} cycles in {self.args.reference_name} and "
                          f"{candidate_cycles} in {self.args.candidate_name}")
        for cycle, reason, reference_values, candidate_values in refused[:SHOWN_DIFFERENCES]:
            self.say(run, f"  cycle {cycle}: {reason}")
            for port, reference_value, candidate_value in zip(port_trace.PORTS, reference_values, candidate_values):
                if reference_value != candidate_value or (port == "m_rec_data" and reference_value != "0" * 16):
                    self.say(run, f"    {port} is {reference_value} in {self.args.reference_name}, "
                                  f"{candidate_value} in {self.args.candidate_name}")
        if len(refused) > SHOWN_DIFFERENCES:
            self.say(run, f"  and {len(refused) - SHOWN_DIFFERENCES} more spans")
        return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference traces and run logs")
    parser.add_argument("candidate", type=Path, help="folder of the candidate traces and run logs")
    parser.add_argument("runs", nargs="+", help="run names, each with RUN.trace and RUN.log in both folders")
    parser.add_argument("--reference-name", default="metal revision 2")
    parser.add_argument("--candidate-name", default="revision G")
    parser.add_argument("--reference-revision", type=int, default=2, help="ID bits [15:8] of the reference")
    parser.add_argument("--candidate-revision", type=int, default=3, help="ID bits [15:8] of the candidate")
    parser.add_argument("--cases", type=Path, nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        help="case folders whose stimulus must be byte-identical for every run")
    args = parser.parse_args()
    if args.reference_revision == args.candidate_revision:
        parser.error("the two ID revisions must differ")

    # Compare every run
    compare = Compare(args)
    runs = f"{len(args.runs)} run" + ("s" if len(args.runs) != 1 else "")
    compare.say("all runs", f"comparing {args.candidate} with {args.reference} over {runs}, ID bits [15:8] "
                            f"{args.reference_revision} against {args.candidate_revision}")
    statuses = [compare.compare_run(run) for run in args.runs]

    # Summary
    failed = sum(1 for status in statuses if status != 0)
    verdict = "PASS" if failed == 0 else "FAIL"
    compare.say("all runs", f"{len(statuses)} compared, {len(statuses) - failed} passed, {failed} failed, "
                            f"ID readbacks {compare.id_readbacks}, refused cycles {compare.refused_cycles} {verdict}")
    return max(statuses)


if __name__ == "__main__":
    sys.exit(main())
