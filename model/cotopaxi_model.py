#!/usr/bin/env python3
# =============================================================================
# cotopaxi_model.py : port-level reference model of cotopaxi_unbd
# =============================================================================

import argparse
import math
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame_side    # noqa: E402
import history_side  # noqa: E402
import tracker       # noqa: E402

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

BINS = 1024
HOP = 512
FRAME = 1024
ROWS = 32
TRACKERS = 8
COEFFICIENT_WORDS = 512
TABLE_WORDS = 256

FREQUENCY_MASK = (1 << 32) - 1
BIN_SHIFT = 22

# -----------------------------------------------------------------------------
# Stream words and records
# -----------------------------------------------------------------------------

TUSER_CONFIG = 1
TUSER_HEADER = 2

OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_COEFFICIENT = 3

RECORD_BITS = 0x1
RECORD_REPORT = 0x2
RECORD_END = 0x3
RECORD_HOP = 0x4
RECORD_REGISTER = 0x5

RECORD_WORDS = {RECORD_BITS: 1, RECORD_REPORT: 2, RECORD_END: 1, RECORD_HOP: 2, RECORD_REGISTER: 1}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

CONTROL = 0x00
DETECT_THRESHOLD = 0x01
RECENT_THRESHOLD = 0x02
TRACK_GAIN = 0x03
TRACK_ACQUIRE = 0x04
TRACK_LOSS = 0x05
TRACK_MAX_SYMBOLS = 0x06
STATUS = 0x10
MALFORMED_COUNT = 0x11
HOP_COUNT = 0x12
IDENTITY = 0x13
BAND_POWER_LOW = 0x14
BAND_POWER_HIGH = 0x15

IDENTITY_VALUE = 0xC07A

# The tracker registers reset to values of the tracker arithmetic, so they are
# taken from the tracker model.
WRITABLE_RESET = {
    CONTROL: 0x0000,
    DETECT_THRESHOLD: 0x00F0,
    RECENT_THRESHOLD: 0x001E,
    TRACK_GAIN: tracker.GAIN_RESET,
    TRACK_ACQUIRE: tracker.ACQUIRE_RESET,
    TRACK_LOSS: tracker.LOSS_RESET,
    TRACK_MAX_SYMBOLS: tracker.MAX_SYMBOLS_RESET,
}
SHADOWED = (DETECT_THRESHOLD, RECENT_THRESHOLD, TRACK_GAIN, TRACK_ACQUIRE, TRACK_LOSS, TRACK_MAX_SYMBOLS)


# =============================================================================
# Coefficient tables
# =============================================================================

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def default_cosine():
    return [round_half_away(32767 * math.cos(2 * math.pi * k / FRAME)) for k in range(TABLE_WORDS)]


def default_sine():
    return [-round_half_away(32767 * math.sin(2 * math.pi * k / FRAME)) for k in range(TABLE_WORDS)]


def default_window():
    return [round_half_away(32767 * (0.5 - 0.5 * math.cos(2 * math.pi * (m + 0.5) / FRAME)))
            for m in range(FRAME)]


