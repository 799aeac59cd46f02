# =============================================================================
# history_side.py : drift search, peaks and tracker seeds
# =============================================================================

import numpy as np

BINS = 1024
ROWS = 32
LINES = 32
RECENT_ROWS = 4
PEAKS = 16

BIN_SHIFT = 22
FREQUENCY_MASK = (1 << 32) - 1
DRIFT_STEP = 128
HOP = 512
FRAME = 1024


def offset(line, row):
    return ((line - 16) * (31 - row) + 32) >> 6


def present_bin(frequency):
    return ((frequency + (1 << (BIN_SHIFT - 1))) >> BIN_SHIFT) % BINS


# -----------------------------------------------------------------------------
# Drift search
# -----------------------------------------------------------------------------

def search(rows):
    """Best sum, best line and recent sum of every bin.

    rows holds 32 rows, oldest first. A row is a sequence of 1,024 codes, or
    None for a slot whose valid bit is clear.
    """
    if len(rows) != ROWS:
        raise ValueError(f"search needs {ROWS} rows, got {len(rows)}")
    codes = np.zeros((ROWS, BINS), dtype=np.int64)
    for row, values in enumerate(rows):
        if values is not None:
            codes[row] = np.asarray(values, dtype=np.int64)
    if codes.min() < 0 or codes.max() > 15:
        raise ValueError("codes must lie in 0 to 15")

    best = np.zeros(BINS, dtype=np.int64)
    best_line = np.zeros(BINS, dtype=np.int64)
    best_recent = np.zeros(BINS, dtype=np.int64)
    for line in range(LINES):
        total = np.zeros(BINS, dtype=np.int64)
        recent = np.zeros(BINS, dtype=np.int64)
        for row in range(ROWS):
            # aligned[b] = code(row, b + off)
            aligned = np.roll(codes[row], -offset(line, row))
            total += aligned
            if row >= ROWS - RECENT_ROWS:
                recent += aligned
        # strictly larger, so the lower line keeps a tie
        better = total > best if line > 0 else np.ones(BINS, dtype=bool)
        best = np.where(better, total, best)
        best_line = np.where(better, line, best_line)
        best_recent = np.where(better, recent, best_recent)
    return best, best_line, best_recent


# -----------------------------------------------------------------------------
# Peaks
# -----------------------------------------------------------------------------

def peaks(best, recent, detect_threshold, recent_threshold):
    """Bins of the 16 strongest local peaks, best descending, bin ascending."""
    found = []
    for peak_bin in range(BINS):
        left = best[(peak_bin - 1) % BINS]
        right = best[(peak_bin + 1) % BINS]
        if (best[peak_bin] >= detect_threshold and recent[peak_bin] >= recent_threshold
                and best[peak_bin] > left and best[peak_bin] >= right):
            found.append(peak_bin)
    found.sort(key=lambda peak_bin: (-int(best[peak_bin]), peak_bin))
    return found[:PEAKS]


# -----------------------------------------------------------------------------
# Tracker seed
# -----------------------------------------------------------------------------

def seed(peak_bin, line, n0, hop):
    """Frequency and drift words of a tracker armed from hop `hop`.

    n0 is None for a tracker that takes no sample, which is seeded at its peak bin.
    """
    drift = (16 - line) * DRIFT_STEP
    if n0 is None:
        return (peak_bin << BIN_SHIFT) & FREQUENCY_MASK, drift & FREQUENCY_MASK
    last_sample = HOP * hop + FRAME - 1
    frequency = ((peak_bin << BIN_SHIFT) + drift * (n0 - last_sample + 511)) & FREQUENCY_MASK
    return frequency, drift & FREQUENCY_MASK
