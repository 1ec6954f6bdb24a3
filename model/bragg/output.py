"""Records of the reference model."""

from bragg.common import sat, to_unsigned, wrap

TYPE_BIN = 1
TYPE_TRAILER = 2
TYPE_READBACK = 3

SOLVE_START = 35_000
SLOT_CYCLES = 4_096
RECORD_CYCLE = 4_001
TRAILER_BASE = 35_712
MAX_BINS = 256


def velocity(k, line, vscale):
    """Radial velocity of Doppler bin k (0 to 1,023).

    line: the window's LINE0 or LINE1 register, as its 16-bit value or as a
    signed number. vscale: VSCALE, unsigned 16 bits.
    """
    difference = wrap(10, k) * 64 - wrap(16, line)
    return sat(16, (difference * vscale) >> 16)


def bin_record(window, two_sources, k, velocity_value, bearing1, bearing2):
    """Bin record (type 1). bearing2 is sent as zero unless two_sources."""
    if not two_sources:
        bearing2 = 0
    return (TYPE_BIN << 60
            | (window & 1) << 59
            | int(bool(two_sources)) << 58
            | (k & 0x3FF) << 48
            | to_unsigned(16, velocity_value) << 32
            | (bearing1 & 0x1FF) << 23
            | (bearing2 & 0x1FF) << 14)


def trailer_record(number, count, no_region=(False, False), capped=(False, False),
                   hold_saturated=False, fft_saturated=False, table_loaded=False):
    """Trailer (type 2). no_region and capped are (window 0, window 1) pairs."""
    flags = (int(bool(no_region[1])) << 6
             | int(bool(no_region[0])) << 5
             | int(bool(capped[1])) << 4
             | int(bool(capped[0])) << 3
             | int(bool(hold_saturated)) << 2
             | int(bool(fft_saturated)) << 1
             | int(bool(table_loaded)))
    return (TYPE_TRAILER << 60
            | (number & 0xFFFF) << 44
            | (count & 0x1FF) << 35
            | flags << 28)


def readback_record(address, value):
    """Readback record (type 3) of a register read."""
    return TYPE_READBACK << 60 | (address & 0xFF) << 52 | (value & 0xFFFF_FFFF)


def record_cycle(entry, num_solvers):
    """Edge, after the last beat of interval 3, at which bin record entry is transferred."""
    slot, solver = divmod(entry, num_solvers)
    return SOLVE_START + SLOT_CYCLES * slot + RECORD_CYCLE + solver


def trailer_cycle(num_solvers):
    """Edge, after the last beat of interval 3, at which the trailer is transferred."""
    return TRAILER_BASE + SLOT_CYCLES * -(-MAX_BINS // num_solvers)