def pack_halves(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= FREQUENCY_MASK
    return value - (1 << 32) if value & 0x80000000 else value


def twiddle_words():
    cosine, sine = default_cosine(), default_sine()
    return [pack_halves(cosine[k], sine[k]) for k in range(TABLE_WORDS)]


def window_words(window=None):
    window = default_window() if window is None else window
    return [pack_halves(window[2 * m], window[2 * m + 1]) for m in range(TABLE_WORDS)]


# =============================================================================
# Record words
# =============================================================================

def record_type(word):
    return (word >> 28) & 0xF


def burst_report(unassigned, number, peak_bin, line, best, recent, hop, start):
    word0 = ((RECORD_REPORT << 28) | (int(unassigned) << 27) | ((number & 7) << 24)
             | ((peak_bin & 0x3FF) << 14) | ((line & 0x1F) << 9) | (best & 0x1FF))
    word1 = (RECORD_REPORT << 28) | ((recent & 0x3F) << 22) | ((hop & 0x3F) << 16) | (start & 0xFFFF)
    return [word0, word1]


def hop_status(hop, skipped, peaks, near, dropped=0):
    word0 = (RECORD_HOP << 28) | (int(skipped) << 27) | (hop & 0x7FFFFFF)
    word1 = (RECORD_HOP << 28) | ((peaks & 0x1F) << 23) | ((near & 0x1F) << 18) | ((dropped & 0xFF) << 10)
    return [word0, word1]


def register_data(address, value):
    return [(RECORD_REGISTER << 28) | ((address & 0xFF) << 16) | (value & 0xFFFF)]


def decoded_bits(number, count, value):
    return [(RECORD_BITS << 28) | ((number & 7) << 25) | ((count & 0x1F) << 20) | (value & 0xFFFF)]


def end_of_burst(number, reason, symbols):
    return [(RECORD_END << 28) | ((number & 7) << 25) | ((reason & 3) << 23) | (symbols & 0xFFFF)]


def tracker_records(entries):
    """Record words of the tracker model's (kind, tracker, field, field) entries."""
    records = []
    for kind, number, first, second in entries:
        if kind == "bits":
            records.append(decoded_bits(number, first, second))
        elif kind == "end":
            records.append(end_of_burst(number, first, second))
        else:
            raise ValueError(f"tracker {number} gave an unknown record {kind!r}")
    return records


def split_records(words):
    """Cut a stream of record words into records by the type of the first word."""
    records = []
    index = 0
    while index < len(words):
        kind = record_type(words[index])
        if kind not in RECORD_WORDS:
            raise ValueError(f"word {index} ({words[index]:08x}) has no record type")
        size = RECORD_WORDS[kind]
        record = words[index:index + size]
        if len(record) < size or any(record_type(word) != kind for word in record):
            raise ValueError(f"record at word {index} is cut short")
        records.append(record)
        index += size
    return records


# =============================================================================
# Timing
# =============================================================================

class BackToBackTiming:
    """Stage order of the hop schedule with samples offered back to back.

    The search of hop h runs while the ring holds back the due sample of hop
    h + 1, and the allocation of hop h ends while it holds back the due sample
    of hop h + 2, so a tracker armed from hop h starts with sample E(h + 2).
    Every record is assumed to reach the FIFO at once. With paced samples,
    backpressure or a skipped hop in the pipeline the design can allocate
    earlier, and the start fields then differ from this prediction.
    """

    def search_sample(self, due_sample):
        return due_sample + HOP

    def allocation_sample(self, due_sample):
        return due_sample + 2 * HOP

    def begin_hop(self, sequence):
        return None

    def decision(self, sequence, peak_bin, best):
        return None


class DesignTiming(BackToBackTiming):
    """Timing taken from the records that the design produced.

    The start of each assigned tracker comes from the start field of the
    design's burst report of the same hop and bin, and the busy trackers at
    each decision are the ones that the design's records show as assigned
    and not yet ended before that report. Hops are matched by the order of
    their hop status records, so enable can be cleared and set again in a
    run. The search runs as soon as the hop is due, so a register written
    between two due samples is not seen as the design sees it.
    """

    def __init__(self, words):
        self.hops = []
        assigned = set()
        reports = []
        for record in split_records(words):
            kind = record_type(record[0])
            if kind == RECORD_REPORT:
                unassigned = bool((record[0] >> 27) & 1)
                number = (record[0] >> 24) & 7
                peak_bin = (record[0] >> 14) & 0x3FF
                order = (-(record[0] & 0x1FF), peak_bin)
                reports.append((order, Decision(frozenset(assigned), unassigned, record[1] & 0xFFFF)))
                if not unassigned:
                    assigned.add(number)
            elif kind == RECORD_END:
                assigned.discard((record[0] >> 25) & 7)
            elif kind == RECORD_HOP:
                self.hops.append((reports, Decision(frozenset(assigned), True, None)))
                reports = []

    def search_sample(self, due_sample):
        return due_sample + 1

    def begin_hop(self, sequence):
        if sequence >= len(self.hops):
            return None
        reports, _ = self.hops[sequence]
        return [decision.start for _, decision in reports if not decision.unassigned]

    def decision(self, sequence, peak_bin, best):
        """The design's report of this peak, or for a skipped peak the busy trackers at the next report."""
        if sequence >= len(self.hops):
            return None
        reports, closing = self.hops[sequence]
        for order, decision in reports:
            if order == (-best, peak_bin):
                return decision
            if order > (-best, peak_bin):
                return Decision(decision.busy, True, None)
        return closing


class Decision:
    """Busy trackers before one of the design's burst reports, and its start."""

    def __init__(self, busy, unassigned, start):
        self.busy = busy
        self.unassigned = unassigned
        self.start = start


def full_start(start16, after):
    """Smallest sample index above `after` whose low 16 bits are `start16`."""
    base = (after + 1) & ~0xFFFF
    index = base | start16
    if index <= after:
        index += 0x10000
    return index


# =============================================================================
# Model
# =============================================================================

class Hop:
    def __init__(self, sequence, number, due_sample, skipped, spectrum=None):
        self.sequence = sequence
        self.number = number
        self.due_sample = due_sample
        self.skipped = skipped
        self.spectrum = spectrum
        self.search = None
        self.mean = 0


class CotopaxiModel:

    def __init__(self, timing=None):
        self.timing = timing or BackToBackTiming()

        # registers and parser
        self.registers = dict(WRITABLE_RESET)
        self.shadows = {address: WRITABLE_RESET[address] for address in SHADOWED}
        self.malformed_count = 0
        self.packet = None
        self.coefficients = [0] * COEFFICIENT_WORDS
        self.loaded = [False, False]

        # sample path and hop pipeline
        self.enable = False
        self.samples = []
        self.hop_count = 0
        self.hop_sequence = 0
        self.pipeline = deque()
        self.searched = deque()
        self.mean = 0
        self.rows = deque([None] * ROWS, maxlen=ROWS)

        # trackers
        self.trackers = [tracker.Tracker(number) for number in range(TRACKERS)]
        self.armed = [None] * TRACKERS
        self.seeded = set()
        self.clearing = False

        # outputs
        self.records = []
        self.hops = []

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------

    def _emit(self, source, words):
        self.records.append((source, list(words)))

    def records_of(self, kinds):
        return [words for _, words in self.records if record_type(words[0]) in kinds]

    # -------------------------------------------------------------------------
    # Input stream
    # -------------------------------------------------------------------------

    def word(self, value):
        tlast = (value >> 34) & 1
        tuser = (value >> 32) & 3
        data = value & 0xFFFFFFFF
        if tuser & TUSER_CONFIG:
            if tuser & TUSER_HEADER:
                self._header(data, tlast)
            else:
                self._data(data, tlast)
        else:
            self._sample(data)

    def run(self, words):
        for value in words:
            self.word(value)
        self.finish()
        return self

    def finish(self):
        """End of the stimulus: every hop already due completes."""
        self._drain()

    # -------------------------------------------------------------------------
    # Configuration packets
    # -------------------------------------------------------------------------

    def _malformed(self):
        self.malformed_count = min(0xFFFF, self.malformed_count + 1)
        if self.packet and self.packet["opcode"] == OPCODE_COEFFICIENT:
            for table in self.packet["written"]:
                self.loaded[table] = False
        self.packet = None

    def coefficient_open(self):
        return bool(self.packet) and self.packet["opcode"] == OPCODE_COEFFICIENT

    def _header(self, data, tlast):
        if self.packet:
            self._malformed()
        opcode = (data >> 28) & 0xF
        address = (data >> 16) & 0x1FF
        count = data & 0x3FF
        if opcode not in (OPCODE_WRITE, OPCODE_READ, OPCODE_COEFFICIENT) or count == 0:
            self._malformed()
            return
        if opcode == OPCODE_COEFFICIENT and address + count > COEFFICIENT_WORDS:
            self._malformed()
            return
        if opcode == OPCODE_READ:
            if not tlast:
                self._malformed()
                return
            for offset in range(count):
                register = (address + offset) & 0xFF
                self._emit("register", register_data(register, self.read_register(register)))
            return
        if tlast:
            self._malformed()
            return
        if opcode == OPCODE_WRITE:
            address &= 0xFF
        self.packet = {"opcode": opcode, "address": address, "count": count, "index": 0, "written": set()}

    def _data(self, data, tlast):
        packet = self.packet
        if not packet:
            return
        address = packet["address"] + packet["index"]
        if packet["opcode"] == OPCODE_WRITE:
            self.write_register(address & 0xFF, data & 0xFFFF)
        else:
            self.coefficients[address] = data
            packet["written"].add(0 if address < TABLE_WORDS else 1)
        packet["index"] += 1
        if tlast:
            if packet["index"] < packet["count"]:
                self._malformed()
                return
            if packet["opcode"] == OPCODE_COEFFICIENT:
                first = packet["address"]
                end = first + packet["count"]
                if first <= 0 and end >= TABLE_WORDS:
                    self.loaded[0] = True
                if first <= TABLE_WORDS and end >= COEFFICIENT_WORDS:
                    self.loaded[1] = True
            self.packet = None
        elif packet["index"] == packet["count"]:
            self._malformed()

    # -------------------------------------------------------------------------
    # Register file
    # -------------------------------------------------------------------------

    def busy_mask(self):
        return sum(1 << number for number, unit in enumerate(self.trackers) if unit.active)

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            return (int(self.loaded[0]) | (int(self.loaded[1]) << 1) | (int(self.enable) << 3)
                    | (self.busy_mask() << 8))
        if address == MALFORMED_COUNT:
            return self.malformed_count
        if address == HOP_COUNT:
            return self.hop_count & 0xFFFF
        if address == IDENTITY:
            return IDENTITY_VALUE
        if address == BAND_POWER_LOW:
            return self.mean & 0xFFFF
        if address == BAND_POWER_HIGH:
            return (self.mean >> 16) & 0xFFFF
        return 0

    def write_register(self, address, value):
        if address not in self.registers:
            return
        self.registers[address] = value
        if address == CONTROL:
            enable = bool(value & 1)
            if enable and not self.enable:
                self._enable_set()
            elif self.enable and not enable:
                self._enable_cleared()

    def _enable_set(self):
        self.enable = True
        self.samples = []
        self.hop_count = 0
        self.mean = 0

    def _enable_cleared(self):
        # A word behind the sample before a due one waits until that hop can
        # start, so the allocation placed at that sample comes first.
        self.clearing = True
        self._advance(len(self.samples))
        self._drain(flush=True)
        self.clearing = False
        self.enable = False
        for number, unit in enumerate(self.trackers):
            if unit.active:
                for record in tracker_records(unit.release(tracker.DISABLED)):
                    self._emit("tracker", record)
            self.armed[number] = None
        self.rows = deque([None] * ROWS, maxlen=ROWS)
        self.samples = []
        self.mean = 0

    def tracker_settings(self):
        return tracker.Settings(self.shadows[TRACK_GAIN], self.shadows[TRACK_ACQUIRE],
                                self.shadows[TRACK_LOSS], self.shadows[TRACK_MAX_SYMBOLS])

    # -------------------------------------------------------------------------
    # Samples and hops
    # -------------------------------------------------------------------------

    def _sample(self, data):
        if not self.enable:
            return
        index = len(self.samples)
        self._advance(index)
        sample = (signed16(data), signed16(data >> 16))
        self.samples.append(sample)
        settings = None
        for number, unit in enumerate(self.trackers):
            if self.armed[number] is not None and index >= self.armed[number]:
                settings = settings or self.tracker_settings()
                for record in tracker_records(unit.sample(*sample, settings)):
                    self._emit("tracker", record)
                if not unit.active:
                    self.armed[number] = None
        if index >= FRAME - 1 and (index - (FRAME - 1)) % HOP == 0:
            self._hop_due(index)

    def _hop_due(self, due_sample):
        number = (due_sample - (FRAME - 1)) // HOP
        skipped = self.coefficient_open() or not all(self.loaded)
        spectrum = None
        if not skipped:
            spectrum = self._frame(due_sample)
        self.pipeline.append(Hop(self.hop_sequence, number, due_sample, skipped, spectrum))
        self.hop_sequence += 1
        self.hop_count += 1

    def _advance(self, index):
        """Run the history side up to the point the next sample is taken."""
        while self.pipeline and index >= self.timing.search_sample(self.pipeline[0].due_sample):
            self._search(self.pipeline.popleft())
        while self.searched:
            hop = self.searched[0]
            starts = self.timing.begin_hop(hop.sequence)
            if starts:
                allocation = full_start(starts[0], hop.due_sample)
            else:
                allocation = self.timing.allocation_sample(hop.due_sample)
            if index < allocation:
                break
            self._allocate(self.searched.popleft(), index)

    def _drain(self, flush=False):
        while self.pipeline:
            self._search(self.pipeline.popleft())
        while self.searched:
            self._allocate(self.searched.popleft(), len(self.samples), flush)

    # -------------------------------------------------------------------------
    # Frame side
    # -------------------------------------------------------------------------

    def tables(self):
        cosine = [signed16(word) for word in self.coefficients[:TABLE_WORDS]]
        sine = [signed16(word >> 16) for word in self.coefficients[:TABLE_WORDS]]
        half = []
        for word in self.coefficients[TABLE_WORDS:]:
            half += [signed16(word), signed16(word >> 16)]
        window = half + half[::-1]
        return cosine, sine, window

    def _frame(self, due_sample):
        cosine, sine, window = self.tables()
        frame = self.samples[due_sample - (FRAME - 1):due_sample + 1]
        windowed = frame_side.window_frame(frame, window)
        return frame_side.transform(windowed, cosine, sine)

    # -------------------------------------------------------------------------
    # History side
    # -------------------------------------------------------------------------

    def _search(self, hop):
        if hop.skipped:
            self.rows.append(None)
            hop.mean = self.mean
        else:
            codes, total = frame_side.quantize(hop.spectrum, self.mean)
            self.mean = total // BINS
            hop.mean = self.mean
            self.rows.append(codes)
            self.shadows = {address: self.registers[address] for address in SHADOWED}
            best, line, recent = history_side.search(list(self.rows))
            peaks = history_side.peaks(best, recent, self.shadows[DETECT_THRESHOLD] & 0x1FF,
                                       self.shadows[RECENT_THRESHOLD] & 0x3F)
            hop.search = [(int(b), int(line[b]), int(best[b]), int(recent[b])) for b in peaks]
        self.searched.append(hop)

    # -------------------------------------------------------------------------
    # Allocation
    # -------------------------------------------------------------------------

    @staticmethod
    def distance(first, second):
        difference = (first - second) % BINS
        return min(difference, BINS - difference)

    def _allocate(self, hop, start, flush=False):
        """Allocation of one hop.

        A tracker assigned after enable is cleared takes no sample, so it
        reports start 0 and is seeded at its peak bin. With the design's timing,
        a report of a hop allocated at the clear whose start is not 0 was sent
        before it.
        """
        if hop.skipped:
            record = hop_status(hop.number, True, 0, 0)
            self.hops.append({"hop": hop.number, "skipped": True, "peaks": [], "near": 0, "mean": hop.mean})
            self._emit("allocator", record)
            return

        busy = {number for number, unit in enumerate(self.trackers) if unit.active}
        near = 0
        reports = []
        for peak_bin, line, best, recent in hop.search:
            design = self.timing.decision(hop.sequence, peak_bin, best)
            if design is not None:
                busy = set(design.busy)
            places = [history_side.present_bin(self.trackers[number].frequency)
                      for number in busy if number in self.seeded]
            if any(self.distance(place, peak_bin) <= 2 for place in places):
                near += 1
                continue
            free = [number for number in range(TRACKERS) if number not in busy]
            if not free:
                record = burst_report(True, 0, peak_bin, line, best, recent, hop.number, 0)
                reports.append(record)
                self._emit("allocator", record)
                continue
            number = free[0]
            first_sample = None if flush else start
            if design is not None and design.start is not None and not design.unassigned:
                first_sample = full_start(design.start, hop.due_sample)
                if self.clearing and design.start == 0:
                    first_sample = None
            frequency, drift = history_side.seed(peak_bin, line, first_sample, hop.number)
            unit = self.trackers[number]
            unit.arm(frequency, drift)
            self.seeded.add(number)
            self.armed[number] = first_sample
            busy.add(number)
            record = burst_report(False, number, peak_bin, line, best, recent, hop.number,
                                  0 if first_sample is None else first_sample)
            reports.append(record)
            self._emit("allocator", record)

        record = hop_status(hop.number, False, len(hop.search), near)
        self.hops.append({"hop": hop.number, "skipped": False, "peaks": hop.search,
                          "near": near, "reports": reports, "mean": hop.mean})
        self._emit("allocator", record)


# =============================================================================
# Files
# =============================================================================

def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, read {text!r}")
            words.append(int(text, 16))
    return words


def streams(records):
    """Records split into the streams whose order the design keeps."""
    split = {"register data": [], "reports and hop status": []}
    for record in records:
        kind = record_type(record[0])
        if kind == RECORD_REGISTER:
            split["register data"].append(record)
        elif kind in (RECORD_REPORT, RECORD_HOP):
            split["reports and hop status"].append(record)
        else:
            split.setdefault(f"tracker {(record[0] >> 25) & 7}", []).append(record)
    return split


def compare_records(model_records, design_records):
    """Lines that describe where the design's streams leave the model's."""
    expected = streams(model_records)
    received = streams(design_records)
    lines = []
    for name in sorted(set(expected) | set(received)):
        ours = expected.get(name, [])
        theirs = received.get(name, [])
        for index in range(max(len(ours), len(theirs))):
            mine = ours[index] if index < len(ours) else None
            other = theirs[index] if index < len(theirs) else None
            if mine != other:
                lines.append(f"{name}, record {index}: model {record_text(mine)}, design {record_text(other)}")
                break
    return lines


def record_text(record):
    return " ".join(f"{word:08x}" for word in record) if record else "nothing"


def main():
    parser = argparse.ArgumentParser(
        description="Run a test case's stimulus through the model and print its records. With "
                    "--design-records the model takes tracker starts and busy trackers from the "
                    "design's records and reports where the two differ.")
    parser.add_argument("case", help="case folder holding stimulus.hex")
    parser.add_argument("--design-records", help="record words received from the design, 8 hex digits a line")
    arguments = parser.parse_args()

    stimulus = read_hex(os.path.join(arguments.case, "stimulus.hex"), 9)
    if not arguments.design_records:
        model = CotopaxiModel().run(stimulus)
        print("timing assumed: samples back to back, hop h allocated while the due sample of hop h + 2 "
              "is held back")
        for source, words in model.records:
            print(f"{source:9s} " + " ".join(f"{word:08x}" for word in words))
        return 0

    design = split_records(read_hex(arguments.design_records, 8))
    model = CotopaxiModel(DesignTiming([word for record in design for word in record])).run(stimulus)
    differences = compare_records([words for _, words in model.records], design)
    for line in differences:
        print(line)
    print(f"{len(model.records)} model records, {len(design)} design records, "
          f"{len(differences)} streams differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
