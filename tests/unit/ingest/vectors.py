#!/usr/bin/env python3
"""Write the ingest bench's vectors: COS table, sample intervals and expected buffer words."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bragg.common import to_unsigned  # noqa: E402
from bragg.ingest import window  # noqa: E402

INTERVALS = 4


def cos_table():
    table = []
    for k in range(256):
        c = round(32767 * math.cos(2 * math.pi * k / 1024))
        s = round(32767 * math.sin(2 * math.pi * k / 1024))
        table.append((to_unsigned(16, c) << 16) | to_unsigned(16, s))
    return table


def interval_samples(rng, kind):
    """Six signed parts a beat: loop 1, loop 2 and monopole, (re, im) each."""
    beats = []
    for n in range(1024):
        if kind == 0:
            parts = [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(6)]
        elif kind == 1:
            phase = 2 * math.pi * 37.25 * n / 1024
            parts = [round(30000 * math.cos(phase + a)) for a in range(6)]
        else:
            parts = [rng.randint(-32768, 32767) for _ in range(6)]
        beats.append(parts)
    return beats


def beat_word(parts):
    l1re, l1im, l2re, l2im, mre, mim = parts
    fields = [mre, mim, l2re, l2im, l1re, l1im]
    word = 0
    for field in fields:
        word = (word << 16) | to_unsigned(16, field)
    return word


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20)
    table = cos_table()
    with open(os.path.join(out, "cos.hex"), "w") as f:
        for word in table:
            f.write("%08x\n" % word)
    for k in range(INTERVALS):
        beats = interval_samples(rng, k % 3)
        antennas = [[(b[2 * a], b[2 * a + 1]) for b in beats] for a in range(3)]
        spec = [window(samples, table) for samples in antennas]
        with open(os.path.join(out, "samples%d.hex" % k), "w") as f:
            for b in beats:
                f.write("%024x\n" % beat_word(b))
        with open(os.path.join(out, "spec%d.hex" % k), "w") as f:
            for address in range(1024):
                f.write("%08x%08x%08x\n" % (spec[2][address], spec[1][address], spec[0][address]))
    print("vectors: %d intervals written to %s" % (INTERVALS, out))


if __name__ == "__main__":
    main()
