# =============================================================================
# tracker.py : bit-exact model of one burst tracker
# =============================================================================

import math

# Sizes
WORD_MASK = (1 << 32) - 1
DRIFT_BITS = 16
SUM_BITS = 26
MID_POSITION = 255
END_POSITION = 511
APPLY_POSITION = 112
TABLE_ADDRESS_BITS = 5
TABLE_WORDS = 1 << TABLE_ADDRESS_BITS
SINE_SCALE = 32767
QUOTIENT_LARGEST = 32767

# Timing search
COARSE_MOVE = 128
HALF_TURN_MOVE = 256
FINE_SMALLEST = 8
SETTLED_LARGEST = 64
WARM_UPDATES = 2

# Pull-in gain schedule, in counted corrections
UPDATES_LARGEST = 7
FIRST_DRIFT_UPDATE = 1
SLOW_UPDATE = 6

# Modes
PULL_IN = 0
SEARCH = 1
TRACK = 2

# End-of-burst reasons
LOST = 0
LONGEST = 1
DISABLED = 2

# Correction passes
FREQUENCY = 1
DRIFT = 2

# Register reset values
GAIN_RESET = 0x5A59
ACQUIRE_RESET = 0x000A
LOSS_RESET = 0x0803
MAX_SYMBOLS_RESET = 0x0400


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sine_table():
    """Magnitudes of sine and cosine at (word + 1/2) steps of 2 pi / 256."""
    table = []
    for word in range(TABLE_WORDS):
        angle = 2.0 * math.pi * (word + 0.5) / 256.0
        table.append((int(round(SINE_SCALE * math.sin(angle))),
                      int(round(SINE_SCALE * math.cos(angle)))))
    return table


TABLE = sine_table()


def round_product(product):
    return (product + (1 << 14)) >> 15


def mix(phase, in_phase, quadrature):
    """Rounded mixer outputs of one sample at NCO phase `phase`."""
    index = phase >> 24
    quadrant = index >> 6
    offset = index & 63
    word = offset if offset < 32 else 63 - offset
    sine, cosine = TABLE[word]
    swap = (quadrant & 1) ^ (offset >> 5)
    cosine_magnitude = sine if swap else cosine
    sine_magnitude = cosine if swap else sine
    cosine_negative = quadrant in (1, 2)
    sine_negative = quadrant in (2, 3)

    products = [round_product(in_phase * cosine_magnitude),
                round_product(quadrature * cosine_magnitude),
                round_product(quadrature * sine_magnitude),
                round_product(in_phase * sine_magnitude)]
    if cosine_negative:
        products[0] = -products[0]
        products[1] = -products[1]
    if sine_negative:
        products[2] = -products[2]
        products[3] = -products[3]
    return products[0] + products[2], products[1] - products[3]


def fits16(value):
    return -32768 <= value <= 32767


def normalize(real, imag):
    """Block normalization to 16 bits: (real, imag, right shifts)."""
    shift = 0
    while not (fits16(real) and fits16(imag)):
        real >>= 1
        imag >>= 1
        shift += 1
    return real, imag, shift


def headroom(real, imag):
    """Left shifts that keep both parts within 16 bits, at most 15."""
    shift = 0
    while shift < 15 and fits16(real << (shift + 1)) and fits16(imag << (shift + 1)):
        shift += 1
    return shift


def addend(correction, shift):
    return ((correction << 16) >> shift) & WORD_MASK


def quotient(numerator, denominator):
    """floor(numerator 2^15 / denominator), 32767 once numerator reaches it."""
    denominator = max(denominator, 1)
    if numerator >= denominator:
        return QUOTIENT_LARGEST
    return (numerator << 15) // denominator


def pair_products(real, imag, previous_real, previous_imag):
    """Products of a pair of halves, the later (real, imag) after the earlier."""
    dot = real * previous_real + imag * previous_imag
    cross = imag * previous_real - real * previous_imag
    later = real * real + imag * imag
    earlier = previous_real * previous_real + previous_imag * previous_imag
    return dot, cross, later + earlier, later - earlier


def frequency_error(dot, cross, power_sum):
    """About 2^14 tan of the turn between two halves, limited to 32767.

    The divisor is never below a quarter of the summed power, so a pair with
    one weak half gives a small error whatever its angle.
    """
    size = quotient(abs(cross) >> 16, max(abs(dot), power_sum >> 2) >> 15)
    return -size if cross < 0 else size


