#!/usr/bin/env python3
# =============================================================================
# generate_cases.py : writes the testbench cases in tests/cases
# =============================================================================

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cotopaxi_model as model  # noqa: E402
import tracker as tracker_module  # noqa: E402

# -----------------------------------------------------------------------------
# Stimulus conventions
# -----------------------------------------------------------------------------

CORE_HZ = 115_000_000
SAMPLE_HZ = 51_200
PACED_PERIOD = round(CORE_HZ / SAMPLE_HZ)

AMPLITUDE = 2000
NOISE = 1000

# Masks of the fields that the bench compares. Tracker numbers are compared
# only in cases where no tracker is released before the last burst report,
# and start fields never.
REPORT_MASK0_ALL = 0xFFFFFFFF
REPORT_MASK0_NO_TRACKER = 0xF0FFFFFF
REPORT_MASK1 = 0xFFFF0000
HOP_MASK0 = 0xFFFFFFFF
HOP_MASK1 = 0xFFFFFFFF

FORMAT = 3
PARAM_NAMES = ["FORMAT", "STIMULUS_WORDS", "PACE_START", "SAMPLE_PERIOD", "TAIL_CYCLES", "MAX_CYCLES",
               "HOPS", "REPORTS", "REGISTER_RECORDS", "BURSTS", "BURST_WORDS", "REPORT_MASK0",
               "REPORT_MASK1", "HOP_MASK0", "HOP_MASK1", "DETECT_THRESHOLD", "RECENT_THRESHOLD", "SAMPLES",
               "TRACKER_RECORDS"]

# Cycles a hop takes with samples back to back, rounded up, for the time-out
HOP_CYCLES_BOUND = 45_000

# A burst of sustained reaches a best sum of 105 at hop 7 and its tracker
# starts two hops later, with sample E(9). A burst of 44 symbols leaves the
# trackers 33 symbols. With TRACK_ACQUIRE at 12 a tracker decides from its
# 13th symbol on, which leaves at least 16 decisions on every burst of both
# cases, where the reset value of 24 would leave too few. With fewer rows the
# drifting bursts also show side peaks, which would take trackers. The bursts
# of acquisition last 45 symbols and leave their trackers 31.
SUSTAINED_DETECT = 105
SUSTAINED_SYMBOLS = 44
SUSTAINED_TRACKER_START = 9 * model.HOP + model.FRAME - 1
SUSTAINED_FIRST_OFFSET = model.HOP // 2
ACQUISITION_SYMBOLS = 45
SHORT_ACQUIRE = 12

# The long cases compute hops up to a given one and then unload the window
# table, so that every later hop is skipped and the trackers take samples
# ten cycles apart instead of one hop's worth per search. The two hops still
# in the pipeline at the unload are allocated at samples that the model does
# not know, so DETECT_THRESHOLD is raised above the largest sum before their
# searches and they find no peak. Sustained finds its last burst at hop 8,
# acquisition its bursts at hop 10.
SUSTAINED_FAST_AFTER_HOP = 10
ACQUISITION_FAST_AFTER_HOP = 12
QUIET_DETECT = 0x1FF

# In sustained the bursts end and the trackers go on deciding on noise.
# Decisions on noise follow every bit of the tracker arithmetic, so they leave
# the model at the first difference. The loss floor of 15 is above every
# level, so the loss count of each tracker rises by one a symbol, and the
# count of 255 is never reached. TRACK_MAX_SYMBOLS then releases every tracker
# two symbols before the stimulus ends, which sends the decisions still in its
# buffer.
NOISE_SYMBOLS = 16
NOISE_TRACK_LOSS = 0xFF0F
NOISE_MAX_SYMBOLS = ((SUSTAINED_SYMBOLS + NOISE_SYMBOLS) * model.HOP - SUSTAINED_TRACKER_START) // model.HOP - 3

# Bursts at the largest drift are found at hop 10 with this threshold, each at
# one peak. With fewer rows the search also finds side peaks of the same
# bursts, whose seeds are several bins and most of the drift range off.
ACQUISITION_DETECT = 150

# After the bursts of acquisition, noise alone until every tracker has lost
# its burst. A loss count of 4 at floor 3 releases them within six symbols.
ACQUISITION_TRACK_LOSS = 0x0403
ACQUISITION_NOISE_SYMBOLS = 6

# Bins over which a burst saturates the codes of a row, so that the search can
# find it at a side peak
PLATEAU = 6

# Samples by which the allocation is moved either way to find the hops whose
# records hang on its exact sample
TIMING_MARGIN = 16


# =============================================================================
# Stimulus
# =============================================================================

class Stimulus:

    def __init__(self):
        self.words = []
        self.pace_start = None
        self.sample_period = PACED_PERIOD
        self.samples = 0

    def _put(self, data, tuser, tlast=False):
        self.words.append((int(tlast) << 34) | (tuser << 32) | (data & 0xFFFFFFFF))

    def header(self, opcode, address, count, tlast=False):
        self._put(((opcode & 0xF) << 28) | ((address & 0x1FF) << 16) | (count & 0x3FF), 3, tlast)

    def data(self, value, tlast=False):
        self._put(value, 1, tlast)

    def write(self, address, values):
        self.header(model.OPCODE_WRITE, address, len(values))
        for index, value in enumerate(values):
            self.data(value, index == len(values) - 1)

    def read(self, address, count=1):
        self.header(model.OPCODE_READ, address, count, tlast=True)

    def coefficients(self, address, values):
        self.header(model.OPCODE_COEFFICIENT, address, len(values))
        for index, value in enumerate(values):
            self.data(value, index == len(values) - 1)

    def sample(self, value):
        i, q = value
        self._put(model.pack_halves(i, q), 0)
        self.samples += 1

    def sample_list(self, values):
        for value in values:
            self.sample(value)

    def pace(self, period=PACED_PERIOD):
        self.pace_start = len(self.words)
        self.sample_period = period

    def load_tables(self):
        self.coefficients(0, model.twiddle_words())
        self.coefficients(model.TABLE_WORDS, model.window_words())

    def unload_window(self):
        """A window packet cut by an early tlast, which clears the window's loaded flag.

        Its two words rewrite the values already in the table, and the first
        is written whatever the design does with the word that breaks the
        packet.
        """
        window = model.window_words()
        self.header(model.OPCODE_COEFFICIENT, model.TABLE_WORDS, 4)
        self.data(window[0])
        self.data(window[1], tlast=True)

    def prologue(self, detect, recent, loss=None):
        self.load_tables()
        self.write(model.DETECT_THRESHOLD, [detect, recent])
        # no release for length, and the loss setting given
        if loss is not None:
            self.write(model.TRACK_LOSS, [loss])
            self.write(model.TRACK_MAX_SYMBOLS, [0x0000])
        self.write(model.CONTROL, [1])


# =============================================================================
# Signals
# =============================================================================

class Burst:
    """A DBPSK burst whose carrier drifts linearly, in model frequency units."""

    def __init__(self, start, symbols, frequency, drift, polarity=1, modulated=True, amplitude=AMPLITUDE):
        self.start = start
        self.symbols = symbols
        self.frequency = frequency & model.FREQUENCY_MASK
        self.drift = drift
        self.polarity = polarity
        self.modulated = modulated
        self.amplitude = amplitude
        self.bits = []

    @property
    def end(self):
        return self.start + self.symbols * model.HOP

    def carrier(self, index):
        return (self.frequency + self.drift * (index - self.start)) & model.FREQUENCY_MASK

    def block(self):
        words = [self.start, self.symbols, self.frequency, self.drift & model.FREQUENCY_MASK, len(self.bits)]
        for first in range(0, len(self.bits), 16):
            words.append(sum(bit << offset for offset, bit in enumerate(self.bits[first:first + 16])))
        return words


