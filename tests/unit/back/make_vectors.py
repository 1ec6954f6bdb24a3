#!/usr/bin/env python3
"""Vectors of the search and output unit benches, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bragg import common, output, search  # noqa: E402

POWER_MAX = (1 << 20) - 1
WORDS_PER_CASE = 514


def peaked(rng):
    centre = rng.randrange(256)
    height = rng.randrange(1 << 8, POWER_MAX)
    width = rng.uniform(0.5, 90.0)
    floor = height >> rng.randrange(3, 16)
    values = []
    for offset in range(256):
        shape = height / (1.0 + ((offset - centre) / width) ** 2)
        values.append(min(POWER_MAX, int(shape) + rng.randrange(floor + 1)))
    return values


def spectrum(rng, kind):
    """256 signed P33 fields of one window."""
    if kind == "peak":
        return peaked(rng)
    if kind == "flat":
        return [rng.randrange(-(1 << 20), 1 << 20)] * 256
    if kind == "random":
        return [rng.randrange(-(1 << 20), 1 << 20) for _ in range(256)]
    if kind == "negative":
        return [rng.randrange(-(1 << 20), 0) for _ in range(256)]
    if kind == "ties":
        values = [rng.randrange(1000) for _ in range(256)]
        for offset in rng.sample(range(256), rng.randrange(2, 6)):
            values[offset] = 5000
        return values
    if kind == "block":
        low = rng.randrange(256)
        high = rng.randrange(low, 256)
        return [4000 if low <= offset <= high else rng.randrange(200) for offset in range(256)]
    raise ValueError(kind)


def search_cases(rng, count):
    kinds = ["peak"] * 6 + ["flat", "random", "negative", "ties", "block", "block"]
    cases = []
    for index in range(count):
        windows = [spectrum(rng, rng.choice(kinds)) for _ in range(2)]
        top = max(max(values) for values in windows)
        peak_min = rng.choice([0, 64, 1 << 20, (1 << 21) - 1, rng.randrange(1 << 21),
                               max(0, top), max(0, top + 1)])
        null_shift = 15 if index % 17 == 0 else rng.randrange(16)
        cases.append((windows, peak_min, null_shift))
    return cases


def write_search(path, cases, spoil):
    branches = set()
    with open(path, "w") as handle:
        handle.write(f"{len(cases):016x}\n")
        for windows, peak_min, null_shift in cases:
            expected = 0
            for window, values in enumerate(windows):
                valid, low, high, capped = search.search_window(values, peak_min, null_shift)
                branches.add(("valid", valid))
                branches.add(("capped", capped))
                if capped:
                    peak = values.index(max(values))
                    natural = low == 0 or values[low - 1] <= max(values) >> null_shift
                    branches.add(("cap", "low" if natural else "peak" if low == peak - 64 else "high"))
                field = high | low << 8 | int(capped) << 16 | int(valid) << 17
                expected |= field << (18 * window)
            if spoil:
                expected ^= 1 << 8
                spoil = False
            handle.write(f"{peak_min << 4 | null_shift:016x}\n")
            handle.write(f"{expected:016x}\n")
            for values in windows:
                for value in values:
                    word = common.hold_word(random.getrandbits(21), random.getrandbits(21), value)
                    word |= random.getrandbits(1) << 63
                    handle.write(f"{word:016x}\n")
    return branches


def output_lines(rng, groups, spoil):
    """Text vectors of the output bench, one request a line."""
    lines = []
    special_bins = [0, 1, 511, 512, 1023]
    special_lines = [0, 0x7FFF, 0x8000, 0xFFFF, 0xC6C0, 0x39C0]
    special_scales = [0, 1, 0x1000, 0xFFFF]
    for group in range(groups):
        line0 = rng.choice(special_lines) if group % 3 == 0 else rng.getrandbits(16)
        line1 = rng.choice(special_lines) if group % 4 == 0 else rng.getrandbits(16)
        vscale = rng.choice(special_scales) if group % 5 == 0 else rng.getrandbits(16)
        sources = [rng.randrange(4) for _ in range(3)]
        bearing1 = [rng.getrandbits(9) for _ in range(3)]
        bearing2 = [rng.getrandbits(9) for _ in range(3)]
        packed_sources = sum(value << (2 * i) for i, value in enumerate(sources))
        packed_bearing1 = sum(value << (9 * i) for i, value in enumerate(bearing1))
        packed_bearing2 = sum(value << (9 * i) for i, value in enumerate(bearing2))
        lines.append(f"G {line0:04x} {line1:04x} {vscale:04x} {packed_sources:02x} "
                     f"{packed_bearing1:07x} {packed_bearing2:07x}")
        for solver in range(rng.randrange(1, 4)):
            k = rng.choice(special_bins) if rng.random() < 0.3 else rng.getrandbits(10)
            window = rng.getrandbits(1)
            line = line1 if window else line0
            speed = output.velocity(k, line, vscale)
            two = sources[solver] == 2
            word = output.bin_record(window, two, k, speed, bearing1[solver], bearing2[solver])
            if spoil:
                word ^= 1 << 32
                spoil = False
            lines.append(f"B {k:03x} {window:x} {solver:x} {word:016x}")
            if rng.random() < 0.2:
                lines.append(f"W {rng.randrange(1, 4):x}")
        lines.append("W 3")

        # Trailer or readback between groups
        choice = rng.randrange(3)
        if choice == 0:
            number = rng.getrandbits(16)
            count = rng.randrange(257)
            flags = rng.getrandbits(7)
            word = output.trailer_record(
                number, count, no_region=(flags >> 5 & 1, flags >> 6 & 1), capped=(flags >> 3 & 1, flags >> 4 & 1),
                hold_saturated=flags >> 2 & 1, fft_saturated=flags >> 1 & 1, table_loaded=flags & 1)
            lines.append(f"T {number:04x} {count:03x} {flags:02x} {word:016x}")
        elif choice == 1:
            word = output.readback_record(rng.getrandbits(8), rng.getrandbits(32))
            lines.append(f"K {word:016x}")
    lines.append("E")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--search-cases", type=int, default=300)
    parser.add_argument("--output-groups", type=int, default=400)
    parser.add_argument("--spoil", action="store_true",
                        help="flip one expected bit of each bench, which must then fail")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    random.seed(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)

    search_path = os.path.join(arguments.directory, "search_vectors.hex")
    branches = write_search(search_path, search_cases(rng, arguments.search_cases), arguments.spoil)
    wanted = {("valid", False), ("valid", True), ("capped", False), ("capped", True),
              ("cap", "peak"), ("cap", "high"), ("cap", "low")}
    missing = wanted - branches
    if missing:
        print(f"vectors: search cases miss {sorted(missing)}")
        return 1
    print(f"vectors: {arguments.search_cases} search cases in {search_path}")

    output_path = os.path.join(arguments.directory, "output_vectors.txt")
    with open(output_path, "w") as handle:
        handle.write("\n".join(output_lines(rng, arguments.output_groups, arguments.spoil)) + "\n")
    print(f"vectors: {arguments.output_groups} output groups in {output_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
