#!/usr/bin/env python3
"""Vectors of the FFT unit testbench, made by the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bragg.common import bitrev, sat  # noqa: E402
from bragg.fft import accumulate, fft  # noqa: E402

POINTS = 1024


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def cos_table():
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / POINTS
        words.append(pack(round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    return words


def buffer_order(samples):
    """Place sample n at address bitrev10(n), as the ingest does."""
    words = [0] * POINTS
    for n, (re, im) in enumerate(samples):
        words[bitrev(10, n)] = pack(re, im)
    return words


def noise(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(POINTS)]


def hann(n):
    return 0.5 - 0.5 * math.cos(2 * math.pi * n / POINTS)


def tones(rng, lines, noise_amplitude, windowed=True):
    """Complex tones (amplitude, bin) with random phase, plus noise."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in lines]
    samples = []
    for n in range(POINTS):
        re = rng.uniform(-noise_amplitude, noise_amplitude)
        im = rng.uniform(-noise_amplitude, noise_amplitude)
        for (amplitude, frequency), phase in zip(lines, phases):
            angle = 2 * math.pi * frequency * n / POINTS + phase
            re += amplitude * math.cos(angle)
            im += amplitude * math.sin(angle)
        gain = hann(n) if windowed else 1.0
        samples.append((sat(16, round(re * gain)), sat(16, round(im * gain))))
    return samples


def extremes(rng):
    """Full-scale parts of equal sign, so the complex magnitude exceeds full scale."""
    samples = []
    for _ in range(POINTS):
        value = rng.choice([-32768, 32767])
        samples.append((value, value if rng.random() < 0.9 else -32768))
    return samples

def impulse(re, im):
    return [(re, im)] + [(0, 0)] * (POINTS - 1)


def cases(rng):
    """Each case: name, first, FFT_SCALE, HOLD_SHIFT, window starts, three antennas' samples."""
    yield ("random first", 1, 0x3FF, 8, 665, 103,
           [noise(rng, 8000) for _ in range(3)])
    yield ("full-scale tones", 0, 0x3FF, 0, 665, 103,
           [tones(rng, [(32767, 793 + antenna), (20000, 231)], 0) for antenna in range(3)])
    yield ("random accumulated", 0, 0x3FF, 8, 665, 103,
           [noise(rng, 8000) for _ in range(3)])
    yield ("saturating input", 1, 0x000, 20, 1000, 500,
           [noise(rng, 32768) for _ in range(3)])
    yield ("overlapping windows", 0, 0x155, 12, 1020, 0,
           [tones(rng, [(900, 1), (600, 1021)], 30, windowed=False) for _ in range(3)])
    yield ("weak line", 1, 0x007, 8, 665, 103,
           [tones(rng, [(200, 793), (150, 231)], 40) for _ in range(3)])
    yield ("extreme values", 0, 0x3FF, 31, 512, 768,
           [extremes(rng) for _ in range(3)])

    # Give X3 = j X2 in every bin, so that only Im C23 saturates, on the third interval
    for interval in range(3):
        yield (f"impulses {interval}", int(interval == 0), 0x000, 8, 665, 103,
               [impulse(0, 0), impulse(9459, 76), impulse(-76, 9459)])

def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", choices=["spectrum", "holding", "flags"],
                        help="flip one expected bit, for a run that must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = random.Random(arguments.seed)

    table = cos_table()
    hold = ([0] * 512, [0] * 512, [0] * 512)
    configs = []
    spec_in = []
    spec_out = []
    hold_out = []
    fft_flag = False
    hold_flag = False

    # Run the model over the cases, holding buffers carried from case to case
    for name, first, scale, shift, start0, start1, antennas in cases(rng):
        inputs = [buffer_order(samples) for samples in antennas]
        outputs = []
        saturated = False
        for words in inputs:
            result, flag = fft(words, table, scale)
            outputs.append(result)
            saturated |= flag
        hold0, hold1, hold2, held_saturated = accumulate(
            hold, outputs[0], outputs[1], outputs[2], start0, start1, shift, first)
        hold = (hold0, hold1, hold2)
        fft_flag = saturated or (fft_flag and not first)
        hold_flag = held_saturated or (hold_flag and not first)
        print(f"vectors: {name}: FFT_SCALE {scale:#05x}, HOLD_SHIFT {shift}, "
              f"flags {int(fft_flag)} {int(hold_flag)}")

        configs.append(first << 47 | scale << 37 | shift << 32 | start0 << 22 | start1 << 12
                       | int(fft_flag) << 1 | int(hold_flag))
        for words in inputs:
            spec_in.extend(words)
        for words in outputs:
            spec_out.extend(words)
        for words in hold:
            hold_out.extend(words)

    # Spoil one expected value on request
    if arguments.flip == "spectrum":
        spec_out[3 * POINTS + 1024 + 300] ^= 1
    elif arguments.flip == "holding":
        hold_out[2 * 512 + 77] ^= 1 << 40
    elif arguments.flip == "flags":
        configs[-1] ^= 2
    if arguments.flip:
        print(f"vectors: one expected bit of the {arguments.flip} flipped")

    write_words(os.path.join(arguments.directory, "cos.hex"), table, 8)
    write_words(os.path.join(arguments.directory, "config.hex"), [len(configs)] + configs, 12)
    write_words(os.path.join(arguments.directory, "spec_in.hex"), spec_in, 8)
    write_words(os.path.join(arguments.directory, "spec_out.hex"), spec_out, 8)
    write_words(os.path.join(arguments.directory, "hold_out.hex"), hold_out, 16)
    print(f"vectors: {len(configs)} cases in {arguments.directory}")


if __name__ == "__main__":
    main()
