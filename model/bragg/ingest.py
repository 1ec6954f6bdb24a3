"""Hann window of the ingest unit."""

from bragg.common import bitrev, cos_sin, to_unsigned

POINTS = 1024


def window_value(cos_table, n):
    """Unsigned 15-bit Hann window value of sample n (0 to 1,023)."""
    c, _ = cos_sin(cos_table, n)
    return ((32768 - c) >> 1) & 0x7FFF


def window_part(x, w):
    """One windowed 16-bit part: (x * w + 16,384) >>> 15."""
    return (x * w + 16384) >> 15


def window(samples, cos_table):
    """Window one interval of one antenna.

    samples: 1,024 (re, im) pairs of signed 16-bit integers, sweep order.
    cos_table: the 256 COS words, {cos, sin} in Q1.15.
    Returns the 1,024 32-bit words {re, im} in buffer order, so that
    element a is the word written to address a = bitrev10(n) for sample n.
    """
    words = [0] * POINTS
    for n, (re, im) in enumerate(samples):
        w = window_value(cos_table, n)
        word = (to_unsigned(16, window_part(re, w)) << 16) | to_unsigned(16, window_part(im, w))
        words[bitrev(10, n)] = word
    return words