def bin_frequency(position):
    """Frequency word of a (possibly fractional) bin position."""
    return round(position * (1 << model.BIN_SHIFT)) & model.FREQUENCY_MASK


def clamp16(value):
    return max(-32768, min(32767, value))


def gaussian(generator):
    """Approximately normal, unit variance, from twelve 16-bit uniforms."""
    bits = generator.getrandbits(192)
    total = 0
    for _ in range(12):
        total += bits & 0xFFFF
        bits >>= 16
    return total - 6 * 65536


def synthesize(count, bursts, seed, noise=None):
    """Noise plus bursts for samples 0 to count - 1 after enable.

    noise lists (first, end, sigma) stretches, by default sigma NOISE on every
    sample. Samples outside every stretch are clean.
    """
    generator = random.Random(seed)
    for burst in bursts:
        if burst.modulated:
            burst.bits = [generator.getrandbits(1) for _ in range(burst.symbols - 1)]
        else:
            burst.bits = [0] * (burst.symbols - 1)

    total_i = [0] * count
    total_q = [0] * count
    for burst in bursts:
        phase = 0
        sign = burst.polarity
        for index in range(burst.start, min(burst.end, count)):
            offset = index - burst.start
            if offset and offset % model.HOP == 0 and burst.bits[offset // model.HOP - 1]:
                sign = -sign
            angle = 2 * math.pi * phase / (1 << 32)
            total_i[index] += sign * burst.amplitude * math.cos(angle)
            total_q[index] += sign * burst.amplitude * math.sin(angle)
            phase = (phase + burst.carrier(index)) & model.FREQUENCY_MASK

    sigma = [0] * count
    for first, end, level in [(0, count, NOISE)] if noise is None else noise:
        for index in range(first, min(end, count)):
            sigma[index] = level
    samples = []
    for index in range(count):
        noise_i = noise_q = 0
        if sigma[index]:
            noise_i = gaussian(generator) * sigma[index] / 65536
            noise_q = gaussian(generator) * sigma[index] / 65536
        samples.append((clamp16(model.round_half_away(total_i[index] + noise_i)),
                        clamp16(model.round_half_away(total_q[index] + noise_q))))
    return samples


def samples_for_hops(hops):
    """Samples that make hops 0 to hops - 1 fall due."""
    return model.HOP * (hops + 1)


def symbols_until(start, end):
    return (end - start) // model.HOP


# =============================================================================
# Cases
# =============================================================================

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.stimulus = Stimulus()
        self.bursts = []
        self.detect = 0x00F0
        self.recent = 0x001E
        self.tail = 1000
        self.checks = []
        self.reach = PLATEAU


def fast_after(stimulus, samples, last_hop):
    """Samples with no peak from hop last_hop - 1 and the window unloaded after the due sample of last_hop."""
    quiet = samples_for_hops(last_hop)
    cut = samples_for_hops(last_hop + 1)
    stimulus.sample_list(samples[:quiet])
    stimulus.write(model.DETECT_THRESHOLD, [QUIET_DETECT])
    stimulus.sample_list(samples[quiet:cut])
    stimulus.unload_window()
    stimulus.sample_list(samples[cut:])


def case_sustained():
    case = Case("sustained", 111)
    case.detect = SUSTAINED_DETECT
    count = (SUSTAINED_SYMBOLS + NOISE_SYMBOLS) * model.HOP
    layout = [(60.0, 0), (181.0, 256), (300.0, -256), (422.0, 512),
              (601.0, -512), (705.0, 128), (830.0, -128), (944.0, 0)]
    # The burst at the lowest bin, which tracker 0 takes, starts half a symbol
    # late, so that its tracker must move its window by the coarse step.
    for index, (position, drift) in enumerate(layout):
        start = SUSTAINED_FIRST_OFFSET if index == 0 else 0
        case.bursts.append(Burst(start, SUSTAINED_SYMBOLS, bin_frequency(position), drift))
    # A ninth burst, three symbols late, is found one hop after the others,
    # when no tracker is free.
    late = 3 * model.HOP
    case.bursts.append(Burst(late, SUSTAINED_SYMBOLS - 3, bin_frequency(511.0), 0))
    stimulus = case.stimulus
    stimulus.load_tables()
    stimulus.write(model.DETECT_THRESHOLD, [case.detect, case.recent])
    stimulus.write(model.TRACK_LOSS, [NOISE_TRACK_LOSS])
    stimulus.write(model.TRACK_ACQUIRE, [SHORT_ACQUIRE])
    stimulus.write(model.TRACK_MAX_SYMBOLS, [NOISE_MAX_SYMBOLS])
    stimulus.write(model.CONTROL, [1])
    fast_after(stimulus, synthesize(count, case.bursts, case.seed), SUSTAINED_FAST_AFTER_HOP)
    case.checks.append(("tracked together", len(layout)))
    case.checks.append(("unassigned", [len(layout)]))
    case.checks.append(("released", tracker_module.LONGEST))
    return case


def case_acquisition():
    case = Case("acquisition", 102)
    case.detect = ACQUISITION_DETECT
    count = ACQUISITION_SYMBOLS * model.HOP
    largest_up = 16 * 128
    largest_down = -15 * 128
    # The fractions of a bin put each seed between 0.5 and 1.5 bins off the
    # carrier, as the search finds them at an edge of the saturated peak. All
    # eight trackers are busy from the first report, so no tracker is left for
    # a side peak.
    layout = [(0, 100.1, largest_up), (128, 219.6, largest_down), (255, 339.6, largest_up),
              (256, 460.3, largest_down), (384, 580.4, largest_up), (64, 700.2, largest_down),
              (192, 820.2, largest_up), (320, 940.3, largest_down)]
    for phase, position, drift in layout:
        case.bursts.append(Burst(phase, symbols_until(phase, count), bin_frequency(position), drift))
    stimulus = case.stimulus
    stimulus.load_tables()
    stimulus.write(model.DETECT_THRESHOLD, [case.detect, case.recent])
    stimulus.write(model.TRACK_LOSS, [ACQUISITION_TRACK_LOSS])
    stimulus.write(model.TRACK_ACQUIRE, [SHORT_ACQUIRE])
    stimulus.write(model.CONTROL, [1])
    samples = synthesize(count, case.bursts, case.seed)
    samples += synthesize(ACQUISITION_NOISE_SYMBOLS * model.HOP, [], case.seed + 1)
    fast_after(stimulus, samples, ACQUISITION_FAST_AFTER_HOP)
    case.checks.append(("tracked", None))
    case.checks.append(("seeds", None))
    case.checks.append(("released", tracker_module.LOST))
    return case


def case_ended():
    case = Case("ended", 103)
    case.detect, case.recent = 120, 30
    hops = 18
    count = samples_for_hops(hops)
    case.bursts.append(Burst(0, 14, bin_frequency(250.0), 640))
    case.bursts.append(Burst(0, 14, bin_frequency(610.0), -768))
    late_start = 11 * model.HOP + 200
    case.bursts.append(Burst(late_start, symbols_until(late_start, count), bin_frequency(880.0), 256))
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(synthesize(count, case.bursts, case.seed))
    case.checks.append(("ended", None))
    return case


def case_idle():
    case = Case("idle", 104)
    case.stimulus.prologue(case.detect, case.recent)
    case.tail = 40_000
    return case


def case_partial_load():
    case = Case("partial_load", 105)
    case.detect, case.recent = 75, 30
    busy_hops = 8
    paced = 48
    count = samples_for_hops(busy_hops)
    total = count + paced
    # Both bursts run past the last sample, so their trackers stay busy.
    symbols = symbols_until(0, total) + 1
    case.bursts.append(Burst(0, symbols, bin_frequency(333.0), 0))
    case.bursts.append(Burst(0, symbols, bin_frequency(777.0), 256))
    samples = synthesize(total, case.bursts, case.seed)
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(samples[:count])
    case.stimulus.pace()
    case.stimulus.sample_list(samples[count:])
    case.tail = PACED_PERIOD
    case.checks.append(("tracked", None))
    return case


def short_window():
    """Hann window over the middle 512 positions, zero outside."""
    quarter = model.FRAME // 4
    window = [0] * model.FRAME
    for m in range(quarter, 3 * quarter):
        angle = 2 * math.pi * (m - quarter + 0.5) / (2 * quarter)
        window[m] = model.round_half_away(32767 * (0.5 - 0.5 * math.cos(angle)))
    return window


def case_config():
    case = Case("config", 106)
    stimulus = case.stimulus
    case.detect, case.recent = 90, 30

    # reset values and unused addresses
    stimulus.read(model.IDENTITY)
    stimulus.read(model.CONTROL, 3)
    stimulus.read(model.TRACK_MAX_SYMBOLS)
    stimulus.read(model.STATUS, 4)
    stimulus.read(0x07)
    stimulus.read(0x20)

    # register writes
    stimulus.write(model.DETECT_THRESHOLD, [case.detect, case.recent])
    stimulus.write(0x08, [0x1234])
    stimulus.read(model.DETECT_THRESHOLD, 2)
    stimulus.read(0x08)

    # Each malformed packet is followed by a read of the count. The faulty
    # register packets write only to 0x08, where no register is, because
    # whether the word that breaks a packet is written is left open.

    # opcodes 0 and 7
    stimulus.header(0, model.DETECT_THRESHOLD, 1)
    stimulus.data(0x0011, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)
    stimulus.header(7, model.DETECT_THRESHOLD, 1, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)

    # count 0
    stimulus.header(model.OPCODE_WRITE, model.DETECT_THRESHOLD, 0)
    stimulus.data(0x0022, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)

    # coefficient range past word 511
    stimulus.header(model.OPCODE_COEFFICIENT, 500, 20)
    stimulus.data(0x00000000, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)

    # read header without tlast
    stimulus.header(model.OPCODE_READ, model.IDENTITY, 1)
    stimulus.read(model.MALFORMED_COUNT)

    # tlast early, then a stray data word
    stimulus.header(model.OPCODE_WRITE, 0x08, 3)
    stimulus.data(0x0001)
    stimulus.data(0x0002, tlast=True)
    stimulus.data(0x0003, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)

    # tlast missing on the last word
    stimulus.header(model.OPCODE_WRITE, 0x08, 2)
    stimulus.data(0x0001)
    stimulus.data(0x0002)
    stimulus.data(0x0003)
    stimulus.read(model.MALFORMED_COUNT)

    # header inside an open packet
    stimulus.header(model.OPCODE_WRITE, 0x08, 3)
    stimulus.data(0x0004)
    stimulus.read(model.MALFORMED_COUNT)

    # write header with tlast
    stimulus.header(model.OPCODE_WRITE, model.DETECT_THRESHOLD, 1, tlast=True)
    stimulus.read(model.MALFORMED_COUNT)
    stimulus.read(model.DETECT_THRESHOLD, 2)

    # Loaded flags. The partial and the malformed packets write the values
    # already in the tables.
    stimulus.coefficients(0, model.twiddle_words())
    stimulus.read(model.STATUS)
    stimulus.coefficients(model.TABLE_WORDS, model.window_words())
    stimulus.read(model.STATUS)
    twiddles = model.twiddle_words()
    stimulus.coefficients(10, twiddles[10:20])
    stimulus.read(model.STATUS)
    window = model.window_words()
    stimulus.header(model.OPCODE_COEFFICIENT, 300, 10)
    for offset in range(4):
        stimulus.data(window[300 - model.TABLE_WORDS + offset])
    stimulus.data(window[304 - model.TABLE_WORDS], tlast=True)
    stimulus.read(model.STATUS)
    stimulus.read(model.MALFORMED_COUNT)
    stimulus.coefficients(model.TABLE_WORDS, model.window_words())
    stimulus.read(model.STATUS)

    # hops around two window reloads
    stimulus.write(model.CONTROL, [1])
    hops = 13
    count = samples_for_hops(hops)
    for position in (200.4, 420.0, 560.0, 900.0):
        case.bursts.append(Burst(0, symbols_until(0, count), bin_frequency(position), 0))
    late = 5 * model.HOP + 300
    case.bursts.append(Burst(late, symbols_until(late, count), bin_frequency(700.3), 128))
    # The backpressure run stalls the output from the first burst report for
    # four hops and needs the input held, with samples left, for the last two
    # of them. A burst that starts in hop 6 and is found at hop 11 adds the
    # records that fill the FIFO in time, and the case runs a hop longer than
    # the stall.
    later = 6 * model.HOP + 100
    case.bursts.append(Burst(later, symbols_until(later, count), bin_frequency(310.2), 0))
    samples = synthesize(count, case.bursts, case.seed)

    # The first reload opens just before the due sample of hop 3, which stands
    # inside the packet, so hop 3 is skipped. The second opens just after the
    # due sample of hop 5, so hop 5 loads the short window whole. Each packet
    # holds the input until the frame side is idle, which moves the allocation
    # of the hop before. Both are placed before the first burst is found, so
    # that no tracker starts during such a stall.
    first_reload = 3 * model.HOP + model.FRAME - 1
    second_reload = 5 * model.HOP + model.FRAME - 1
    short = model.window_words(short_window())
    hann = model.window_words()
    stimulus.sample_list(samples[:first_reload])
    stimulus.header(model.OPCODE_COEFFICIENT, model.TABLE_WORDS, model.TABLE_WORDS)
    for value in short[:8]:
        stimulus.data(value)
    stimulus.sample(samples[first_reload])
    for index, value in enumerate(short[8:]):
        stimulus.data(value, index == model.TABLE_WORDS - 9)
    stimulus.sample_list(samples[first_reload + 1:second_reload + 1])
    stimulus.coefficients(model.TABLE_WORDS, hann)
    stimulus.sample_list(samples[second_reload + 1:])
    stimulus.read(model.HOP_COUNT)
    case.checks.append(("skipped", [3]))
    return case


# The edge cases find their bursts at hop 2, with three rows, and end there.
EDGES_DETECT = 30
EDGES_HOPS = 3

# The last group's scan decides bins 1015 to 1023 and 0 to 8, and it is the
# only one that can find nine peaks, which fill the queue of eight while the
# first is inserted. Unmodulated carriers on every other bin, each of
# opposite polarity to the last, cancel in the bin between them in every
# frame, since two bins turn by a whole cycle in a hop. The carrier at 1013
# keeps bin 1014 low, so that the peak of the carrier at 1015 is its own.
COMB_FIRST = 1013
COMB_CARRIERS = 10
SCAN_END_BINS = [(1015 + offset) % model.BINS for offset in range(18)]


def case_edges(name, seed, positions):
    case = Case(name, seed)
    case.detect, case.recent = EDGES_DETECT, 30
    count = samples_for_hops(EDGES_HOPS)
    for position in positions:
        case.bursts.append(Burst(0, symbols_until(0, count), bin_frequency(position), 0))
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(synthesize(count, case.bursts, case.seed))
    case.checks.append(("tracked", None))
    return case


def case_comb(name, seed):
    case = Case(name, seed)
    case.detect, case.recent = EDGES_DETECT, 30
    count = samples_for_hops(EDGES_HOPS)
    for index in range(COMB_CARRIERS):
        position = (COMB_FIRST + 2 * index) % model.BINS
        case.bursts.append(Burst(0, symbols_until(0, count), bin_frequency(position), 0,
                                 polarity=1 - 2 * (index % 2), modulated=False))
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(synthesize(count, case.bursts, case.seed))
    case.checks.append(("scan end", 9))
    return case


# Band power runs two enable sessions with DETECT_THRESHOLD above every sum,
# so that only hop status records leave. The mean changes at each hop, rises
# and falls, and drops below 65,536 at hop 3, so both halves change. Enable
# is cleared 100 samples after the due sample of hop 3, while the search of
# hop 2 runs, and set again at once. In the second session the window is
# unloaded after hop 1 and loaded again after hop 2, so hop 2 is skipped.
# Both halves are read right after every due sample, where the mean is that
# of the hop before.
BAND_HOPS = 4
BAND_SECOND_HOPS = 5
BAND_CLEAR_AFTER = 100
BAND_QUIET_SCALE = 8


def band_samples(stimulus, samples, first, end):
    for index in range(first, end):
        stimulus.sample(samples[index])
        if index >= model.FRAME - 1 and (index - (model.FRAME - 1)) % model.HOP == 0:
            stimulus.read(model.BAND_POWER_LOW, 2)


def case_band_power():
    case = Case("band_power", 110)
    case.detect, case.recent = QUIET_DETECT, 30
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent)

    # first session: a tone in blocks 1 and 2, quiet noise from block 3
    count = samples_for_hops(BAND_HOPS) + BAND_CLEAR_AFTER
    tone = [Burst(model.HOP, 2, bin_frequency(100.0), 0, modulated=False)]
    samples = synthesize(count, tone, case.seed)
    quiet = samples_for_hops(BAND_HOPS - 2)
    samples[quiet:] = [(i // BAND_QUIET_SCALE, q // BAND_QUIET_SCALE) for i, q in samples[quiet:]]
    band_samples(stimulus, samples, 0, count)
    stimulus.write(model.CONTROL, [0])
    stimulus.write(model.CONTROL, [1])

    # second session: two tones from block 2, hop 2 skipped
    count = samples_for_hops(BAND_SECOND_HOPS)
    tones = [Burst(2 * model.HOP, 2, bin_frequency(300.0), 0, modulated=False),
             Burst(2 * model.HOP, 3, bin_frequency(700.0), 0, modulated=False)]
    samples = synthesize(count, tones, case.seed + 1)
    unload = samples_for_hops(2)
    reload = samples_for_hops(3)
    band_samples(stimulus, samples, 0, unload)
    stimulus.unload_window()
    band_samples(stimulus, samples, unload, reload)
    stimulus.coefficients(model.TABLE_WORDS, model.window_words())
    band_samples(stimulus, samples, reload, count)
    case.checks.append(("skipped", [2]))
    return case


# The issue 27 cases start with half a hop of strong noise, so that hop 1
# codes its row against a large mean and finds each signal at one peak, on
# line 0 and so with the seed drift of 2,048 units. Trackers armed from hop 1
# start with sample E(3). Later rows are coded against the mean of a clean
# row, so at these thresholds the side lobes of a modulated burst give peaks
# up to SIDE_REACH bins away, which take trackers too.
STRONG_START = [(0, model.HOP, 20_000)]
ARMED_DETECT = 2
ARMED_RECENT = 1
SEED_DRIFT = 16 * 128
SIDE_REACH = 40


def quiet_end(stimulus, samples):
    """Samples of whole hops, the last two finding no peak, then enable cleared.

    Clearing enable sends the decisions still buffered, and no tracker is
    armed in the flush.
    """
    quiet = len(samples) - model.HOP
    stimulus.sample_list(samples[:quiet])
    stimulus.write(model.DETECT_THRESHOLD, [QUIET_DETECT])
    stimulus.sample_list(samples[quiet:])
    stimulus.write(model.CONTROL, [0])


# TRACK_LOSS with count 0 never releases, whatever the floor. The burst's
# tracker must decide four symbols or more before enable is cleared.
LOSS_NEVER_HOPS = 10


def case_loss_never(seed=112):
    case = Case("loss_never", seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    case.reach = SIDE_REACH
    count = samples_for_hops(LOSS_NEVER_HOPS)
    case.bursts.append(Burst(model.HOP, symbols_until(model.HOP, count), bin_frequency(421.3), SEED_DRIFT,
                             amplitude=1200))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent, loss=0x0000)
    quiet_end(stimulus, synthesize(count, case.bursts, case.seed, STRONG_START))
    case.checks.append(("tracked", None))
    case.checks.append(("released", tracker_module.DISABLED))
    case.checks.append(("symbols before release", 4))
    return case


# Clean bursts off the bin centres at four symbol phases, each drifting as
# its seed, with samples offered ten cycles apart and every hop computed.
# The first tracker of each burst sends eight decisions or more.
TIMING_CLEAN_HOPS = 38
TIMING_CLEAN_LAYOUT = ((0, 118.9), (128, 300.6), (256, 584.1), (384, 851.4))
TIMING_CLEAN_LEAST = 8


def case_timing_clean(seed=113):
    case = Case("timing_clean", seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    case.reach = SIDE_REACH
    count = samples_for_hops(TIMING_CLEAN_HOPS)
    for offset, position in TIMING_CLEAN_LAYOUT:
        start = model.HOP + offset
        case.bursts.append(Burst(start, symbols_until(start, count) + 1, bin_frequency(position), SEED_DRIFT))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent)
    stimulus.pace(10)
    quiet_end(stimulus, synthesize(count, case.bursts, case.seed, STRONG_START))
    case.tail = 10
    case.checks.append(("tracked", None))
    case.checks.append(("decoded", TIMING_CLEAN_LEAST))
    return case


# Three weak bursts in noise, some 300 bins apart, at three symbol phases.
# TRACK_LOSS 0xFF00 and TRACK_MAX_SYMBOLS 0 keep every tracker to the end.
# At these thresholds the noise alone gives a peak now and then, anywhere
# in the band. The seed is the first from 114 at which the model decodes
# every tracker of the case without error. With TRACK_ACQUIRE at its reset
# value of 24 the first tracker of a burst sends only two to four decisions
# before the end.
TIMING_NOISY_HOPS = 35
TIMING_NOISY_LAYOUT = ((0, 150.3), (171, 452.6), (342, 749.2))
TIMING_NOISY_LEAST = 2


def case_timing_noisy(seed=114):
    case = Case("timing_noisy", seed)
    case.detect, case.recent = 45, 45
    case.reach = model.BINS // 2
    count = samples_for_hops(TIMING_NOISY_HOPS)
    for start, position in TIMING_NOISY_LAYOUT:
        case.bursts.append(Burst(start, 80, bin_frequency(position), SEED_DRIFT, amplitude=216))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent, loss=0xFF00)
    quiet_end(stimulus, synthesize(count, case.bursts, case.seed))
    case.checks.append(("tracked", None))
    case.checks.append(("decoded", TIMING_NOISY_LEAST))
    return case


# Six tones found at hop 1, whose allocation the bench cuts by clearing
# enable. The samples end with E(2), so the input takes words while hop 1 is
# allocated, and the flush lasts for the search of hop 2. With a due sample
# next, s_axis_tready would stay low until its hop could start.
CLEAR_TONES = 6


def case_clear_arming(seed=115):
    case = Case("clear_arming", seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    count = samples_for_hops(3)
    for position in (97.2, 230.0, 371.7, 512.4, 655.9, 803.1):
        case.bursts.append(Burst(model.HOP, symbols_until(model.HOP, count) + 1, bin_frequency(position), 0,
                                 modulated=False))
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(synthesize(count, case.bursts, case.seed, STRONG_START))
    case.checks.append(("tracked", None))
    case.checks.append(("reports", [1, CLEAR_TONES]))
    return case


# One clean burst after half a hop of strong noise, found at hop 1 at one
# peak and armed with the seed drift, as in loss_never. The bench offers
# samples 0 to 1535 back to back and the next ones some 70 cycles apart, so
# that hop 2 falls due during the search of hop 1. It clears enable as soon
# as the burst report of hop 1 shows, before its tracker has taken a sample,
# and offers the samples that follow as two new counts, each begun by
# setting enable, while hop 2 is flushed. The samples run long enough for
# the paced part and both counts.
CLEAR_UNSTARTED_HOPS = 7


def case_clear_unstarted(seed=116):
    case = Case("clear_unstarted", seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    case.reach = SIDE_REACH
    count = samples_for_hops(CLEAR_UNSTARTED_HOPS)
    case.bursts.append(Burst(model.HOP, symbols_until(model.HOP, count) + 1, bin_frequency(612.2), SEED_DRIFT,
                             amplitude=1500))
    case.stimulus.prologue(case.detect, case.recent)
    case.stimulus.sample_list(synthesize(count, case.bursts, case.seed, STRONG_START))
    case.checks.append(("tracked", None))
    case.checks.append(("reports", [1, 1]))
    return case


# TRACK_MAX_SYMBOLS written below the running counts. Three clean bursts
# after half a hop of strong noise are found at hop 1 and tracked with no
# release, as in loss_never, until the write that follows the due sample of
# hop MAX_LOWERED_HOP. Their trackers have decided about 18 symbols by then.
# The search of that hop loads the new value, and every tracker armed before
# the write must release with reason 1 at its next end event. The bursts go
# on for eight hops, so the search finds them again, and the trackers armed
# then release at three symbols. The last two hops find no peak.
MAX_LOWERED_HOP = 21
MAX_LOWERED_MORE_HOPS = 8
MAX_LOWERED_SYMBOLS = 3
MAX_LOWERED_LAYOUT = (187.4, 463.0, 802.7)


def case_max_lowered(seed=117):
    case = Case("max_lowered", seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    case.reach = SIDE_REACH
    lowered = samples_for_hops(MAX_LOWERED_HOP + 1)
    count = samples_for_hops(MAX_LOWERED_HOP + 1 + MAX_LOWERED_MORE_HOPS)
    for position in MAX_LOWERED_LAYOUT:
        case.bursts.append(Burst(model.HOP, symbols_until(model.HOP, count) + 1, bin_frequency(position),
                                 SEED_DRIFT, amplitude=1500))
    samples = synthesize(count, case.bursts, case.seed, STRONG_START)
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent, loss=0xFF00)
    stimulus.sample_list(samples[:lowered])
    stimulus.write(model.TRACK_MAX_SYMBOLS, [MAX_LOWERED_SYMBOLS])
    quiet_end(stimulus, samples[lowered:])
    case.checks.append(("tracked", None))
    case.checks.append(("lowered", (MAX_LOWERED_HOP - 2, MAX_LOWERED_SYMBOLS)))
    return case


# Two bursts 20 dB above the noise power in their bins, from the first
# sample on, each drifting as line 0. Their codes saturate over several bins
# in a row, and the best sums of line 0 then form a plateau. At seed 174
# hop 3 codes 15 on bins 72 to 78, and bins 73 to 75 share the best sum of
# 45. With the peak at the plateau's lowest bin the first tracker of burst 0
# is seeded 1.8 bins below the carrier and decodes with errors, so the case
# is a listed miss of the model and of the testbench (design review A-1).
PLATEAU_SEED_HOPS = 51
PLATEAU_SEED_SYMBOLS = 96
PLATEAU_SEED_AMPLITUDE = 541
PLATEAU_SEED_THRESHOLD = 45
PLATEAU_SEED_LEAST = 16

# carriers in bins at sample 1,024
PLATEAU_SEED_LAYOUT = (74.29, 416.04)


def case_plateau_seed(seed=174):
    case = Case("plateau_seed", seed)
    case.detect = case.recent = PLATEAU_SEED_THRESHOLD
    case.reach = model.BINS // 2
    count = samples_for_hops(PLATEAU_SEED_HOPS)
    for position in PLATEAU_SEED_LAYOUT:
        frequency = bin_frequency(position) - SEED_DRIFT * model.FRAME
        case.bursts.append(Burst(0, PLATEAU_SEED_SYMBOLS, frequency, SEED_DRIFT,
                                 amplitude=PLATEAU_SEED_AMPLITUDE))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent, loss=0x0000)
    quiet_end(stimulus, synthesize(count, case.bursts, case.seed))
    case.checks.append(("tracked", None))
    case.checks.append(("decoded or listed", PLATEAU_SEED_LEAST))
    return case


# Eight clean bursts without drift after half a hop of strong noise. Hop 1
# has two rows, on which every line has the same sum, so line 0 is taken
# and each tracker is armed with a drift 2,048 units above its burst's. The
# tracker registers keep their reset values. Hops 2 and 3 find no peak and
# every later hop is skipped, as in the long cases, so each burst has one
# tracker only, which must acquire it. At seed 121 hop 1 gives every burst
# a tracker of its own, and without the evident drift of the coarse search
# the tracker loses burst 6.
TIED_DRIFT_LAST_HOP = 3
TIED_DRIFT_SYMBOLS = 72
TIED_DRIFT_LEAST = 16

# Every later hop is skipped, so no due sample holds the input before the
# clear. Half a symbol more puts the clear between the trackers' end events,
# which lets the engine finish the last one, whose decision the model sends.
TIED_DRIFT_TAIL = model.HOP // 2

# bin and amplitude of each burst
TIED_DRIFT_LAYOUT = ((61.1, 1350), (190.2, 1050), (318.3, 1950), (447.0, 1500),
                     (575.2, 1200), (703.3, 1800), (832.1, 1650), (960.0, 1100))


def tied_case(name, seed, layout):
    """Bursts of (bin, amplitude, drift) found at hop 1 only, then enable cleared."""
    case = Case(name, seed)
    case.detect, case.recent = ARMED_DETECT, ARMED_RECENT
    count = samples_for_hops(TIED_DRIFT_LAST_HOP + 1) + TIED_DRIFT_SYMBOLS * model.HOP + TIED_DRIFT_TAIL
    for position, amplitude, drift in layout:
        case.bursts.append(Burst(model.HOP, symbols_until(model.HOP, count) + 1, bin_frequency(position), drift,
                                 amplitude=amplitude))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent)
    fast_after(stimulus, synthesize(count, case.bursts, case.seed, STRONG_START), TIED_DRIFT_LAST_HOP)
    stimulus.write(model.CONTROL, [0])
    case.checks.append(("tracked", None))
    return case


def case_tied_drift(seed=121):
    case = tied_case("tied_drift", seed, [(position, amplitude, 0) for position, amplitude in TIED_DRIFT_LAYOUT])
    case.checks.append(("seed drift off", (SEED_DRIFT, SEED_DRIFT)))
    case.checks.append(("settled at clear", None))
    case.checks.append(("decoded", TIED_DRIFT_LEAST))
    return case


# Eight clean bursts found at hop 1 as in tied_drift, each drifting 0 to
# 1,024 units a sample, so that line 0 arms its tracker 1,024 to 2,048 units
# above the burst's drift. At seed 2412 the first tracker of burst 3 (bin
# 406.7, drift 43) starts 1.03 bins above its carrier and 2,005 units above
# its drift, and the other seeds lie within 0.91 bins of their carriers.
# Every burst must decode without error, its first tracker at least 16
# bits.
TIED_DRIFT_FAR_OFF = SEED_DRIFT // 2

# bin, amplitude and drift of each burst
TIED_DRIFT_FAR_LAYOUT = ((130.9, 1650, 973), (327.5, 1650, 204), (369.1, 1400, 388), (406.7, 1350, 43),
                         (548.3, 1600, 728), (579.6, 1400, 0), (618.0, 1450, 288), (957.1, 1250, 0))


def case_tied_drift_far(seed=2412):
    case = tied_case("tied_drift_far", seed, TIED_DRIFT_FAR_LAYOUT)
    case.checks.append(("seed drift off", (TIED_DRIFT_FAR_OFF, SEED_DRIFT)))
    case.checks.append(("settled at clear", None))
    case.checks.append(("decoded", TIED_DRIFT_LEAST))
    return case


# Three bursts 12 dB above the noise power in their bins, about 10.7 dB
# Es/N0, each starting within the first symbol and drifting 2,048 units a
# sample, with every hop computed, TRACK_LOSS 0x0000 and TRACK_MAX_SYMBOLS
# 0. At seed 804 hop 3 reports every burst on line 0, which gives its drift,
# and seeds its first tracker 0.48 to 0.78 bins below its carrier. The
# tracker of burst 0 (bin 172, seeded 0.78 bins low) decodes 19 bits in step
# with the burst, 1 of them wrong, and the other two decode without error.
# No later report is within 2 bins of a burst. The case is a listed miss of
# the model and of the testbench until a weak burst seeded this close
# decodes without error.
NOISY_DRIFT_HOPS = 51
NOISY_DRIFT_SYMBOLS = 96
NOISY_DRIFT_AMPLITUDE = 215
NOISY_DRIFT_THRESHOLD = 45
NOISY_DRIFT_LEAST = 16

# first sample and carrier in bins at that sample of each burst
NOISY_DRIFT_LAYOUT = ((214, 171.88), (467, 378.89), (325, 671.64))


def case_noisy_drift(seed=804):
    case = Case("noisy_drift", seed)
    case.detect = case.recent = NOISY_DRIFT_THRESHOLD
    case.reach = model.BINS // 2
    count = samples_for_hops(NOISY_DRIFT_HOPS)
    for start, position in NOISY_DRIFT_LAYOUT:
        case.bursts.append(Burst(start, NOISY_DRIFT_SYMBOLS, bin_frequency(position), SEED_DRIFT,
                                 amplitude=NOISY_DRIFT_AMPLITUDE))
    stimulus = case.stimulus
    stimulus.prologue(case.detect, case.recent, loss=0x0000)
    quiet_end(stimulus, synthesize(count, case.bursts, case.seed))
    case.checks.append(("tracked", None))
    case.checks.append(("decoded or listed", NOISY_DRIFT_LEAST))
    return case



CASES = {
    "sustained": case_sustained,
    "acquisition": case_acquisition,
    "ended": case_ended,
    "idle": case_idle,
    "partial_load": case_partial_load,
    "config": case_config,
    "edges_a": lambda: case_edges("edges_a", 107, [0.0, 511.0]),
    "edges_b": lambda: case_edges("edges_b", 108, [1.0, 512.0]),
    "edges_c": lambda: case_comb("edges_c", 109),
    "band_power": case_band_power,
    "loss_never": case_loss_never,
    "timing_clean": case_timing_clean,
    "timing_noisy": case_timing_noisy,
    "clear_arming": case_clear_arming,
    "clear_unstarted": case_clear_unstarted,
    "max_lowered": case_max_lowered,
    "tied_drift": case_tied_drift,
    "plateau_seed": case_plateau_seed,
    "tied_drift_far": case_tied_drift_far,
    "noisy_drift": case_noisy_drift,
}


# =============================================================================
# Expected records
# =============================================================================

class ShiftedTiming(model.BackToBackTiming):
    """Allocation moved by a few samples, to find decisions that depend on timing."""

    def __init__(self, shift):
        self.shift = shift

    def allocation_sample(self, due_sample):
        return due_sample + 2 * model.HOP + self.shift


def hop_records(result, report_mask):
    """Masked burst reports and hop status of each hop, in order."""
    masked = []
    for hop in result.hops:
        reports = tuple((record[0] & report_mask[0], record[1] & report_mask[1])
                        for record in hop.get("reports", []))
        masked.append((hop["hop"], hop["skipped"], len(hop["peaks"]), hop["near"], reports))
    return masked


def expect(case):
    nominal = model.CotopaxiModel().run(case.stimulus.words)
    ends = [index for index, (_, words) in enumerate(nominal.records)
            if model.record_type(words[0]) == model.RECORD_END]
    reports = [index for index, (_, words) in enumerate(nominal.records)
               if model.record_type(words[0]) == model.RECORD_REPORT]
    released = bool(ends) and bool(reports) and min(ends) < max(reports)
    report_masks = (REPORT_MASK0_NO_TRACKER if released else REPORT_MASK0_ALL, REPORT_MASK1)

    # A busy tracker's bin and its release move with the sample at which the
    # allocation takes place. The hops whose records change when that sample
    # moves a little are listed, because their records hold only if the design
    # allocates at exactly the sample that the model assumes.
    expected = hop_records(nominal, report_masks)
    sensitive = set()
    for shift in (-TIMING_MARGIN, TIMING_MARGIN):
        shifted = hop_records(model.CotopaxiModel(ShiftedTiming(shift)).run(case.stimulus.words), report_masks)
        first = next((index for index, pair in enumerate(zip(expected, shifted)) if pair[0] != pair[1]), None)
        if first is not None:
            sensitive.add(expected[first][0])
    return nominal, report_masks, (HOP_MASK0, HOP_MASK1), sorted(sensitive)


def check_case(case, result):
    """Conditions that make the case test what it is meant to."""
    for kind, value in case.checks:
        if kind == "tracked":
            for number, burst in enumerate(case.bursts):
                if not any(not unassigned(record) and on_track(burst, hop["hop"], report_bin(record), 2)
                           for hop in result.hops if not hop["skipped"] for record in hop["reports"]):
                    raise RuntimeError(f"{case.name}: burst {number} is never given a tracker")
        elif kind == "tracked together":
            first = next((hop for hop in result.hops if hop.get("reports")), None)
            if first is None:
                raise RuntimeError(f"{case.name}: no burst report")
            tracked = {number for number, burst in enumerate(case.bursts) for record in first["reports"]
                       if not unassigned(record) and on_track(burst, first["hop"], report_bin(record), 2)}
            if tracked != set(range(value)):
                raise RuntimeError(f"{case.name}: hop {first['hop']} gives trackers to bursts {sorted(tracked)}, "
                                   f"the first {value} intended")
        elif kind == "unassigned":
            for number in value:
                if not any(unassigned(record) and on_track(case.bursts[number], hop["hop"], report_bin(record), 2)
                           for hop in result.hops for record in hop.get("reports", [])):
                    raise RuntimeError(f"{case.name}: burst {number} is never reported without a tracker")
        elif kind == "skipped":
            skipped = [hop["hop"] for hop in result.hops if hop["skipped"]]
            if skipped != value:
                raise RuntimeError(f"{case.name}: hops {skipped} skipped, {value} intended")
        elif kind == "scan end":
            first = next((hop for hop in result.hops if hop["peaks"]), None)
            found = [] if first is None else [peak[0] for peak in first["peaks"] if peak[0] in SCAN_END_BINS]
            if len(found) != value:
                raise RuntimeError(f"{case.name}: the last group finds peaks at bins {sorted(found)}, "
                                   f"{value} intended")
        elif kind == "ended":
            check_ended(case, result)
        elif kind == "released":
            check_released(case, result, value)
        elif kind == "symbols before release":
            first = {}
            for burst, _, end in tracker_sessions(case, result):
                first.setdefault(burst, end)
            for burst, end in first.items():
                if burst is not None and (end is None or end & 0xFFFF < value):
                    raise RuntimeError(f"{case.name}: the first tracker of burst {burst} ends with {end}, "
                                       f"{value} symbols decided intended")
        elif kind == "decoded":
            faults = decode_faults(case, result, value)
            if faults:
                raise RuntimeError(faults[0])
        elif kind == "decoded or listed":
            # a listed miss is printed and the case is still written
            for fault in decode_faults(case, result, value):
                print(f"listed miss: {fault}")
        elif kind == "lowered":
            last_hop, symbols = value
            for hop, end in armed_ends(result):
                if hop > last_hop:
                    continue
                if end is None or (end >> 23) & 3 != tracker_module.LONGEST or end & 0xFFFF < symbols:
                    found = "no end of burst" if end is None else f"end of burst {end:08x}"
                    raise RuntimeError(f"{case.name}: a tracker armed from hop {hop} sends {found}, "
                                       f"reason {tracker_module.LONGEST} at {symbols} symbols or more intended")
        elif kind == "settled at clear":
            # the engine has applied the last end event of every tracker that the clear releases
            ended = {}
            for _, words in result.records:
                if model.record_type(words[0]) == model.RECORD_END:
                    ended[(words[0] >> 25) & 7] = (words[0] >> 23) & 3
            for number, reason in sorted(ended.items()):
                position = result.trackers[number].position
                if reason == tracker_module.DISABLED and position <= tracker_module.APPLY_POSITION:
                    raise RuntimeError(f"{case.name}: tracker {number} is at window position {position} at the "
                                       f"clear, past {tracker_module.APPLY_POSITION} intended")
        elif kind == "seed drift off":
            least, most = value
            for number, burst in enumerate(case.bursts):
                lines = [(record[0] >> 9) & 0x1F for hop in result.hops for record in hop.get("reports", [])
                         if not unassigned(record) and on_track(burst, hop["hop"], report_bin(record), 2)]
                drift = (16 - lines[0]) * model.history_side.DRIFT_STEP if lines else None
                if drift is None or not least <= drift - burst.drift <= most:
                    raise RuntimeError(f"{case.name}: burst {number} seeded with drift {drift}, "
                                       f"{least} to {most} units off intended")
        elif kind == "reports":
            hop, count = value
            found = [len(entry["reports"]) for entry in result.hops if entry["hop"] == hop and not entry["skipped"]]
            assigned = [record for entry in result.hops if entry["hop"] == hop for record in entry.get("reports", [])
                        if not unassigned(record)]
            if found != [count] or len(assigned) != count:
                raise RuntimeError(f"{case.name}: hop {hop} gives {found} reports, {len(assigned)} assigned, "
                                   f"{count} intended")
        elif kind == "seeds":
            for number, error in enumerate(seed_errors(case, result)):
                if error is None or not 0.5 <= abs(error) <= 1.5:
                    raise RuntimeError(f"{case.name}: burst {number} seeded {error} bins off, "
                                       f"a bin intended")
        else:
            raise ValueError(f"{case.name}: unknown check {kind}")

    for hop in result.hops:
        for record in hop.get("reports", []):
            if not any(on_track(burst, hop["hop"], report_bin(record), case.reach) for burst in case.bursts):
                raise RuntimeError(f"{case.name}: hop {hop['hop']} reports bin {report_bin(record)}, "
                                   f"which is near no burst")


def report_bin(record):
    return (record[0] >> 14) & 0x3FF


def unassigned(record):
    return bool((record[0] >> 27) & 1)


def on_track(burst, hop, peak_bin, margin):
    """Whether a burst in the hop's history lies within `margin` bins of a peak at mid-frame."""
    last = hop * model.HOP + model.FRAME - 1
    if burst.start > last or burst.end <= last - model.ROWS * model.HOP:
        return False
    middle = min(max(last - model.HOP, burst.start), burst.end - 1)
    place = ((burst.carrier(middle) + (1 << (model.BIN_SHIFT - 1))) >> model.BIN_SHIFT) % model.BINS
    return model.CotopaxiModel.distance(place, peak_bin) <= margin


def seed_errors(case, result):
    """Carrier minus seed at the first sample of each burst's first tracker, in bins."""
    errors = [None] * len(case.bursts)
    for hop in result.hops:
        for record in hop.get("reports", []):
            if unassigned(record):
                continue
            for number, burst in enumerate(case.bursts):
                if errors[number] is None and on_track(burst, hop["hop"], report_bin(record), 2):
                    first = model.full_start(record[1] & 0xFFFF, hop["hop"] * model.HOP + model.FRAME - 1)
                    line = (record[0] >> 9) & 0x1F
                    frequency, _ = model.history_side.seed(report_bin(record), line, first, hop["hop"])
                    difference = (burst.carrier(first) - frequency) & model.FREQUENCY_MASK
                    errors[number] = model.signed32(difference) / (1 << model.BIN_SHIFT)
    return errors


def tracker_sessions(case, result):
    """[burst number or None, decisions, end of burst word or None] of every assigned tracker, in report
    order."""
    report_hops = [entry["hop"] for entry in result.hops for _ in entry.get("reports", [])]
    sessions = []
    current = {}
    reports = 0
    for _, words in result.records:
        kind = model.record_type(words[0])
        number = (words[0] >> 25) & 7
        if kind == model.RECORD_REPORT:
            hop = report_hops[reports]
            reports += 1
            if unassigned(words):
                continue
            found = [index for index, burst in enumerate(case.bursts)
                     if on_track(burst, hop, report_bin(words), 2)]
            current[(words[0] >> 24) & 7] = [found[0] if found else None, [], None]
            sessions.append(current[(words[0] >> 24) & 7])
        elif kind == model.RECORD_BITS and number in current:
            count = (words[0] >> 20) & 0x1F
            current[number][1] += [(words[0] >> offset) & 1 for offset in range(count)]
        elif kind == model.RECORD_END and number in current:
            current.pop(number)[2] = words[0]
    return sessions


def armed_ends(result):
    """[hop, end of burst word or None] of every assigned tracker, in report order."""
    report_hops = [entry["hop"] for entry in result.hops for _ in entry.get("reports", [])]
    ends = []
    current = {}
    reports = 0
    for _, words in result.records:
        kind = model.record_type(words[0])
        if kind == model.RECORD_REPORT:
            hop = report_hops[reports]
            reports += 1
            if not unassigned(words):
                current[(words[0] >> 24) & 7] = [hop, None]
                ends.append(current[(words[0] >> 24) & 7])
        elif kind == model.RECORD_END and (words[0] >> 25) & 7 in current:
            current.pop((words[0] >> 25) & 7)[1] = words[0]
    return ends


def decision_match(decisions, bits):
    """(bits compared, errors) of the best alignment: the first decision on any data bit, and at most two
    decisions past the last one."""
    best = (0, len(decisions) + 1)
    for offset in range(len(bits)):
        if offset + len(decisions) > len(bits) + 2:
            break
        compared = min(len(decisions), len(bits) - offset)
        errors = sum(decisions[j] != bits[offset + j] for j in range(compared))
        if (errors, -compared) < (best[1], -best[0]):
            best = (compared, errors)
    return best


def decode_faults(case, result, least):
    """Trackers on a burst that decode with errors, then bursts whose first tracker decodes fewer than `least`
    bits."""
    faults = []
    decoded = [None] * len(case.bursts)
    for burst, decisions, _ in tracker_sessions(case, result):
        if burst is None:
            continue
        compared, errors = decision_match(decisions, case.bursts[burst].bits) if decisions else (0, 0)
        if errors:
            faults.append(f"{case.name}: burst {burst} decoded with {errors} errors in {compared} bits")
        if decoded[burst] is None:
            decoded[burst] = compared
    decoded = [count or 0 for count in decoded]
    for number, count in enumerate(decoded):
        if count < least:
            faults.append(f"{case.name}: burst {number} gives {count} bits, {least} intended")
    return faults


def check_released(case, result, reason):
    """Every tracker that starts sends its end of burst, with the reason given, within the stimulus."""
    started = {number for _, number, _ in assignments(result)}
    ended = {}
    for _, words in result.records:
        if model.record_type(words[0]) == model.RECORD_END:
            ended[(words[0] >> 25) & 7] = (words[0] >> 23) & 3
    for number in sorted(started):
        if ended.get(number) != reason:
            raise RuntimeError(f"{case.name}: tracker {number} ends with reason {ended.get(number)}, "
                               f"{reason} intended")


def check_ended(case, result):
    """No report from the history of a burst whose last sample is older than the frame (DR-6).

    A report of an ended burst is a listed miss: it is printed and the case is
    still written, so that the bench compares the design with the model.
    """
    last_sample = case.stimulus.samples - 1
    ended = [burst for burst in case.bursts if burst.end <= last_sample]
    for hop in result.hops:
        first = hop["hop"] * model.HOP
        for record in hop.get("reports", []):
            for burst in ended:
                if first >= burst.end and on_track(burst, hop["hop"], report_bin(record), PLATEAU):
                    print(f"listed miss: {case.name}: hop {hop['hop']} reports bin {report_bin(record)} "
                          f"from an ended burst")
    for number, burst in enumerate(case.bursts):
        if burst not in ended and not any(on_track(burst, hop["hop"], report_bin(record), 2)
                                          for hop in result.hops for record in hop.get("reports", [])):
            raise RuntimeError(f"{case.name}: burst {number}, still on air, is not found")


# =============================================================================
# Files
# =============================================================================

def hex_lines(words, digits):
    if not words:
        return "0" * digits + "\n"
    return "".join(f"{word:0{digits}x}\n" for word in words)


def record_lines(records):
    return [(record[0] << 32) | record[1] for record in records]


def assignments(result):
    """(record position, tracker, report index) of every assigned burst report, in order."""
    found = []
    reports = 0
    for position, (_, words) in enumerate(result.records):
        if model.record_type(words[0]) != model.RECORD_REPORT:
            continue
        if not (words[0] >> 27) & 1:
            found.append((position, (words[0] >> 24) & 7, reports))
        reports += 1
    return found


def tracker_lines(result):
    """Decoded bits and end of burst records, each with the index of the report that armed its tracker."""
    owner = {}
    starts = {position: (number, report) for position, number, report in assignments(result)}
    lines = []
    for position, (source, words) in enumerate(result.records):
        if position in starts:
            number, report = starts[position]
            owner[number] = report
        elif source == "tracker":
            number = (words[0] >> 25) & 7
            lines.append((owner[number], position, words[0]))
    return [(report << 32) | word for report, _, word in sorted(lines)]


def write_case(case, folder):
    result, report_masks, hop_masks, sensitive = expect(case)
    check_case(case, result)

    stimulus = case.stimulus
    reports = record_lines(result.records_of({model.RECORD_REPORT}))
    hops = record_lines(result.records_of({model.RECORD_HOP}))
    means = [hop["mean"] for hop in result.hops]
    registers = [record[0] for record in result.records_of({model.RECORD_REGISTER})]
    trackers = tracker_lines(result)
    bursts = []
    for burst in sorted(case.bursts, key=lambda burst: burst.start):
        bursts += burst.block()

    pace_start = len(stimulus.words) if stimulus.pace_start is None else stimulus.pace_start
    paced = sum(1 for word in stimulus.words[pace_start:] if not (word >> 32) & 1)
    estimate = (len(stimulus.words) * 2 + stimulus.samples * 10 + len(hops) * HOP_CYCLES_BOUND
                + paced * stimulus.sample_period + case.tail)
    params = {
        "FORMAT": FORMAT,
        "STIMULUS_WORDS": len(stimulus.words),
        "PACE_START": pace_start,
        "SAMPLE_PERIOD": stimulus.sample_period if stimulus.pace_start is not None else 0,
        "TAIL_CYCLES": case.tail,
        "MAX_CYCLES": 2 * estimate + 100_000,
        "HOPS": len(hops),
        "REPORTS": len(reports),
        "REGISTER_RECORDS": len(registers),
        "BURSTS": len(case.bursts),
        "BURST_WORDS": len(bursts),
        "REPORT_MASK0": report_masks[0],
        "REPORT_MASK1": report_masks[1],
        "HOP_MASK0": hop_masks[0],
        "HOP_MASK1": hop_masks[1],
        "DETECT_THRESHOLD": case.detect,
        "RECENT_THRESHOLD": case.recent,
        "SAMPLES": stimulus.samples,
        "TRACKER_RECORDS": len(trackers),
    }

    os.makedirs(folder, exist_ok=True)
    files = {
        "params.hex": hex_lines([params[name] for name in PARAM_NAMES], 8),
        "stimulus.hex": hex_lines(stimulus.words, 9),
        "hops.hex": hex_lines(hops, 16),
        "means.hex": hex_lines(means, 8),
        "reports.hex": hex_lines(reports, 16),
        "registers.hex": hex_lines(registers, 8),
        "bursts.hex": hex_lines(bursts, 8),
        "trackers.hex": hex_lines(trackers, 16),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return result, sensitive


def generate(out, names):
    for name in names:
        case = CASES[name]()
        result, sensitive = write_case(case, os.path.join(out, name))
        reports = result.records_of({model.RECORD_REPORT})
        trackers = result.records_of({model.RECORD_BITS, model.RECORD_END})
        line = (f"{name:13s} {len(case.stimulus.words):7d} words {len(result.hops):3d} hops "
                f"{len(reports):3d} reports {len(trackers):3d} tracker records")
        if sensitive:
            line += f", exact allocation sample needed from hop {', '.join(map(str, sensitive))}"
        print(line)


def compare(committed, fresh, names):
    differences = []
    for name in names:
        left = os.path.join(committed, name)
        right = os.path.join(fresh, name)
        if not os.path.isdir(left):
            differences.append(f"{name}: missing")
            continue
        expected = sorted(os.listdir(right))
        present = sorted(os.listdir(left))
        if present != expected:
            differences.append(f"{name}: files {present}, generated {expected}")
            continue
        for file in expected:
            if not filecmp.cmp(os.path.join(left, file), os.path.join(right, file), shallow=False):
                differences.append(f"{name}/{file}: differs")
    if set(names) == set(CASES):
        # the folder also holds inputs of other checks, which have no params.hex
        extra = sorted(entry for entry in os.listdir(committed)
                       if os.path.isfile(os.path.join(committed, entry, "params.hex")) and entry not in names)
        differences += [f"{entry}: not generated" for entry in extra]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="folder to write the cases into")
    target.add_argument("--check", help="folder of committed cases to compare with a fresh generation")
    parser.add_argument("cases", nargs="*", help="cases to generate (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")

    if arguments.out:
        generate(arguments.out, names)
        return 0

    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, names)
        differences = compare(arguments.check, fresh, names)
    for line in differences:
        print(line)
    if differences:
        print(f"cases check failed: {len(differences)} differences")
        return 1
    print(f"cases check passed: {len(names)} cases equal a fresh generation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
