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
HALF_TURN_MOVE = 256
QUARTER_TURN_MOVE = 128
LEAN_LEAST = 128
RESTART_SHIFT = 3
SETTLED_LARGEST = 64
VOTE_IMBALANCE_LARGEST = 96
COARSE_WINDOWS = 8
EARLY_WINDOWS = 3
TURN_BITS = 10
FINE_COUNT_LARGEST = 8
HALF_TURN_VOTES = 2
HALF_TURN_VOTES_TRACK = 4
MOVE_LARGEST = 128

# Pull-in gain schedule, in counted corrections
UPDATES_LARGEST = 7
FIRST_DRIFT_UPDATE = 1
SLOW_LARGEST = 2

# Pull-in boost on a run of like-signed large errors
RUN_LEAST = 4
RUN_LARGEST = 7
RUN_ERROR_LEAST = 12288
BOOST_FREQUENCY = 2
BOOST_DRIFT = 4

# Drift from the turn between windows of the coarse search
DRIFT_PRODUCT_SHIFT = 8
DRIFT_SHIFTS = (19, 21)
DRIFT_LAG_SHIFT_EARLY = 9
DRIFT_LAG_SHIFT = 8
DRIFT_LEAN_LARGEST = 63
DRIFT_PRODUCTS_LARGEST = 15
DRIFT_LEAST = 4096

# Drift learned during the coarse search
DRIFT_BAND_PRODUCTS = 4

# Drift from the turns between like halves of the coarse search
CHAIN_AGREEING = 4
CHAIN_COUNT_LARGEST = 7
CHAIN_PRODUCT_BITS = 8
CHAIN_STEPS = (0, 6518, 13573)
CHAIN_LAST = 8
PROMISING_LAST = 4
RUN_UP_SHIFTS_BY_WINDOW = {3: (8, 10, 12), 4: (8, 9, 11, 13), 5: (7,), 6: (7, 10, 12),
                           7: (7, 9, 11, 13), 8: (7, 8)}

# Drift evident from the products alone
EVIDENT_PRODUCTS_LEAST = 5
EVIDENT_SHIFT = 3

# First correction past a quarter turn, unwrapped by evident drift
UNWRAP_SHIFT = 2
UNWRAP_HALF_TURN = 16384

# Decision-directed correction in track
DECIDED_SHIFT = 2
DECIDED_LARGEST = QUOTIENT_LARGEST >> DECIDED_SHIFT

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
GAIN_RESET = 0x5A79
ACQUIRE_RESET = 0x0018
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


def unit_turn(dot, cross, power_sum):
    """Turn of a pair scaled by the leading one of its power sum, within 10 bits."""
    shift = max(power_sum.bit_length() - TURN_BITS, 0)
    return dot >> shift, cross >> shift


def decided_quotient(real, imag, previous_real, previous_imag):
    """About 2^14 tan of the turn from the previous symbol to this one, data removed: (size, negative)."""
    dot = real * previous_real + imag * previous_imag
    cross = imag * previous_real - real * previous_imag
    return quotient(abs(cross) >> 8, abs(dot) >> 7), (cross < 0) != (dot < 0)


def turn_product(turn, previous):
    """Turn of the frequency error over one window, unfolded.

    Three products instead of four, as ac - bd = c(a + b) - b(c + d) and
    ad + bc = c(a + b) + a(d - c), here with the previous turn conjugated.
    """
    real, imag = previous[0], -previous[1]
    common = real * (turn[0] + turn[1])
    return ((common - turn[1] * (real + imag)) >> DRIFT_PRODUCT_SHIFT,
            (common + turn[0] * (imag - real)) >> DRIFT_PRODUCT_SHIFT)


def complex_product(first, second):
    """Product of two complex values in three multiplications."""
    common = second[0] * (first[0] + first[1])
    return (common - first[1] * (second[0] + second[1]),
            common + first[0] * (second[1] - second[0]))


