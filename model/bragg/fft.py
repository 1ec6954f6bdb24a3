"""FFT and accumulation of the reference model."""

from bragg.common import cos_sin, hold_fields, hold_word, sat, split_word

POINTS = 1024
STAGES = 10
HELD_BINS = 512


def _pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def _halve(x):
    """Halve x, rounding to the nearest and ties to even."""
    return (x + ((x >> 1) & 1)) >> 1


def butterfly(a, b, cos_table, m, halve):
    """One butterfly on packed words a and b with twiddle index m (0 to 511).

    Returns the new top word, the new bottom word and whether any of the
    four results saturated.
    """
    ar, ai = split_word(a)
    br, bi = split_word(b)
    c, s = cos_sin(cos_table, m)
    tr = (c * br + s * bi + 16384) >> 15
    ti = (c * bi - s * br + 16384) >> 15
    sums = [ar + tr, ai + ti, ar - tr, ai - ti]
    if halve:
        sums = [_halve(x) for x in sums]
    results = [sat(16, x) for x in sums]
    saturated = results != sums
    return (_pack(results[0], results[1]), _pack(results[2], results[3]),
            saturated)


def fft(spec_words, cos_table, fft_scale):
    """Transform one antenna's spectrum buffer in place.

    spec_words: 1,024 packed {re, im} words in buffer order, sample n at
    address bitrev10(n). cos_table: the 256 COS words. fft_scale: the
    10-bit FFT_SCALE value. Returns (words, saturated), with bin k at
    address k and saturated true if any butterfly result saturated.
    """
    words = list(spec_words)
    saturated = False
    for stage in range(STAGES):
        span = 1 << stage
        halve = (fft_scale >> stage) & 1
        for index in range(POINTS // 2):
            offset = index & (span - 1)
            top = ((index >> stage) << (stage + 1)) | offset
            bottom = top | span
            m = offset << (STAGES - 1 - stage)
            words[top], words[bottom], flag = butterfly(
                words[top], words[bottom], cos_table, m, halve)
            saturated |= flag
    return words, saturated


def held_bin(address, window0_start, window1_start):
    """Doppler bin held at a holding address."""
    start = window1_start if address >> 8 else window0_start
    return (start + (address & 255)) % POINTS


def spectra_values(x1, x2, x3):
    """The nine real values of one bin, in HOLD0, HOLD1, HOLD2 field order."""
    x1r, x1i = split_word(x1)
    x2r, x2i = split_word(x2)
    x3r, x3i = split_word(x3)
    return (
        (x1r * x1r + x1i * x1i, x2r * x2r + x2i * x2i, x3r * x3r + x3i * x3i),
        (x1r * x2r + x1i * x2i, x1r * x3r + x1i * x3i, x2r * x3r + x2i * x3i),
        (x1i * x2r - x1r * x2i, x1i * x3r - x1r * x3i, x2i * x3r - x2r * x3i),
    )


def accumulate(hold_words, spec0, spec1, spec2, window0_start, window1_start,
               hold_shift, first):
    """Accumulate one interval's spectra into the holding buffers.

    hold_words: (hold0, hold1, hold2), the 512-word holding buffers before
    the interval (ignored when first is true). spec0..spec2: the three
    transformed spectrum buffers, bin k at address k. window0_start,
    window1_start, hold_shift: the cell copies of the registers. Returns
    (hold0, hold1, hold2, saturated), each a list of 512 words, saturated
    true if any field saturated.
    """
    outputs = ([], [], [])
    saturated = False
    for address in range(HELD_BINS):
        k = held_bin(address, window0_start, window1_start)
        values = spectra_values(spec0[k], spec1[k], spec2[k])
        for word_index in range(3):
            if first:
                old = (0, 0, 0)
            else:
                old = hold_fields(hold_words[word_index][address])
            fields = []
            for value, field in zip(values[word_index], old):
                total = field + (value >> hold_shift)
                result = sat(21, total)
                saturated |= result != total
                fields.append(result)
            outputs[word_index].append(hold_word(*fields))
    return outputs[0], outputs[1], outputs[2], saturated
