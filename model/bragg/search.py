"""Bragg search of the reference model."""

WINDOW_BINS = 256
REGION_CAP = 128


def search_window(p33_values, peak_min, null_shift):
    """Find the first-order region of one window.

    p33_values: the 256 signed P33 fields of the window, offset 0 first.
    peak_min: PEAK_MIN, taken as unsigned. null_shift: NULL_SHIFT, 0 to 15.
    Returns (valid, low, high, capped). low and high are the inclusive
    offsets of the region; they are computed, as the search unit does, even
    when valid is false, and capped is then false.
    """
    values = list(p33_values)
    peak = 0
    for offset, value in enumerate(values):
        if value > values[peak]:
            peak = offset
    top = values[peak]
    valid = top >= peak_min
    threshold = top >> null_shift

    # Walk out to the nulls
    low = peak
    while low > 0 and values[low - 1] > threshold:
        low -= 1
    high = peak
    while high < WINDOW_BINS - 1 and values[high + 1] > threshold:
        high += 1

    # Cap at 128 bins around the peak
    over = high - low + 1 > REGION_CAP
    if over:
        low = max(low, min(peak - 64, high - 127))
        high = low + REGION_CAP - 1
    return valid, low, high, valid and over


def bin_list(regions, window0_start, window1_start):
    """Bins of a range cell in record order.

    regions: the two (valid, low, high, capped) results of search_window.
    Returns a list of (window, offset, bin) tuples, where bin is the Doppler
    bin k of the record.
    """
    starts = (window0_start, window1_start)
    entries = []
    for window, (valid, low, high, _) in enumerate(regions):
        if valid:
            for offset in range(low, high + 1):
                entries.append((window, offset, (starts[window] + offset) % 1024))
    return entries