def shrink(value, bits):
    """Both parts shifted right together until they fit `bits` bits."""
    real, imag = value
    limit = 1 << (bits - 1)
    while not (-limit <= real < limit and -limit <= imag < limit):
        real >>= 1
        imag >>= 1
    return real, imag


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
        self.gathered = 0
        self.gathered_all = False
        self.lean = 0
        self.leaned = False
        self.sum_inner = (0, 0)
        self.sum_edge = (0, 0)
        self.edge_flip = False
        self.turn_inner = (0, 0)
        self.turn_edge = (0, 0)
        self.chain_run = {True: (0, False, 0), False: (0, False, 0)}
        self.chain_missed = {True: False, False: False}
        self.sum_drift = (0, 0)
        self.drift_products = 0
        self.drift_rising = 0
        self.drift_step = 0
        self.drift_band = 0
        self.drift_learned = False
        self.run_up = False
        self.drift_weak = False
        self.unwrapped = False
        self.halfway = 0
        self.count = 0
        self.lag = 0
        self.direction = False
        self.amount = 0
        self.updates = 0
        self.run = 0
        self.run_negative = False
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

        target, shift, value = self.passes.pop(0) if self.passes else (None, 0, 0)
        correction = addend(value, shift) if target is not None else 0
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
        if self.drift_step and self.gathered < COARSE_WINDOWS:
            # The mid-search step also returns the frequency that the drift
            # error ran up since arming, so the restarted search sees only
            # the seed frequency error. The run-up is about 81.5 (n + 1) times
            # the step for a step learned at the end of window n, which is
            # also the symbol count then, because no search restarted before.
            self.passes = [(DRIFT, shift, self.drift_step) for shift in DRIFT_SHIFTS]
            if self.run_up:
                run_up = RUN_UP_SHIFTS_BY_WINDOW[self.symbols]
                self.passes += [(FREQUENCY, shift, self.drift_step) for shift in run_up]
            self.drift_step = 0
        elif self.pending_pull_in:
            index = max(self.updates - 1, 0)
            slow = min(index.bit_length(), SLOW_LARGEST)
            running = self.run >= RUN_LEAST
            frequency_slow = max(slow - BOOST_FREQUENCY, 0) if running else slow
            drift_shift = settings.pull_drift_shift + slow - (BOOST_DRIFT if running else 0)
            frequency_shift = settings.pull_frequency_shift + frequency_slow
            if self.unwrapped:
                frequency_shift = max(frequency_shift - UNWRAP_SHIFT, 0)
                self.unwrapped = False
            self.passes = [(FREQUENCY, frequency_shift, self.correction)]
            if index >= FIRST_DRIFT_UPDATE or running:
                self.passes.append((DRIFT, drift_shift, self.correction))
            # drift estimate and the frequency it ran up since mid-search
            if self.drift_step:
                lag = DRIFT_LAG_SHIFT if self.gathered_all else DRIFT_LAG_SHIFT_EARLY
                self.passes += [(DRIFT, shift, self.drift_step) for shift in DRIFT_SHIFTS]
                self.passes.append((FREQUENCY, lag, self.drift_step))
                self.drift_step = 0
        else:
            self.passes = [(FREQUENCY, settings.track_frequency_shift, self.correction),
                           (DRIFT, settings.track_drift_shift, self.correction)]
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
            self.edge_flip = dot < 0
            if self.gathered < COARSE_WINDOWS:
                turn = unit_turn(dot, cross, power_sum)
                self.sum_edge = (self.sum_edge[0] + turn[0], self.sum_edge[1] + turn[1])
                if self.gathered:
                    product = turn_product(turn, self.turn_edge)
                    self.add_drift(product)
                    self.chain(False, product)
                self.turn_edge = turn
            stored = (real, imag, block)
        self.previous_half = stored

    # |re| + |im| of the inner and edge sums
    def sum_sizes(self):
        return (abs(self.sum_inner[0]) + abs(self.sum_inner[1]),
                abs(self.sum_edge[0]) + abs(self.sum_edge[1]))

    def coarse_result(self):
        """Half-turn choice and first correction after the coarse windows, or None."""
        inner_size, edge_size = self.sum_sizes()
        total_size = (abs(self.sum_inner[0] + self.sum_edge[0])
                      + abs(self.sum_inner[1] + self.sum_edge[1]))

        # Sums that cancel come from a run of ones, which cannot be told from
        # a carrier two bins away: gather again. Sums that only partly oppose
        # still point the way, as a window without a change adds to both.
        if total_size < (inner_size + edge_size) >> RESTART_SHIFT:
            return None
        move = 0
        chosen = self.sum_inner
        if edge_size > inner_size + (inner_size >> 2):
            move = -HALF_TURN_MOVE
            chosen = self.sum_edge
        # quarter-offset window
        self.leaned = abs(self.lean) >= LEAN_LEAST
        if self.leaned:
            move = -QUARTER_TURN_MOVE if self.lean > 0 else QUARTER_TURN_MOVE
            if not self.decisive():
                chosen = (self.sum_inner[0] + self.sum_edge[0], self.sum_inner[1] + self.sum_edge[1])
        dot, cross = chosen
        size = quotient(abs(cross) >> 1, abs(dot))
        error = -size if cross < 0 else size

        # A mean turn past a quarter is an error past one bin, which a clean
        # carrier reaches only on a drift far off. With evident drift its sign
        # gives the side, and the error is taken from two bins on that side at
        # four times the gain. Sums of like size on either side of a quarter
        # turn come from a half offset, not from the drift, and are left alone.
        both_past = self.sum_inner[0] < 0 and self.sum_edge[0] < 0
        smaller = min(inner_size, edge_size)
        clear = max(inner_size, edge_size) > smaller + (smaller >> 2)
        self.unwrapped = self.mode == PULL_IN and dot < 0 and (both_past or clear) and self.evident()
        if self.unwrapped:
            half_turn = UNWRAP_HALF_TURN if self.sum_drift[1] > 0 else -UNWRAP_HALF_TURN
            error = half_turn - (error >> UNWRAP_SHIFT)
        return move, error

    # Data turns a product by a half turn, and a change inside a half by
    # about a quarter, so each product is folded to within an eighth of the
    # positive axis; the drift of the range turns it by less. The sums keep
    # their first 15 products, across restarts of the search.
    def add_drift(self, product):
        if self.drift_products == DRIFT_PRODUCTS_LARGEST:
            return
        dot, cross = product
        if dot < 0:
            dot, cross = -dot, -cross
        if cross > dot:
            dot, cross = cross, -dot
        elif -cross > dot:
            dot, cross = -cross, dot
        self.sum_drift = (self.sum_drift[0] + dot, self.sum_drift[1] + cross)
        self.drift_products += 1
        self.drift_rising += cross > 0
        self.drift_weak |= not dot >> EVIDENT_SHIFT < abs(cross) < (dot >> 1) + (dot >> 2)
        self.count_drift_band(dot, cross)

    # A half that holds a symbol edge is turned by an offset that grows with
    # the carrier offset, about 45 degrees a bin, and the two half turns
    # that share that half take it with opposite signs. The two turn
    # products that share it, one of each set, multiply to the product of
    # the full turns around that half a window apart, which is free of the
    # offset and reads twice the drift turn, turned only by data. The end
    # chain takes the products around a first half and the middle chain
    # those around a second half. Only the chain around the half that holds
    # the edge keeps its products in one band on one side. The last turn
    # product is kept in the stored value, which no decision reads before
    # the search ends.
    def chain(self, end, product):
        last = self.previous_symbol
        self.previous_symbol = shrink(product, CHAIN_PRODUCT_BITS)
        if not self.gathered:
            self.chain_run[end] = (0, False, 0)
            self.chain_missed[end] = False
            return
        dot, cross = complex_product(product, last)
        if dot < 0:
            dot, cross = -dot, -cross

        # about 11 to 32 or 32 to 58 degrees, drift errors near 1,024 and 2,048;
        # up to 68 degrees, 3,000 units, once the carrier has run off and
        # when the half turns' drift sum turns the same way
        size = abs(cross)
        wide = self.run_off() and (self.sum_drift[1] > 0) == (cross > 0)
        upper = (dot << 1) + (dot >> 1) if wide else dot + (dot >> 1) + (dot >> 4)
        if (dot >> 1) + (dot >> 3) <= size < upper:
            band = 2
        elif (dot >> 3) + (dot >> 4) <= size < (dot >> 1) + (dot >> 3):
            band = 1
        else:
            band = 0
        rising = cross > 0
        count, run_rising, run_band = self.chain_run[end]
        if band and count and rising == run_rising and band == run_band:
            self.chain_run[end] = (min(count + 1, CHAIN_COUNT_LARGEST), rising, band)
        # At 20 dB a 2,500-unit error now and then throws one product out of
        # the band; a band-2 run past two passes over one such product once
        # the carrier has run off.
        elif count >= 2 and run_band == 2 and not self.chain_missed[end] and self.run_off():
            self.chain_missed[end] = True
        else:
            self.chain_run[end] = (1 if band else 0, rising, band)
            self.chain_missed[end] = False

    # tan of half the band's mid turn
    def chain_step(self, end):
        count, rising, band = self.chain_run[end]
        return CHAIN_STEPS[band] if rising else -CHAIN_STEPS[band]

    # A chain is not taken against a lean past a quarter move. The leader
    # has the longer run of two or more.
    def chain_leader(self):
        runs = []
        for end in (True, False):
            count = self.chain_run[end][0]
            against = -self.lean if end else self.lean
            if count >= 2 and against < LEAN_LEAST:
                runs.append((count, end))
        return max(runs)[1] if runs else None

    # None when no chain has a run of two, 0 when both have runs of one
    # length and opposite signs.
    def chain_found(self):
        leader = self.chain_leader()
        if leader is None:
            return None
        if self.chain_run[True][0] == self.chain_run[False][0] \
                and self.chain_run[True][1] != self.chain_run[False][1] \
                and max(self.lean, -self.lean) < LEAN_LEAST:
            return 0
        return self.chain_step(leader)

    # While the carrier is within two bins the lean tells which half holds
    # the edge, so it settles opposed runs of one length. Past two bins it
    # turns over, so it is asked only at the fourth product.
    def chain_by_lean(self):
        if not self.lean:
            return 0
        return self.chain_step(self.lean > 0)

    # Noise at 10.7 dB now and then keeps two products in the band of a
    # 1,024-unit drift error. Such a run holds the search only when the
    # carrier has already run past half a bin. A run that passed a product
    # over does not hold it.
    def chain_promising(self):
        for end in (True, False):
            count, rising, band = self.chain_run[end]
            against = -self.lean if end else self.lean
            if self.chain_missed[end]:
                continue
            if against < LEAN_LEAST and (count >= 3 or count >= 2 and (band == 2 or self.wide_turn())):
                return True
        return False

    # Noise at 12 dB keeps four products in the wider 1,024-unit band now
    # and then, so that band takes one more. A band-2 run from noise often
    # starts late in the search, while a drift error far off starts its run
    # within the first two products. A run that passed a product over must
    # turn the way the half turns' drift sum does.
    def chain_ready(self):
        leader = self.chain_leader()
        count, rising, band = self.chain_run[leader]
        sided = not self.chain_missed[leader] or (self.sum_drift[1] > 0) == rising
        return count >= CHAIN_AGREEING + (band == 1) and (band == 1 or count >= self.gathered - 2) and sided

    def chain_count(self):
        return max(self.chain_run[end][0] for end in (True, False)
                   if (-self.lean if end else self.lean) < LEAN_LEAST)

    # A drift error of 1,024 or 2,048 units turns every clean product by 11
    # or 22 degrees. Noise at 12 dB Es/N0 spreads a product by about 30
    # degrees rms, so it seldom keeps five or more products on one side and
    # between 7 and 37 degrees. After a mid-search step the rules are off.
    def evident(self):
        return (not self.drift_learned and self.agreed() and not self.drift_weak
                and self.drift_products >= EVIDENT_PRODUCTS_LEAST)

    # A drift error of 2,048 units turns every clean product by about 22.5
    # degrees and one of 1,024 by about 11, while at 12 dB the folded
    # products spread over the whole eighth turn. The band of the first
    # product is kept and cleared when a later one leaves it. The sign is
    # checked separately through drift_rising.
    def count_drift_band(self, dot, cross):
        size = abs(cross)
        if (dot >> 2) + (dot >> 5) <= size < (dot >> 1) + (dot >> 4):
            band = 2
        elif (dot >> 3) + (dot >> 5) <= size < dot >> 2:
            band = 1
        else:
            band = 0
        if self.drift_products == 1:
            self.drift_band = band
        elif band != self.drift_band:
            self.drift_band = 0

    # Only the first four products are tested.
    def drift_band_found(self):
        first = self.drift_products == DRIFT_BAND_PRODUCTS
        return not self.drift_learned and self.agreed() and first and self.drift_band != 0

    # The search restarts with the drift step pending and the drift sums
    # cleared, so the end-of-search choice sees only the error left over.
    def learn_drift(self, step):
        self.drift_step = step
        self.run_up = not self.run_past(step)
        self.drift_learned = True
        self.drift_band = 0
        self.sum_drift = (0, 0)
        self.drift_products = 0
        self.drift_rising = 0
        self.restart_search()
        self.gathered_all = False

    # products on one side only
    def agreed(self):
        return self.drift_rising in (0, self.drift_products)

    def restart_search(self):
        self.lean = 0
        self.gathered = 0
        self.sum_inner = (0, 0)
        self.sum_edge = (0, 0)

    def drift_result(self):
        dot, cross = self.sum_drift
        size = quotient(abs(cross), dot)
        return -size if cross < 0 else size

    # A quarter-offset window mixes data into the products, and a few
    # products in noise point anywhere, so the estimate is taken whole only
    # when clean and agreed or evident, and by half after a full search that
    # ended on a frequency error past the quotient limit. A drift error runs
    # the carrier off to its own side, so the halved estimate is taken only
    # when it has the sign of that error; a noisy sum gives either sign.
    def drift_choice(self, error):
        estimate = self.drift_result()
        unanimous = self.agreed()
        if unanimous and self.decisive() and abs(error) == QUOTIENT_LARGEST \
                and abs(self.lean) <= DRIFT_LEAN_LARGEST:
            return estimate
        if unanimous and self.gathered_all:
            return estimate
        if self.evident():
            return estimate
        if self.gathered_all and abs(estimate) >= DRIFT_LEAST and abs(error) == QUOTIENT_LARGEST \
                and (estimate < 0) == (error < 0) and abs(self.lean) < LEAN_LEAST:
            return estimate >> 1
        return 0

    # Sums that already differ by a factor of two end the search early, which
    # leaves a strong carrier less time to run away on a seed drift far off.
    # Opposed sums wait for the full search and its restart test.
    def decisive(self):
        inner_size, edge_size = self.sum_sizes()
        total_size = (abs(self.sum_inner[0] + self.sum_edge[0])
                      + abs(self.sum_inner[1] + self.sum_edge[1]))
        if total_size < (inner_size + edge_size) >> 1:
            return False
        return max(inner_size, edge_size) > min(inner_size, edge_size) << 1

    # A carrier that the drift error has run toward and past the NCO lies
    # nearer now than at arming, so the run-up is left out when the mean
    # turn lies more than about 27 degrees on the other side than the step
    # turns to. Sums of like size on both sides come from a window near a
    # quarter offset, and a mean turn past 117 degrees, beyond what a seed
    # within 1.25 bins reaches on that side, may have folded from past two
    # bins; neither is read.
    def run_past(self, step):
        dot, cross = self.leading_sum()
        inner_size, edge_size = self.sum_sizes()
        agree = (self.sum_inner[1] > 0) == (self.sum_edge[1] > 0)
        clear = edge_size > inner_size + (inner_size >> 2) or inner_size > edge_size + (edge_size >> 2)
        wide = abs(cross) >= abs(dot) >> 1
        return (cross > 0) != (step > 0) and wide and dot > -(abs(cross) >> 1) and (agree or clear)

    # mean turn of 63 to 135 degrees
    def run_off(self):
        dot, cross = self.leading_sum()
        return abs(cross) >> 1 >= dot if dot >= 0 else abs(cross) >= -dot

    def leading_sum(self):
        inner_size, edge_size = self.sum_sizes()
        return self.sum_edge if edge_size > inner_size + (inner_size >> 2) else self.sum_inner

    # A window a quarter symbol off holds a phase change in both sets, and a
    # run of changes then reads as a carrier past a bin. An early end that
    # would take a saturated first correction on such a window gathers on.
    def saturated_lean(self):
        dot, cross = self.leading_sum()
        return abs(self.lean) >= LEAN_LEAST and abs(cross) >> 1 >= max(abs(dot), 1)

    # A drift error far off has turned the mean pair past 45 degrees, half
    # a bin, by the third window. Noise near the carrier seldom does.
    def wide_turn(self):
        dot, cross = self.leading_sum()
        return abs(cross) >= dot

    def half_turn(self, inner_flip, edge_flip):
        """Votes for a phase change inside the window rather than at its start."""
        votes = HALF_TURN_VOTES_TRACK if self.mode == TRACK else HALF_TURN_VOTES
        if inner_flip and not edge_flip:
            self.halfway += 1
        elif edge_flip and not inner_flip:
            self.halfway = max(self.halfway - 1, 0)
        if self.halfway < votes:
            return False
        self.halfway = 0
        self.count = 0
        self.lag = 0
        return True

    def fine_move(self, measured):
        """Timing step from the junction imbalance at a phase change, gain 1/count."""
        self.count = min(self.count + 1, FINE_COUNT_LARGEST)
        shift = self.count.bit_length() - 1
        self.lag += measured
        move = (self.lag + ((1 << shift) >> 1)) >> shift
        move = max(-MOVE_LARGEST, min(MOVE_LARGEST, move))
        self.lag -= move << shift
        return move

    # A carrier that the pull-in lags, as after a seed drift far off, gives
    # errors of one sign, where noise seldom gives four large ones in a row.
    # The run raises the pull-in gains until the error turns or shrinks.
    def count_run(self, error):
        negative = error < 0
        if abs(error) < RUN_ERROR_LEAST:
            self.run = 0
        elif negative == self.run_negative:
            self.run = min(self.run + 1, RUN_LARGEST)
        else:
            self.run = 1
        self.run_negative = negative

    def end_event(self, settings):
        real, imag, shift = normalize(self.real, self.imag)
        decided = not self.first
        searched = self.gathered == COARSE_WINDOWS
        pulling = self.mode == PULL_IN
        tracking = self.mode == TRACK
        previous_real, previous_imag = self.previous_symbol
        change = decided and not pulling and real * previous_real + imag * previous_imag < 0

        # second half and the pair within the window
        real_a, imag_a, half_real, half_imag, block = self.align(real, imag, shift)
        second_real, second_imag, second_shift = normalize(real_a - half_real, imag_a - half_imag)
        half_real >>= second_shift
        half_imag >>= second_shift
        dot, cross, power_sum, power_difference = pair_products(second_real, second_imag,
                                                                half_real, half_imag)
        error = frequency_error(dot, cross, power_sum)
        inner = imbalance(power_difference, power_sum)

        self.previous_half = (second_real, second_imag, block + second_shift)
        symbol = (real >> 8, imag >> 8)
        level = max(shift, block + second_shift - headroom(second_real, second_imag))

        # timing search and the corrections it leaves out
        moved = self.move != 0
        move = 0
        skip = not decided or moved or inner >= SETTLED_LARGEST
        if self.gathered < COARSE_WINDOWS:
            skip = True
            # The first pair seeds the middle chain.
            if not decided:
                self.turn_inner = unit_turn(dot, cross, power_sum)
            if decided:
                turn = unit_turn(dot, cross, power_sum)
                self.sum_inner = (self.sum_inner[0] + turn[0], self.sum_inner[1] + turn[1])
                product = turn_product(turn, self.turn_inner)
                if self.gathered:
                    self.add_drift(product)
                self.chain(True, product)
                self.turn_inner = turn
                # A half that holds a phase change loses power, so the
                # signed imbalance tells which half the symbol edge is in.
                self.lean += inner if power_difference > 0 else -inner
                self.gathered += 1
                self.gathered_all = self.gathered == COARSE_WINDOWS

                # drift learned from the half turns or from a chain
                chained = self.chain_found()
                sided = self.chain_by_lean() if chained == 0 else chained
                if self.drift_band_found() \
                        and (chained is None or sided and (sided < 0) == (self.sum_drift[1] < 0)):
                    self.learn_drift(self.drift_result())
                elif self.gathered <= CHAIN_LAST and self.symbols == self.gathered - 1 and chained \
                        and self.chain_ready() and not self.drift_learned:
                    self.learn_drift(chained)

                # early end, unless a chain run may still teach the drift
                promising = self.chain_promising() and not self.drift_learned \
                    and self.gathered < CHAIN_LAST \
                    and (self.gathered <= PROMISING_LAST or self.chain_count() >= CHAIN_AGREEING - 1)
                if EARLY_WINDOWS <= self.gathered < COARSE_WINDOWS and self.decisive() and not promising \
                        and not self.saturated_lean():
                    self.gathered = COARSE_WINDOWS
                if self.gathered == COARSE_WINDOWS:
                    result = self.coarse_result()
                    if result is None:
                        self.restart_search()
                    else:
                        move, error = result
                        skip = False
                        self.drift_step = self.drift_choice(error)
        elif decided and not moved:
            edge_flip = self.edge_flip if pulling else change
            balanced = inner < VOTE_IMBALANCE_LARGEST and self.amount < VOTE_IMBALANCE_LARGEST
            # Past a bin the inner pair flips on every symbol, as a half
            # offset would; after a quarter move the timing is trusted.
            if pulling and self.run and self.leaned:
                balanced = False
            if balanced and self.half_turn(dot < 0, edge_flip):
                move = -HALF_TURN_MOVE
                skip = True
            elif edge_flip:
                move = self.fine_move(self.amount if self.direction else -self.amount)
        # Past a quarter turn the turn error falls again. Within a run the
        # pull-in takes the largest error of the run's sign instead.
        if pulling and not skip and self.run and dot < 0 and (cross < 0) == self.run_negative:
            error = -QUOTIENT_LARGEST if cross < 0 else QUOTIENT_LARGEST
        # A decided turn past about 63 degrees may have folded past half a
        # bin. When the pair within the window turns the other way, its error,
        # unambiguous to two bins, is taken at the decided error's scale.
        if tracking and decided:
            size, negative = decided_quotient(real, imag, previous_real, previous_imag)
            if size == QUOTIENT_LARGEST and (cross < 0) != negative:
                error = max(-DECIDED_LARGEST, min(DECIDED_LARGEST, error >> 1))
            else:
                error = (-size if negative else size) >> DECIDED_SHIFT
            skip = False

        # stored value, unless the search holds its turn product there
        if self.gathered == COARSE_WINDOWS:
            self.previous_symbol = symbol

        self.move = move
        self.correction = 0 if skip else error
        if not skip:
            self.updates = min(self.updates + 1, UPDATES_LARGEST)
            if pulling:
                self.count_run(error)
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
        # Track starts one event after the search ends, once the first
        # correction of the coarse result has been applied.
        if self.mode == SEARCH and searched:
            self.mode = TRACK
        self.loss = min(self.loss + 1, 255) if level < settings.loss_floor else 0
        # at or above a count other than 0, which a write may lower below a
        # running count
        if settings.loss_count and self.loss >= settings.loss_count:
            records += self.release(LOST)
        elif settings.max_symbols and self.symbols >= settings.max_symbols:
            records += self.release(LONGEST)
        return records
