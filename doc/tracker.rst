7.1 Tracker arithmetic
----------------------

A tracker mixes every sample with its NCO, sums the mixer outputs over two
half symbols of 256 samples, and hands each half sum to a symbol engine that
the eight trackers share. The engine normalizes the sums, makes the DBPSK
decision, measures the frequency error and the symbol timing, and writes the
results back, which the tracker applies to its NCO and window a fixed number
of samples later. Trackers ``2i`` and ``2i + 1`` share ``mult_iso`` instance
``i`` and the adder that accumulates its products. The engine issues its own
products on whichever multiplier has no mixer product due. The bit-exact
reference is ``model/tracker.py``. Every rule below is in that model, and the
RTL matches it record for record (section 7.1.11).

The frequency is held by a frequency-locked loop of second order in every
mode. It acquires at a high gain for ``TRACK_ACQUIRE`` symbols while the
symbol timing is searched at the same time, and then tracks at a lower gain
while the decisions are sent.

7.1.1 Registers
~~~~~~~~~~~~~~~

The four tracker registers of the interface specification (section 3) have
the fields below. Unlisted bits are reserved, written as 0 and ignored.

.. table:: Tracker register fields

   ================== ======= ================ ====== ========================================================
   Register           Bits    Field            Reset  Meaning
   ================== ======= ================ ====== ========================================================
   TRACK_GAIN         3:0     pull-in freq.    9      Pull-in frequency correction shift ``Ga``
   TRACK_GAIN         7:4     pull-in drift    5      Pull-in drift correction shift ``16 + Gb``
   TRACK_GAIN         11:8    track freq.      10     Tracking frequency correction shift ``Gt``
   TRACK_GAIN         15:12   track drift      5      Tracking drift correction shift ``16 + Gu``
   TRACK_ACQUIRE      7:0     symbols          10     Symbols decided in pull-in
   TRACK_LOSS         3:0     floor            3      Level below which a symbol counts as lost
   TRACK_LOSS         15:8    count            8      Consecutive lost symbols that release, 0 never
   TRACK_MAX_SYMBOLS  15:0    symbols          1024   Symbols decided that release, 0 never
   ================== ======= ================ ====== ========================================================

The reset values are therefore ``TRACK_GAIN = 0x5A59``,
``TRACK_ACQUIRE = 0x000A``, ``TRACK_LOSS = 0x0803`` and
``TRACK_MAX_SYMBOLS = 0x0400``. All four are read from the shadows, so a
write takes effect at the next search.

7.1.2 State and widths
~~~~~~~~~~~~~~~~~~~~~~

Each tracker holds the state listed below. All values are two's complement
unless marked unsigned.

.. table:: Tracker state

   ===================== ======== ============================================================
   State                 Bits     Content
   ===================== ======== ============================================================
   phase                 32       NCO phase, unsigned, 2^-32 cycles
   frequency             32       ``f``, 2^-32 cycles per sample
   drift                 16       ``delta``, frequency units per sample
   sum real, imag        26 each  Sum of the window so far
   hold real, imag       26 each  Sum at the last middle or end of a window
   position              10       Sample position in the window, 0 to 511, unsigned
   stored half           16 + 16  Previous half sum, mantissas, and a 4-bit exponent
   stored value          8 + 8    Previous symbol sum, or in pull-in the turn of the last pair
   correction            16       Frequency error awaiting its passes
   move                  2 + 8    Direction and size of the next timing move
   mode, coarse          2, 1     Mode (pull-in, search, track), coarse timing still open
   direction, amount     1, 7     Timing measured at the last middle event
   updates               3        Corrections counted, saturating, unsigned
   symbols               16       Symbols decided, saturating, unsigned
   loss                  8        Consecutive lost symbols, saturating, unsigned
   decisions             16 + 5   Decoded bits waiting for a record, and their count
   ===================== ======== ============================================================

7.1.3 NCO and mixer
~~~~~~~~~~~~~~~~~~~

The tracker starts with the first sample accepted after it is armed, with
phase 0, ``f`` and ``delta`` from the arming and an empty window. Sample
``n`` is mixed at phase ``phase(n)``, and then

- ``phase(n + 1) = phase(n) + f(n)``,
- ``f(n + 1) = f(n) + delta(n) + A_frequency``,
- ``delta(n + 1) = delta(n) + A_drift``,

the phase and ``f`` modulo 2^32 and ``delta`` modulo 2^16, where the
corrections ``A`` are zero except in the passes of section 7.1.6. The drift
is armed with the low 16 bits of the seed drift and is sign-extended where
it is added to ``f``. The largest drift of the search, 2,048 units, leaves
it a factor of 16 of headroom.