def imbalance(power_difference, power_sum):
    """128 times the power difference of a pair over its sum, 0 to 127."""
    return quotient(abs(power_difference) >> 16, power_sum >> 16) >> 8


class Settings:
    """Tracker fields of TRACK_GAIN, TRACK_ACQUIRE, TRACK_LOSS, TRACK_MAX_SYMBOLS."""

    def __init__(self, gain=GAIN_RESET, acquire=ACQUIRE_RESET, loss=LOSS_RESET,
                 max_symbols=MAX_SYMBOLS_RESET):
        self.pull_frequency_shift = gain & 15
        self.pull_drift_shift = 16 + ((gain >> 4) & 15)
        self.track_frequency_shift = (gain >> 8) & 15
        self.track_drift_shift = 16 + ((gain >> 12) & 15)
        self.pull_in = acquire & 0xFF
        self.loss_floor = loss & 15
        self.loss_count = (loss >> 8) & 0xFF
        self.max_symbols = max_symbols & 0xFFFF


class Tracker:
    def __init__(self, number):
        self.number = number
        self.active = False
        self.symbols = 0

    # ----- arming and release -------------------------------------------------

    def arm(self, frequency, drift):
        self.active = True
        self.phase = 0
        self.frequency = frequency & WORD_MASK
        self.drift = signed(drift, DRIFT_BITS)
        self.real = 0
        self.imag = 0
        self.clear = True
        self.position = 0
        self.gap = False
        self.passes = []
        self.correction = 0
        self.pending = False
        self.pending_pull_in = False
        self.move = 0
        self.mode = PULL_IN
        self.first = True
        self.coarse = True
        self.direction = False
        self.amount = 0
        self.updates = 0
        self.symbols = 0
        self.loss = 0
        self.bits = []
        self.previous_half = (0, 0, 0)
        self.previous_symbol = (0, 0)

    def release(self, reason):
        records = []
        if self.bits:
            records.append(self.bits_record())
        records.append(("end", self.number, reason, self.symbols))
        self.active = False
        return records

    def bits_record(self):
        value = sum(bit << position for position, bit in enumerate(self.bits))
        record = ("bits", self.number, len(self.bits), value)
        self.bits = []
        return record

    def present_bin(self):
        return ((self.frequency + (1 << 21)) >> 22) & 1023

    # ----- one sample -----------------------------------------------------------

    def sample(self, in_phase, quadrature, settings):
        if not self.active:
            return []

        if not self.gap:
            real, imag = mix(self.phase, in_phase, quadrature)
            if self.clear:
                self.real = 0
                self.imag = 0
                self.clear = False
            self.real = signed(self.real + real, SUM_BITS)
            self.imag = signed(self.imag + imag, SUM_BITS)

        target, shift = self.passes.pop(0) if self.passes else (None, 0)
        correction = addend(self.correction, shift) if target is not None else 0
        phase = self.phase + self.frequency
        frequency = self.frequency + self.drift + (correction if target == FREQUENCY else 0)
        drift = self.drift + (correction if target == DRIFT else 0)
        self.phase = phase & WORD_MASK
        self.frequency = frequency & WORD_MASK
        self.drift = signed(drift, DRIFT_BITS)

        if self.gap:
            self.position += 1
            if self.position == APPLY_POSITION + 1:
                self.gap = False
            return []

        records = []
        position = self.position
        self.position += 1
        if position == MID_POSITION:
            self.mid_event()
        elif position == END_POSITION:
            self.position = 0
            self.clear = True
            records = self.end_event(settings)
        elif position == APPLY_POSITION and self.pending:
            self.apply(settings)
            self.position = APPLY_POSITION + 1 + self.move
            self.gap = self.move < 0
        return records

    def apply(self, settings):
        if self.pending_pull_in:
            index = max(self.updates - 1, 0)
            slow = int(index >= SLOW_UPDATE)
            self.passes = [(FREQUENCY, settings.pull_frequency_shift + slow)]
            if index >= FIRST_DRIFT_UPDATE:
                self.passes.append((DRIFT, settings.pull_drift_shift + slow))
        else:
            self.passes = [(FREQUENCY, settings.track_frequency_shift),
                           (DRIFT, settings.track_drift_shift)]
        self.pending = False

    # ----- symbol-rate arithmetic -----------------------------------------------

    def align(self, real, imag, shift):
        previous_real, previous_imag, previous_shift = self.previous_half
        block = max(shift, previous_shift)
        return (real >> (block - shift), imag >> (block - shift),
                previous_real >> (block - previous_shift),
                previous_imag >> (block - previous_shift), block)

    # The stored half keeps the block exponent of its pair, so a half that is
    # small next to its neighbour stays small: the exponent then acts as a
    # slow peak hold.
    def mid_event(self):
        real, imag, shift = normalize(self.real, self.imag)
        stored = (real, imag, shift)
        if not self.first:
            real, imag, previous_real, previous_imag, block = self.align(real, imag, shift)
            dot, cross, power_sum, power_difference = pair_products(real, imag,
                                                                    previous_real, previous_imag)
            self.direction = power_difference > 0
            self.amount = 0 if self.move else imbalance(power_difference, power_sum)
            if self.mode == PULL_IN:
                self.previous_symbol = (dot >> 25, cross >> 25)
            stored = (real, imag, block)
        self.previous_half = stored

    def end_event(self, settings):
        real, imag, shift = normalize(self.real, self.imag)
        decided = not self.first
        pulling = self.mode == PULL_IN
        previous_real, previous_imag = self.previous_symbol
        change = decided and not pulling and real * previous_real + imag * previous_imag < 0
        cancelled = shift + 2 <= self.previous_half[2]

        # second half and the pair within the window
        real_a, imag_a, half_real, half_imag, block = self.align(real, imag, shift)
        second_real, second_imag, second_shift = normalize(real_a - half_real, imag_a - half_imag)
        half_real >>= second_shift
        half_imag >>= second_shift
        dot, cross, power_sum, power_difference = pair_products(second_real, second_imag,
                                                                half_real, half_imag)
        error = frequency_error(dot, cross, power_sum)
        inner = imbalance(power_difference, power_sum)
        disagree = (pulling and decided
                    and (dot >> 25) * previous_real + (cross >> 25) * previous_imag < 0)

        moved_far = self.move == -HALF_TURN_MOVE
        self.previous_half = (second_real, second_imag, block + second_shift)
        self.previous_symbol = (real >> 8, imag >> 8)
        level = max(shift, block + second_shift - headroom(second_real, second_imag))

        # timing search and the corrections it leaves out
        move = 0
        skip = moved_far or inner >= SETTLED_LARGEST
        warm = self.updates >= WARM_UPDATES
        if self.coarse:
            if inner >= FINE_SMALLEST:
                move = COARSE_MOVE if power_difference < 0 else -COARSE_MOVE
                self.coarse = False
                skip = True
            elif cancelled and decided and warm:
                move = -HALF_TURN_MOVE
                self.coarse = False
                skip = True
            elif disagree or change:
                skip = True
                if warm:
                    self.coarse = False
                    if dot < 0:
                        move = -HALF_TURN_MOVE
            elif pulling and not decided:
                skip = True
        elif decided and not self.move:
            if self.amount >= FINE_SMALLEST:
                move = self.amount if self.direction else -self.amount
            elif change and self.mode == TRACK:
                move = 1 if self.direction else -1

        self.move = move
        self.correction = 0 if skip else error
        if not skip:
            self.updates = min(self.updates + 1, UPDATES_LARGEST)
        self.pending = True
        self.pending_pull_in = pulling
        self.first = False
        if not decided:
            return []

        records = []
        if self.mode == TRACK:
            self.bits.append(1 if change else 0)
            if len(self.bits) == 16:
                records.append(self.bits_record())

        self.symbols = min(self.symbols + 1, 0xFFFF)
        if self.mode == PULL_IN and self.symbols >= settings.pull_in:
            self.mode = SEARCH
        if self.mode == SEARCH and not self.coarse:
            self.mode = TRACK
        self.loss = min(self.loss + 1, 255) if level < settings.loss_floor else 0
        if settings.loss_count and self.loss == settings.loss_count:
            records += self.release(LOST)
        elif self.symbols == settings.max_symbols:
            records += self.release(LONGEST)
        return records
