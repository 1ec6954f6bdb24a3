#!/usr/bin/env python3
"""Readback trace compare of revision F and metal revision 2."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import port_trace_compare as port_trace

DATA = port_trace.PORTS.index("m_rec_data")
VALID = port_trace.PORTS.index("m_rec_valid")
READBACK = 0x3
CHANGED_ADDRESSES = (0x00, 0x10)
SHOWN_DIFFERENCES = 5
SHOWN_PAIRS = 6


def readback_address(word):
    """Return the address of a readback record, or None for any other word."""
    if word >> 60 != READBACK:
        return None
    return (word >> 52) & 0xFF


def allowed_difference(reference_values, candidate_values):
    """Return the address of a readback that differs in its value alone, or None."""
    for index, (reference, candidate) in enumerate(zip(reference_values, candidate_values)):
        if index != DATA and reference != candidate:
            return None
    if reference_values[VALID] != "1":
        return None
    try:
        reference_word = int(reference_values[DATA], 16)
        candidate_word = int(candidate_values[DATA], 16)
    except ValueError:
        return None
    address = readback_address(reference_word)
    if address not in CHANGED_ADDRESSES or reference_word >> 32 != candidate_word >> 32:
        return None
    return address


def segments(reference, reference_cycles, candidate, candidate_cycles):
    """Yield (first cycle, cycles, reference values, candidate values) over spans in which neither trace changes."""
    changes = sorted({cycle for cycle, _ in reference} | {cycle for cycle, _ in candidate})
    end = max(reference_cycles, candidate_cycles, changes[-1]) + 1
    reference_index = candidate_index = -1
    for position, cycle in enumerate(changes):
        while reference_index + 1 < len(reference) and reference[reference_index + 1][0] <= cycle:
            reference_index += 1
        while candidate_index + 1 < len(candidate) and candidate[candidate_index + 1][0] <= cycle:
            candidate_index += 1
        unknown = ("?",) * len(port_trace.PORTS)
        reference_values = reference[reference_index][1] if reference_index >= 0 else unknown
        candidate_values = candidate[candidate_index][1] if candidate_index >= 0 else unknown
        following = changes[position + 1] if position + 1 < len(changes) else end
        yield cycle, following - cycle, reference_values, candidate_values


def count_readbacks(events, cycles):
    """Return the readbacks of the changed addresses, counted by address, and the number of records."""
    readbacks = Counter()
    records = 0
    for position, (cycle, values) in enumerate(events):
        following = events[position + 1][0] if position + 1 < len(events) else max(cycles, cycle) + 1
        if values[VALID] != "1":
            continue
        records += following - cycle
        try:
            address = readback_address(int(values[DATA], 16))
        except ValueError:
            continue
        if address in CHANGED_ADDRESSES:
            readbacks[address] += following - cycle
    return readbacks, records


def describe(word):
    """Return a short description of a port word."""
    try:
        address = readback_address(int(word, 16))
    except ValueError:
        return "unknown bits"
    return f"readback of 0x{address:02x}" if address is not None else "not a readback"


class Compare:
    def __init__(self, reference_dir, candidate_dir, reference_name, candidate_name):
        self.reference_dir = reference_dir
        self.candidate_dir = candidate_dir
        self.reference_name = reference_name
        self.candidate_name = candidate_name
        self.allowed = Counter()
        self.pairs = {address: Counter() for address in CHANGED_ADDRESSES}

    def say(self, run, message):
        print(f"readback trace: {run}, {self.reference_name} against {self.candidate_name}: {message}")

    def read(self, run):
        """Return both traces, or None after reporting why they cannot be compared."""
        problems = []
        traces = []
        for name, folder in ((self.reference_name, self.reference_dir), (self.candidate_name, self.candidate_dir)):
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

    def compare_run(self, run):
        """Compare one run and return its exit status."""
        traces = self.read(run)
        if traces is None:
            return 2
        (reference, reference_cycles), (candidate, candidate_cycles) = traces

        # Walk both traces span by span
        allowed = Counter()
        refused = []
        refused_cycles = 0
        for cycle, length, reference_values, candidate_values in segments(reference, reference_cycles, candidate,
                                                                          candidate_cycles):
            if reference_values == candidate_values:
                continue
            address = allowed_difference(reference_values, candidate_values)
            if address is not None:
                allowed[address] += length
                self.pairs[address][(reference_values[DATA][-8:], candidate_values[DATA][-8:])] += length
                continue
            refused_cycles += length
            for port, reference_value, candidate_value in zip(port_trace.PORTS, reference_values, candidate_values):
                if reference_value != candidate_value:
                    refused.append((cycle, port, reference_value, candidate_value))

        # Count records and the readbacks of the changed addresses
        reference_readbacks, reference_records = count_readbacks(reference, reference_cycles)
        _, candidate_records = count_readbacks(candidate, candidate_cycles)
        self.allowed.update(allowed)
        counts = ", ".join(f"0x{address:02x} {allowed[address]} of {reference_readbacks[address]}"
                           for address in CHANGED_ADDRESSES)
        summary = (f"cycles {reference_cycles} and {candidate_cycles}, records {reference_records} and "
                   f"{candidate_records}, readbacks differing in value {counts}")

        if not refused and reference_cycles == candidate_cycles:
            self.say(run, f"{summary} PASS")
            return 0
        self.say(run, f"{summary} FAIL")
        if reference_cycles != candidate_cycles:
            self.say(run, f"  the runs end after {reference_cycles} cycles in {self.reference_name} and "
                          f"{candidate_cycles} in {self.candidate_name}")
        if refused:
            cycles = f"{refused_cycles} cycle" + ("s" if refused_cycles != 1 else "")
            self.say(run, f"  differences in {cycles} outside the value of a readback of 0x00 or 0x10")
        for cycle, port, reference_value, candidate_value in refused[:SHOWN_DIFFERENCES]:
            where = ""
            if port == "m_rec_data":
                reference_word, candidate_word = describe(reference_value), describe(candidate_value)
                where = f" ({reference_word} in both)"
                if reference_word != candidate_word:
                    where = f" ({reference_word} in {self.reference_name}, {candidate_word} in {self.candidate_name})"
            self.say(run, f"  cycle {cycle}: {port} is {reference_value} in {self.reference_name}, "
                          f"{candidate_value} in {self.candidate_name}{where}")
        return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of revision F's traces and run logs")
    parser.add_argument("candidate", type=Path, help="folder of metal revision 2's traces and run logs")
    parser.add_argument("runs", nargs="+", help="run names, each with RUN.trace and RUN.log in both folders")
    parser.add_argument("--reference-name", default="revision F")
    parser.add_argument("--candidate-name", default="metal revision 2")
    args = parser.parse_args()

    # Compare every run
    compare = Compare(args.reference, args.candidate, args.reference_name, args.candidate_name)
    runs = f"{len(args.runs)} run" + ("s" if len(args.runs) != 1 else "")
    compare.say("all runs", f"comparing {args.candidate} with {args.reference} over {runs}")
    statuses = [compare.compare_run(run) for run in args.runs]

    # Report the allowed differences by address
    for address in CHANGED_ADDRESSES:
        pairs = sorted(compare.pairs[address].items())
        shown = ", ".join(f"{reference} to {candidate} ({count})"
                          for (reference, candidate), count in pairs[:SHOWN_PAIRS])
        if len(pairs) > SHOWN_PAIRS:
            shown += f" and {len(pairs) - SHOWN_PAIRS} more"
        compare.say("all runs", f"0x{address:02x} read differently {compare.allowed[address]} times"
                                + (f", values {shown}" if shown else ""))
    failed = sum(1 for status in statuses if status != 0)
    verdict = "PASS" if failed == 0 else "FAIL"
    compare.say("all runs", f"{len(statuses) - failed} passed, {failed} failed {verdict}")
    return max(statuses)


if __name__ == "__main__":
    sys.exit(main())