The sine table is generated by ``model/gen_sine_table.py``. It holds 32
words, and word ``w`` holds ``S(w) = round(32767 sin(2 pi (w + 1/2) / 256))``
and ``C(w) = round(32767 cos(2 pi (w + 1/2) / 256))``, so it covers a quarter
wave at half-step offsets and no entry is 0 or 1.0. The top eight phase bits
give the quadrant ``q = phase[31:30]`` and the offset ``o = phase[29:24]``.
The word is ``o`` for ``o < 32`` and ``63 - o`` otherwise. The magnitudes are
``|cos| = C`` and ``|sin| = S``, swapped when ``q[0] xor o[5]`` is 1. The
cosine is negative in quadrants 1 and 2 and the sine in quadrants 2 and 3.

The four products of a sample are ``I |cos|``, ``Q |cos|``, ``Q |sin|`` and
``I |sin|``, each rounded as ``R(p) = (p + 2^14) >> 15`` before its sign is
applied. The mixer outputs are

- ``y_re = sc R(I |cos|) + ss R(Q |sin|)``,
- ``y_im = sc R(Q |cos|) - ss R(I |sin|)``,

with ``sc`` and ``ss`` the signs of the cosine and sine, which is
``x e^(-j phase)``. A rounded product is at most 32,765 in magnitude, so a
sum of 512 samples fits 26 bits.

The present bin is ``f[31:22] + f[21]`` modulo 1,024, taken from the
seed at arming and after every NCO update.

7.1.4 Windows
~~~~~~~~~~~~~

A window is 512 positions. The sum is cleared before the first sample of a
window and every sample at a position is added to it. After the sample at
position 255 the sum is copied to the hold (middle event). After position
511 it is copied again (end event) and the next window starts at position 0,
so the hold then has the sum ``s`` of the whole window and ``h2 = s - h1``.

A timing move changes the positions of a window (section 7.1.7). It is made
after the sample at position 112. A move earlier by ``S`` samples (at most
128) sets the next position to ``113 + S``, so the window is ``S`` samples
shorter. A move later by ``S`` samples (at most 256) skips the next ``S``
samples: they advance the NCO but are not summed and do not advance the
window. No half therefore sums more than 256 samples.

7.1.5 Symbol engine
~~~~~~~~~~~~~~~~~~~

The engine works on events in tracker number order. ``norm(x, y)`` shifts
both parts right (floor) until both fit 16 bits and returns the mantissas
and the number of shifts ``k``. A stored half ``(br, bi, kb)`` stands for
``(br, bi) 2^kb``. ``align`` brings two such values to the larger exponent
``E`` by shifting the other right. The stored half keeps the exponent of its
pair, so a half that is small next to its neighbour stays small.

Three functions of a pair of halves, a later ``w`` after an earlier ``b``,
both 16-bit mantissas on one exponent, are used. With the products
``dot = wr br + wi bi``, ``cross = wi br - wr bi``,
``P = wr^2 + wi^2 + br^2 + bi^2`` and ``D = wr^2 + wi^2 - br^2 - bi^2``,
and ``quotient(n, d)`` equal to ``floor(n 2^15 / max(d, 1))``, or 32,767
when ``n >= max(d, 1)``:

- the turn error is ``quotient(|cross| >> 16, max(|dot|, P >> 2) >> 15)``
  with the sign of ``cross``. It is about ``2^14 tan`` of the turn from
  ``b`` to ``w``, limited to 32,767, and a pair with one weak half gives a
  small error at any angle;
- the imbalance is ``quotient(|D| >> 16, P >> 16) >> 8``, 0 to 127, which is
  128 times the power difference over the power sum;
- the turn is ``(dot >> 25, cross >> 25)``.

At a middle event, with ``w = norm(h1)``:

1. Unless this is the first window, align ``w`` with the stored half ``b``
   (the second half of the previous window), which gives the pair across
   the window start. Its power difference gives ``direction = (D > 0)``,
   and its imbalance gives the ``amount``, or 0 when this window was moved.
   In pull-in its turn becomes the stored value.
2. Store ``w`` as the new half, with the aligned mantissas and exponent
   ``E`` (with ``kw`` in the first window).

At an end event, with ``(sr, si, ks) = norm(s)``:

1. Unless this is the first window or the tracker is in pull-in, the
   decision is ``change = (sr pr + si pi < 0)`` with ``(pr, pi)`` the stored
   value.
2. ``cancelled = (ks + 2 <= kb)``, the window sum is far below its first half.
3. Align ``s`` with the stored half ``h1``. ``(dr, di, kd) = norm(s - h1)``
   in the aligned scale is the second half, and ``h1`` is shifted right by
   ``kd`` with it. This pair within the window gives the frequency error
   ``e`` (its turn error), the inner imbalance, and in pull-in after the
   first window ``disagree``, which is set when its turn and the stored
   turn have a negative dot product.
