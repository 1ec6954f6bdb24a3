"""Shared integer helpers of the reference model."""


def sat(bits, value):
    """Limit value to a signed number of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(bits, value):
    """Two's complement wrap of value to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(bits, value):
    return value & ((1 << bits) - 1)


def bitrev(bits, value):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def split_word(word, width=16):
    """Signed fields of a packed word, upper field first is index 0 of the pair list."""
    return wrap(width, word >> width), wrap(width, word)


def cos_sin(table, n):
    """Cosine and sine of 2 pi n / 1024 from the quarter-wave COS table of 256 words."""
    quadrant = (n >> 8) & 3
    r = n & 255
    c, s = split_word(table[r])
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def hold_fields(word):
    """The three signed 21-bit fields of a holding word: [20:0], [41:21], [62:42]."""
    return wrap(21, word), wrap(21, word >> 21), wrap(21, word >> 42)


def hold_word(field0, field1, field2):
    return (to_unsigned(21, field0)
            | (to_unsigned(21, field1) << 21)
            | (to_unsigned(21, field2) << 42))