4. ``(dr, di)`` is stored as the new half with exponent ``E + kd``, and
   ``(sr >> 8, si >> 8)`` as the stored value.
5. The level is the larger of ``ks`` and ``E + kd - m``, where ``m`` is the
   number of left shifts for which both ``dr`` and ``di`` stay within 16 bits
   (at most 15).

Every product is a 16 by 16 product on a ``mult_iso``, summed in 34 bits.
Each quotient is formed by restoring division, one bit a cycle.

7.1.6 Loop corrections
~~~~~~~~~~~~~~~~~~~~~~

The result of an end event is applied by one or two NCO updates, called
passes, starting with the sample after position 112 of the next window.
The addend of a pass with shift ``G`` is ``A = (c << 16) >> G``
(arithmetic) on the 16-bit correction ``c``, sign-extended to 32 bits. The
correction is the frequency error ``e``, or 0 when the event leaves it out
(section 7.1.7). The passes follow the mode at the event.

.. table:: Correction passes

   =========================== ========= =========== ==========================
   Mode at the event           Pass      Register    Shift ``G``
   =========================== ========= =========== ==========================
   Pull-in                     first     frequency   ``Ga``, plus ``slow``
   Pull-in, ``updates >= 2``   second    drift       ``16 + Gb``, plus ``slow``
   Search and track            first     frequency   ``Gt``
   Search and track            second    drift       ``16 + Gu``
   =========================== ========= =========== ==========================

``updates`` counts the end events whose correction was not left out, in
every mode, and it is read when the passes start. Cases 2 and 3 of section
7.1.7 can therefore end the coarse search in search mode. ``slow`` is 1 once
it has reached 7, so the first counted correction moves the frequency alone
and from the seventh on both pull-in gains are halved.

The turn between two halves is ``pi / 2`` for each bin of frequency error,
so with ``Ga = 9`` a pull-in pass corrects about 0.79 of the measured error,
and at most one bin. With ``Gb = 5`` the drift correction of a pass is an
eighth of the frequency correction spread over the 512 samples of a symbol.
With the reset values the tracking frequency gain is half the pull-in one,
and the drift gains are equal.

The results of a window end are applied 113 samples after it. In the bank
test of section 7.1.11 an event took at most 94 engine cycles. With all
eight trackers armed together (``run_bank.py --aligned``), the longest wait
from an event to its results was 621 cycles, or 62 samples. Assertions in
``tracker`` check that the engine is never late.

7.1.7 Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tracker passes through three modes. The mode at the start of an end event
decides what the event does, and the symbol count is raised at every end
event after the first.

1. Pull-in. The frequency error of the pair within each window drives the
   loop at the pull-in gains. Such a pair straddles no phase change when
   the window starts within 128 samples of a symbol start, and the coarse
   timing search below puts it there. Pull-in ends at the end event that
   brings the symbols decided to ``TRACK_ACQUIRE`` or more, so 0 acts as 1.
   No decision is made in pull-in.
2. Search. The loop runs at the tracking gains, and the tracker waits for
   the coarse timing search to end.
3. Track. The loop runs at the tracking gains, and every end event sends its
   decision.

The timing search starts at arming and runs in every mode. While ``coarse``
is set, each end event is taken in this order of precedence:

1. An inner imbalance of 8 or more shows a phase change inside the window.
   The window moves by 128 samples, earlier when the second half is the
   weaker, later otherwise, and ``coarse`` clears.
2. ``cancelled``, after the first window and once ``updates`` is at least 2,
   shows a phase change at the middle of the window. The window moves 256
   samples later and ``coarse`` clears.
3. ``disagree`` or ``change`` shows a phase change at one of the two pair
   junctions. Once ``updates`` is at least 2, ``coarse`` clears, and the
   window moves 256 samples later when the pair within the window has a
   negative ``dot``, which places the phase change at its middle.
4. In the first window, with no pair across the window start yet, nothing
   is known.

The correction is left out in all four cases. Once ``coarse`` is clear, an
end event after the first moves the window by the ``amount`` of its middle
event when that is 8 or more, earlier when ``direction`` is 1 and later
otherwise, unless the window was already moved. In track a ``change`` with a
smaller amount moves the window by one sample in the same way. The
correction is also left out at the end event of a window that was moved by
256 samples and when the inner imbalance is 64 or more.

Decision ``k`` is 1 when symbol ``k`` differs in phase from symbol ``k - 1``,
that is when ``change`` is set. The decisions of search are not sent. With
the reset values the first decision is sent at the eleventh end event after
the first, and the first record of 16 decoded bits leaves about 27 symbols
after the arming (section 7.1.11).

7.1.8 Records and release
~~~~~~~~~~~~~~~~~~~~~~~~~

Decisions collect in a 16-bit buffer. When it is full, a decoded-bits record
with count 16 is sent, the first decision in bit 0. While any tracker's
buffer is full and its record waits, ``tracker_sample_ready`` is low, so no
window can end and no decision is lost.

The symbols decided count every end event after the first, in every mode,
so the count includes the symbols of pull-in and search, and it is never
below the number of decisions sent. This count, saturating at 65,535, is
the ``symbols`` field of the end-of-burst record and the count compared with
``TRACK_ACQUIRE`` and ``TRACK_MAX_SYMBOLS``.

After an end event other than the first, a symbol is lost when its level is
below the ``TRACK_LOSS`` floor. The tracker releases, in this order of
precedence, when

1. the ``TRACK_LOSS`` count is not 0 and the lost count reaches it
   (reason 0),
2. the symbols decided reach ``TRACK_MAX_SYMBOLS`` (reason 1),
3. ``release_all`` arrives (reason 2).

On release it stops processing samples, sends the decisions still in its
buffer as a decoded-bits record with count 1 to 15, if there are any, and
then the end-of-burst record. It stays busy until the end-of-burst record is
accepted. A window end that the engine has not finished when ``release_all``
arrives gives no decision.

7.1.9 Sample slot
~~~~~~~~~~~~~~~~~

A sample is taken into the bank in the cycle after its acceptance, counted
below as cycle ``r = 0``. Each tracker has its table lookup cycle ``L``,
which is ``i`` for tracker ``2i`` and ``i + 4`` for tracker ``2i + 1``. The
table serves one lookup a cycle, in cycles 0 to 7.

.. table:: Slot schedule of one tracker

   ==================== =======================================================
   Cycle                Operation
   ==================== =======================================================
   ``L``                Table lookup at the NCO phase of this sample
   ``L + 1 .. L + 4``   Products ``I|cos|``, ``Q|cos|``, ``Q|sin|``, ``I|sin|``
   ``L + 3 .. L + 6``   Products added to the sum by the pair adder
   ``L + 1 .. L + 8``   NCO update, four bits of each register a cycle
   ``L + 9``            Window position, events, hold, present bin
   ==================== =======================================================

``tracker_sample_ready`` is low in cycles 0 to 8, so the next sample may be
accepted ten cycles after the previous one. The last operation of a sample is
at cycle 16. A product issued at cycle 10 or 11, by pairs 2 and 3, uses a
second sample register when the next sample has already arrived.

7.1.10 Limits
~~~~~~~~~~~~~

The loop reads the frequency error from the turn between two halves, which
is unambiguous to two bins (100 Hz). A tracker whose seed is further off, or
whose seed drift is so far off that the carrier passes two bins before the
loop has caught it, does not acquire. In the burst matrix of section 7.1.11,
21 of 432 bursts fail. Twenty of them have a seed drift 1,024 or 2,048 units
from the carrier's and a seed frequency error on the side to which the
carrier runs, and 19 of those decode with bit errors. The other two decode
without error but late: their first records leave 29.0 and 30.5 symbols
after the arming.

A run of DBPSK ones is a pair of tones one bin either side of the carrier,
and with the window starting at the middle of a symbol it cannot be told
from a carrier two bins away. The timing search waits for a phase change
that it can place, so a burst that starts with a long run of ones is
acquired late. A burst must be longer than its acquisition.

7.1.11 Verification
~~~~~~~~~~~~~~~~~~~

``tests/unit/tracker/test_model_bursts.py`` decodes 432 bursts of 48
symbols with the model: 100 bps DBPSK with random data, amplitude 2,000 per
component, with and without complex noise of 1,000 per component, true
drift +2,048 and -2,048 units, seed drift 0, 1,024 and 2,048 units off
towards the other end of the range, seed frequency 0.5 and 1.25 bins above
and below, and first symbols 0, 64, 128, 192, 255, 256, 320, 384 and 448
samples after the arming. A burst passes when at least 16 bits are decoded
with no bit error and the first record leaves within 28 symbols of the
arming. 411 of the 432 pass (section 7.1.10 describes the others). 429
bursts start sending decisions after 10 symbols decided, one after 12, one
after 13 and one after 19, and the latest first record of a passing burst
leaves 27.5 symbols after the arming.

``tests/unit/tracker/run_bank.py`` drives ``tracker_bank`` in Verilator with
one stream that carries nine bursts on eight trackers, two pairs of trackers
armed between the same two samples, a re-armed tracker, 40,000 cycles of
output backpressure and ``release_all``. Every record of every tracker
matches the model, and releases of all three reasons occur. The same holds
for stimulus seeds 3 and 7 and for the ``--aligned`` run, in which all eight
trackers are armed between the same two samples.
