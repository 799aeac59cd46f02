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

The frequency is held by a loop of second order in every mode. For its first
three to eight windows, or more when the search starts again, a tracker only
gathers the turns between its halves, which place the symbol boundaries and
give first estimates of the frequency and the drift. It then pulls in at falling gains until ``TRACK_ACQUIRE``
symbols are decided, and tracks on the turn between decided symbols while
the decisions are sent. The symbol timing follows the power imbalance of
the halves at each phase change.

7.1.1 Registers
~~~~~~~~~~~~~~~

The four tracker registers of the interface specification (section 3) have
the fields below. Unlisted bits are reserved, written as 0 and ignored.

.. table:: Tracker register fields

   ================== ======= ================ ====== ========================================================
   Register           Bits    Field            Reset  Meaning
   ================== ======= ================ ====== ========================================================
   TRACK_GAIN         3:0     pull-in freq.    9      Pull-in frequency correction shift ``Ga``
   TRACK_GAIN         7:4     pull-in drift    7      Pull-in drift correction shift ``16 + Gb``
   TRACK_GAIN         11:8    track freq.      10     Tracking frequency correction shift ``Gt``
   TRACK_GAIN         15:12   track drift      5      Tracking drift correction shift ``16 + Gu``
   TRACK_ACQUIRE      7:0     symbols          24     Symbols decided in pull-in
   TRACK_LOSS         3:0     floor            3      Level below which a symbol counts as lost
   TRACK_LOSS         15:8    count            8      Consecutive lost symbols that release, 0 never
   TRACK_MAX_SYMBOLS  15:0    symbols          1024   Symbols decided that release, 0 never
   ================== ======= ================ ====== ========================================================

The reset values are therefore ``TRACK_GAIN = 0x5A79``,
``TRACK_ACQUIRE = 0x0018``, ``TRACK_LOSS = 0x0803`` and
``TRACK_MAX_SYMBOLS = 0x0400``. All four are read from the shadows, so a
write takes effect at the next search.

7.1.2 State and widths
~~~~~~~~~~~~~~~~~~~~~~

Each tracker holds the state listed below. All values are two's complement
unless marked unsigned. Arming loads the frequency and the drift from the
seed (section 7.1.3), sets the mode to pull-in and clears all other state.

.. table:: Tracker state

   ===================== ======== ============================================================
   State                 Bits     Content
   ===================== ======== ============================================================
   phase                 32       NCO phase, unsigned, 2^-32 cycles
   frequency             32       ``f``, 2^-32 cycles per sample
   drift                 16       ``delta``, frequency units per sample
   sum real, imag        26 each  Sum of the window so far
   hold real, imag       16 + 16  Sum at the last middle or end, normalized, 4-bit exponent
   position              10       Sample position in the window, 0 to 511, unsigned
   stored half           16 + 16  Previous half sum, mantissas, and a 4-bit exponent
   stored value          8 + 8    Previous symbol sum, during the coarse search the last turn product
   correction            16       Frequency error awaiting its passes
   drift step            16       Drift estimate awaiting its passes
   move                  2 + 8    Direction and size of the next timing move
   mode                  2        Pull-in, search or track
   direction, amount     1, 7     Timing measured at the last middle event
   edge flip             1        Phase change across the window start at the last middle event
   gathered              4        Windows gathered by the coarse search, 0 to 8, unsigned
   gathered all          1        The coarse search gathered all eight windows
   inner sum, edge sum   13 x 4   Sums of unit turns, real and imaginary
   inner turn, edge turn 10 x 4   Last unit turns of the coarse search, real and imaginary
   drift sum             14 + 15  Sum of folded turn products, real part unsigned
   drift products        4        Products in the drift sum, 0 to 15, unsigned
   drift rising          4        Products with a positive imaginary part, 0 to 15, unsigned
   drift weak            1        A product of the drift sum was weak
   drift band            2        Band shared by the drift products so far, 0 to 2, unsigned
   drift learned         1        The drift was learned during the coarse search
   run-up                1        The step learned during the search returns its run-up
   end chain, mid chain  5 + 5    Chain runs of the coarse search: count 0 to 7, side, band
   end miss, mid miss    1 + 1    The chain run has passed one product over
   unwrapped             1        The first correction was unwrapped by evident drift
   lean                  11       Sum of the signed inner imbalances of the coarse search
   leaned                1        The coarse search ended with a quarter move
   votes                 2        Half-turn votes, unsigned
   count, lag            4, 3     Timing measurements since the last half turn, and the remainder
   updates               3        Corrections counted, saturating, unsigned
   run, run negative     3, 1     Large pull-in corrections of one sign in a row, and their sign
   symbols               16       Symbols decided, saturating, unsigned
   loss                  8        Consecutive lost symbols, saturating, unsigned
   decisions             16 + 5   Decoded bits waiting for a record, and their count
   ===================== ======== ============================================================

The RTL holds some of this state in shared flops. The inner and edge turns
and the lean are needed only until the end event that ends the coarse
search, and the correction, drift step, move, updates, run, run negative,
leaned and gathered all keep their arming values until that event, so both
are held in the same 51 flops. A drift step learned during the search is the
one exception. The event that learns it also clears the lean, and its passes
end before the next turn is written. The drift sum, drift products and drift
rising share their flops with the decisions in the same way, because no
decision is made during the search. Drift weak and unwrapped share one flop,
which the event that ends the search turns from the one to the other. Drift
band and drift learned share two flops, band 3 standing for learned, because
neither the band nor drift weak is read once the drift is learned. Band 3
with no drift products and ``gathered`` at 0 marks the step that awaits its
passes, as no other restart of the search leaves that state. The
turns and the stored value are written before they are read and are not
cleared at arming, and the drift sums, drift weak, the drift band and the
lean are cleared at the first end event after arming.

Only whether the products of the drift sum agree is read of drift rising,
so the RTL keeps two bits, set by a product with a positive imaginary part
and by one without. The chain runs are read only while the search gathers
and the drift is not learned, and each tracker holds them in four flops of
their own, a band flag and a miss flag for each chain, and in flags idle
until then. The end chain uses ``pending`` and
``pending_pull_in``, which only a search that has ended or a learned step
reads, the high bit of the mode, which is pull-in or search until the search
ends, and ``first``, which marks an undecided window only while no symbol
is counted. The middle chain uses the two drift state bits freed from drift
rising and the release reason, which every release sets. Arming clears the
reason and the first end event the drift state bits, which clears the count
of the middle chain. A miss flag is read only with a count of 2 or more, so
neither is cleared at arming. The run-up flag is read only by the passes
of a learned step, after which no chain is read, so it is held in the miss
flag of the end chain, which the next end event clears.

7.1.3 NCO and mixer
~~~~~~~~~~~~~~~~~~~

The tracker starts with the first sample accepted after it is armed and
takes no sample from the clearing of ``enable`` until its release
(specification, section 6, rule 6).
Sample ``n`` is mixed at phase ``phase(n)``, and then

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
- the unit turn is ``(dot >> u, cross >> u)`` (arithmetic), with ``u`` the
  bit length of ``P`` less 10 and at least 0, so that a pair counts by the
  share of its power that the turn holds and not by its level.

At a middle event, with ``w = norm(h1)``:

1. Unless this is the first window, align ``w`` with the stored half ``b``
   (the second half of the previous window), which gives the pair across
   the window start. Its power difference gives ``direction = (D > 0)``,
   its imbalance gives the ``amount``, or 0 when this window was moved, and
   ``dot < 0`` gives the edge flip. While the coarse search gathers
   (section 7.1.7), its unit turn goes to the edge sum and the drift sum.
2. Store ``w`` as the new half, with the aligned mantissas and exponent
   ``E`` (with ``kw`` in the first window).

At an end event, with ``(sr, si, ks) = norm(s)``:

1. Unless this is the first window or the tracker is in pull-in, the
   decision is ``change = (sr pr + si pi < 0)`` with ``(pr, pi)`` the stored
   value.
2. Align ``s`` with the stored half ``h1``. ``(dr, di, kd) = norm(s - h1)``
   in the aligned scale is the second half, and ``h1`` is shifted right by
   ``kd`` with it. This pair within the window gives the frequency error
   ``e`` (its turn error), the inner imbalance, the inner flip
   (``dot < 0``) and, while the coarse search gathers, a unit turn for the
   inner sum and the drift sum and a term of the lean.
3. In track, the decided error is formed from ``s`` and the stored value:
   with ``dot8 = sr pr + si pi`` and ``cross8 = si pr - sr pi``, it is
   ``quotient(|cross8| >> 8, |dot8| >> 7)``, negative when ``cross8`` and
   ``dot8`` differ in sign, shifted right by 2 (arithmetic). It is about
   ``2^12 tan`` of the turn from the previous symbol to this one with the
   data removed. When that quotient is 32,767 and the ``cross`` of the pair
   within the window (step 2) has the other sign than the decided error,
   the decided error is replaced by
   the pair's turn error shifted right by 1 (arithmetic) and limited to
   -8,191 to 8,191.
4. ``(dr, di)`` is stored as the new half with exponent ``E + kd``, and
   ``(sr >> 8, si >> 8)`` as the stored value once the coarse search has
   ended, at this event or before. While it gathers, the stored value holds
   the last turn product instead (section 7.1.7).
5. The level is the larger of ``ks`` and ``E + kd - m``, where ``m`` is the
   number of left shifts for which both ``dr`` and ``di`` stay within 16 bits
   (at most 15).

Every product is a 16 by 16 product on a ``mult_iso``, summed in 34 bits.
Each quotient is formed by restoring division, one bit a cycle.

7.1.6 Loop corrections
~~~~~~~~~~~~~~~~~~~~~~

The result of an end event is applied by one to six NCO updates, called
passes, one a sample in the order below, starting with the sample after
position 112 of the next window. Each pass carries a 16-bit value ``v``,
and its addend with shift ``G`` is ``A = (v << 16) >> G``
(arithmetic), with ``v`` sign-extended to 32 bits. The value is either the
correction ``c`` or the drift step ``d``. The correction is the frequency
error ``e`` in pull-in and search and the decided error in track, or 0 when
the event leaves it out (section 7.1.7). The drift step is set only by the
event that ends the coarse search and by the event that learns the drift
during it (section 7.1.7). The passes follow the mode at the event, except
that a drift step learned during the search is applied alone, in any mode.

.. table:: Correction passes

   =========================== ========= =========== ======================================== =======
   Mode at the event           Pass      Register    Shift ``G``                              Value
   =========================== ========= =========== ======================================== =======
   Pull-in                     first     frequency   ``Ga + slow``, ``Ga`` in a run           ``c``
   Pull-in, unwrapped          first     frequency   ``Ga - 2``                               ``c``
   Pull-in, ``updates >= 2``   second    drift       ``16 + Gb + slow``, ``14 + Gb`` in a run ``c``
   Pull-in, ``d`` not 0        second    drift       19                                       ``d``
   Pull-in, ``d`` not 0        third     drift       21                                       ``d``
   Pull-in, ``d`` not 0        fourth    frequency   8, or 9 after an early end               ``d``
   Search and track            first     frequency   ``Gt``                                   ``c``
   Search and track            second    drift       ``16 + Gu``                              ``c``
   Drift learned mid-search    first     drift       19                                       ``d``
   Drift learned mid-search    second    drift       21                                       ``d``
   Drift learned, run-up       third on  frequency   by window, table below                   ``d``
   =========================== ========= =========== ======================================== =======

``updates`` counts the end events whose correction was not left out, in
every mode, and it is read when the passes start. ``slow`` is the bit length
of ``updates - 1``, at most 2. The first counted correction, which is the
one of the coarse search, moves the frequency alone at ``Ga``, the second
moves both at half the gains, and from the third on both gains are
quartered, so that the pull-in averages over the symbols instead of
following the noise of the last one. An event is in a run when ``run`` is 4
or more after it (section 7.1.7). A carrier that the pull-in lags, as after
a seed drift far off, gives large errors of one sign, where noise seldom
gives four in a row, so a run restores ``Ga`` and makes the drift pass four
times stronger than at ``16 + Gb``.

The drift step passes follow the first pass of the event that ends the
coarse search, for which ``updates`` is 1, so they never meet the drift pass
of ``c``. A coarse search that ends in search mode drops its drift step.
An unwrapped first correction (section 7.1.7) takes the frequency pass at
the shift ``Ga - 2``, or 0 when ``Ga`` is below 2.

The turn between two halves is ``pi / 2`` for each bin of frequency error,
so with ``Ga = 9`` a pull-in pass corrects about 0.79 of the measured error,
and at most one bin. With ``Gb = 7`` the drift correction of a pass is a
32nd of the frequency correction spread over the 512 samples of a symbol.
The turn between two symbols is ``pi`` for each bin, so with ``Gt = 10`` a
track pass corrects about 0.2 of the error of the decided pair, which is
unambiguous within half a bin. The drift estimate is about ``2 pi`` times
the drift error, and the two drift passes of the step add 5/32 of it, close
to ``1 / (2 pi)``. Its frequency pass adds ``d << 8``, or ``d << 7`` after an
early end, for the frequency that the drift error has run up since the
middle of the search. A step learned during the search returns the
frequency that the drift error has run up since the arming, about
``81.5 (n + 1) d`` for a step learned at the end of window ``n``, which is
also the symbol count then, as no search has restarted before. When the
run-up flag is set (section 7.1.7), its frequency passes take the shifts
below, one a sample after the two drift passes; otherwise the step ends
with the two drift passes.

.. table:: Frequency passes of a step learned mid-search

   ====== ================= ===========
   Window Shifts ``G``      Run-up
   ====== ================= ===========
   3      8, 10, 12         ``336 d``
   4      8, 9, 11, 13      ``424 d``
   5      7                 ``512 d``
   6      7, 10, 12         ``592 d``
   7      7, 9, 11, 13      ``680 d``
   8      7, 8              ``768 d``
   ====== ================= ===========

The results of a window end are applied 113 samples after it, which at the
fastest sample rate of section 7.1.9 leaves the engine about 1,130 cycles
for the events of all eight trackers. The longest event is the end of a
coarse search that divides both the first correction and the drift
estimate, which took 164 cycles in the bank tests
(``run_bank.py --seed 7 --falling --drift-off 2048``). Eight such events
on one sample take 1,312 cycles, more than that time. So that no mix of events can
overrun it, a tracker holds ``tracker_sample_ready`` low while the result
of an event not yet written is due within two samples (window position 110
to 112 after an end event, 509 to 511 after a middle event), and the input
waits for the engine. Assertions in ``tracker`` check that the engine is
never late. In the bank test with all eight trackers armed together the
longest wait from an event to its result was 1,101 cycles, or 110 samples
(``run_bank.py --aligned --seed 7``), and 1,128 cycles, or 110 samples, with
every seed drift 2,048 units off
(``run_bank.py --aligned --seed 5 --drift-off 2048``). There the input
waited for 8 and 36 cycles in all while the eight trackers searched
together. With the engine held off its multiplier for 3,000 cycles the
input waited and every record matched the model.

7.1.7 Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tracker passes through three modes. The mode at the start of an end event
decides what the event does, and the symbol count is raised at every end
event after the first.

1. Pull-in. The frequency error of the pair within each window drives the
   loop at the pull-in gains once the coarse search has ended. No decision
   is made. Pull-in ends at the end event that brings the symbols decided
   to ``TRACK_ACQUIRE`` or more, so 0 acts as 1.
2. Search. The loop runs at the tracking gains on the frequency error, and
   the tracker waits for the coarse search to end. Search ends at the
   first end event that starts with the coarse search already ended, so
   the event that ends the coarse search never enters track, and the first
   decision comes after the first correction has been applied. Search is
   passed through in the same event when the coarse search had ended
   before the event that ends pull-in, which without a restart of the
   search is the case for a ``TRACK_ACQUIRE`` of 9 or more.
3. Track. Every end event sends its decision, and the decided error drives
   the loop at the tracking gains. A decided turn past about 63 degrees can
   be a turn past half a bin folded to the other sign, which would push
   the carrier further off, so where the pair within the window, which is
   unambiguous to two bins, turns the other way, its error is taken at the
   scale of the decided error (section 7.1.5).

The coarse search gathers at the end events after the first window. With
random data, only one of the two sets of pairs is free of phase changes:
the pairs within the windows when the windows start within 128 samples of
the symbol starts, and the pairs across the window starts otherwise. The
unit turns of the free set add up, and those of the other set cancel in
part. With ``|z|`` standing for ``|re| + |im|``, the sums are decisive when
``|inner + edge| >= (|inner| + |edge|) >> 1`` and the larger of ``|inner|``
and ``|edge|`` is more than twice the smaller. The search ends at the
event that gathers its third to seventh window when the sums are decisive
after it, no chain run is promising and the lean is not saturated (below),
and otherwise at the event that gathers its eighth. An early end leaves a
strong carrier on a seed drift far off less time to run away.

At the end, the search starts again from empty inner, edge and lean sums
when ``|inner + edge| < (|inner| + |edge|) >> 3``. Sums that cancel come
from a run of ones, which turns every pair across a phase change by a half
turn and cannot be told from a carrier two bins away. Sums that only partly
oppose still point the way, because a window without a phase change adds to
both. Otherwise the edge sum wins when ``|edge| > |inner| + (|inner| >> 2)``,
and the window then moves 256 samples later.

The lean is the sum of the inner imbalances of the search, each added when
the second half has the more power (``D > 0``) and subtracted otherwise. A
half that holds a phase change loses power, so the lean tells which half
the symbol edges fall in. When ``|lean|`` is 128 or more at the end, the
window moves 128 samples later for a positive lean and 128 samples earlier
for a negative one, in place of any half move, and ``leaned`` is set. With
a quarter move the winning sum becomes ``inner + edge`` unless the sums are
decisive.

The winning sum gives the first correction, ``quotient(|cross| >> 1, |dot|)``
with the sign of its ``cross``, which is about ``2^14 tan`` of the mean turn.
Before that event no correction is applied and the window does not move.

While the search gathers, every unit turn ``t`` after the first of a search
is multiplied with the previous unit turn ``p`` of the same set, inner with
inner and edge with edge. The product ``(x, y)``, with
``x = (tr pr + ti pi) >> 8`` and ``y = (ti pr - tr pi) >> 8``, is the turn
of the frequency error over one window. Data turns it by a half turn and a
phase change within a half by about a quarter, while the drift of the
search range turns it by less, so the product is folded into the eighth of
a turn around the positive real axis. It is negated when ``x < 0``, and
then becomes ``(y, -x)`` when ``y > x`` or ``(-y, x)`` when ``-y > x``. The
folded product is added to the drift sum, and ``drift rising`` counts the
products with ``y > 0``. A folded product is weak, and sets ``drift weak``,
unless ``x >> 3 < |y| < (x >> 1) + (x >> 2)``, which is a turn of about 7
to 37 degrees. Only the first 15 products after arming are added, whatever
restarts occur. The drift estimate ``q`` is ``quotient(|y|, x)`` on
the drift sum ``(x, y)``, with the sign of ``y``. It is about ``2 pi`` times
the drift error, which is the drift of the carrier less that of the NCO.

Each folded product also falls in a band. It is band 2 when
``(x >> 2) + (x >> 5) <= |y| < (x >> 1) + (x >> 4)``, a turn of about 16 to
29 degrees, band 1 when ``(x >> 3) + (x >> 5) <= |y| < x >> 2``, about 9 to
14 degrees, and band 0 otherwise. The first product sets the drift band, and
a later product in another band clears it to 0. A seed drift 2,048 or 1,024
units off turns every clean product by about 22 or 11 degrees, while noise at
12 dB Es/N0 spreads the products over the whole eighth of a turn.

A half that holds a symbol edge is turned by about 45 degrees for each bin
of carrier offset whenever the data changes there, and the two half turns
that share that half take the offset with opposite signs, so past a bin off
the fold mirrors the products. The product of the two turn products that
share a half, one of each set, is the product of the full turns around that
half a window apart, which is free of that offset. The first end event after
arming takes the unit turn of its pair as the inner turn, so that the end
event that starts a search forms a turn product too. Every turn product goes
to the stored value, both parts shifted right together until they fit 8
bits, and every one after the first of a search, ``t``, is also multiplied
with the one held there before, ``l``, the last of the other set. The
product ``(x, y) = t l`` is negated when ``x < 0`` and falls in band 2 when
``(x >> 1) + (x >> 3) <= |y| < u``, in band 1 when
``(x >> 3) + (x >> 4) <= |y| < (x >> 1) + (x >> 3)`` and in band 0
otherwise. The upper bound ``u`` is ``x + (x >> 1) + (x >> 4)``, about 57
degrees, and ``(x << 1) + (x >> 1)``, about 68 degrees, when the carrier has
run off and the product has the side of the drift sum (``y > 0``), this
window's product included. The carrier has run off when the leading pair sum
``(x, y)``, edge or inner as for the half move, turns by 63 to 135 degrees:
``|y| >> 1 >= x`` for ``x >= 0`` and ``|y| >= -x`` otherwise. The end chain
takes the products of end events and the middle chain those of middle
events. A chain's run is a count of 0 to 7, a side (``y > 0``), a band and a
miss flag: a product in band 1 or 2 of the run's band and side raises a
count that is not 0. Otherwise, once the carrier has run off, a band-2 run
of 2 or more without the flag keeps its count and sets the flag: at 20 dB a
drift error near 2,500 units now and then throws one product out of the
band. Any other product starts a new run of 1 in its band, or of 0 in band
0, and clears the flag. The end event that starts a search clears the end
chain, and arming the middle chain. The end chain is not taken for a lean of
-128 or less, nor the middle chain for 128 or more. Of the chains taken with
a run of 2 or more, the longer leads, the end chain on equal runs; when both
have runs of one length and opposite sides while ``|lean|`` is below 128,
the chain found is the end chain for a positive lean, the middle chain for a
negative one, and none for a lean of 0. The step of a run is 6,518 in band 1
and 13,573 in band 2, positive on the rising side.

The drift is learned at the end event whose gathering brings
``drift products`` to exactly 4, before the test for an early end, when it
is not yet learned, the products agree, the drift band is not 0, and either
no chain has a run of 2 or more or the chain found has the side of the drift
sum. The drift step then becomes ``q`` and drift learned is set. Otherwise
the drift is learned from the leading chain when no search has restarted
since the arming, the drift is not yet learned, the runs are not opposed and
the leader has 5 products in band 1, or 4 in band 2 and a count no less than
``gathered - 2`` after the event; a leader with its miss flag set must also
have the side of the drift sum. The drift step is then the leader's step. A
band-2 run from noise often starts late in the search, while a drift error
far off starts its run within the first two products. In either case the
drift sum, drift products, drift rising, drift band, lean, gathered,
gathered all and the inner and edge sums are cleared, so the search starts
again. The next window applies the step alone (section 7.1.6), and the
restarted search gathers its own drift sum for the choice below.

The learning event also writes the run-up flag, clear when the leading pair
sum ``(x, y)`` has ``y > 0`` where the step is not positive or ``y <= 0``
where it is, ``|y| >= |x| >> 1`` and ``x > -(|y| >> 1)``, a turn of about 27
to 117 degrees to the other side from the step, and the inner and edge sums
have ``y > 0`` alike or the larger of ``|inner|`` and ``|edge|`` is more
than ``s + (s >> 2)`` for the smaller ``s``. A carrier that the drift error
has run toward the NCO and past it is then nearer than at the arming, and
the run-up would take it past the two bins that the first correction reads.
Sums of like size on both sides come from a window near a quarter offset,
and a turn past 117 degrees may have folded from past two bins, so neither
clears the flag.

A chain run may still teach the drift while the drift is not learned and the
search has gathered fewer than eight windows. It is promising when a chain
taken without its miss flag has a run of 3, or of 2 in band 2 or where the
leading pair sum, edge or inner as for the half move, has ``|y| >= x``. Past
the fourth window a promising run holds off an early end only when a chain
taken has a run of 3. The lean is saturated when ``|lean|`` is 128 or more
and the leading pair sum has ``|y| >> 1 >= max(|x|, 1)``: a window a quarter
symbol off holds a phase change in both sets, and a run of changes then
reads as a carrier past a bin.

At the end of the search, the drift step ``d`` is chosen from ``q`` and the
first correction ``c`` by the first of these rules that applies. The
products agree when ``drift rising`` is 0 or equal to ``drift products``.
The drift is evident when it is not learned, the products agree,
``drift products`` is 5 or more and ``drift weak`` is clear.

1. ``d = q`` when the products agree, the sums are decisive,
   ``|c| = 32,767`` and ``|lean|`` is 63 or less.
2. ``d = q`` when the products agree and the search gathered all eight
   windows.
3. ``d = q`` when the drift is evident.
4. ``d = q >> 1`` (arithmetic) when the search gathered all eight windows,
   ``|q|`` is 4,096 or more, ``|c| = 32,767``, ``q`` and ``c`` have the
   same sign and ``|lean|`` is below 128.
5. ``d = 0`` otherwise.

A window a quarter symbol off mixes data into the products, and a few
products in noise point anywhere, so the estimate is taken whole only when
its products agree. A seed drift 1,024 or 2,048 units off turns every clean
product by about 11 or 22 degrees, while noise at 12 dB Es/N0 seldom keeps
five products on one side and within the band of a product that is not
weak. A drift error runs the carrier off to its own side within the two
bins that the first correction reads, so a saturated correction of the
other sign comes from noise on a quarter-offset window, and rule 4 then
takes no step.

In pull-in, the event that ends the search unwraps the first correction
when the winning sum has ``dot < 0``, the drift is evident, and either both
the inner and the edge sum have ``dot < 0`` or the larger of ``|inner|``
and ``|edge|`` is more than ``s + (s >> 2)`` for the smaller ``s``. The
correction then becomes ``16,384 - (c >> 2)`` when the drift sum has
``y > 0`` and ``-16,384 - (c >> 2)`` otherwise, with an arithmetic shift,
and its frequency pass is four times stronger (section 7.1.6). A mean turn
past a quarter is an error past one bin, which a clean carrier reaches at
the end of the search only on a seed drift far off, and the turn error then
has the wrong sign. The evident drift gives the side, and the error is read
from two bins on that side. Sums of like size on both sides of a quarter
turn come from a half-symbol offset, not from the drift, and are left
alone.

After the coarse search, an end event after the first in a window that was
not moved takes the timing in this order of precedence:

1. Half-turn votes. A phase change at the window start is the edge flip in
   pull-in and ``change`` otherwise. When the inner imbalance and the
   ``amount`` are both below 96, a phase change within the window with none
   at its start adds a vote, and one at its start with none within takes
   one away, not below 0. Two votes, or four in track, move the window 256
   samples later and clear the votes, ``count`` and ``lag``. In pull-in the
   votes are left as they are while ``leaned`` is set and ``run`` is not 0,
   because past a bin the inner pair flips on every symbol, as it does at a
   half-symbol offset.
2. Timing step. At a phase change at the window start, the ``amount``,
   positive when ``direction`` is 1, is the measured offset ``m``. ``count``
   rises, saturating at 8, the shift ``g`` is the bit length of ``count``
   less 1, and ``lag + m`` gives the move
   ``M = (lag + m + (2^g >> 1)) >> g``, limited to 128 either way, with
   ``lag = lag + m - (M << g)`` kept for the next step. A positive ``M`` moves
   the window earlier. The first step after arming or a half turn moves the
   whole offset, and later steps move a half, a quarter and from the eighth
   on an eighth of it.

The correction is left out for the first window, in the coarse search
except at its last event, in a window that was moved, at a half turn, and,
except at the last event of the coarse search, when the inner imbalance is
64 or more. In track it is never left out after the first window.

In pull-in, a correction that is not left out is counted in the run. Before
that, while ``run`` is not 0, the correction becomes 32,767 with the sign
held in ``run negative`` when the inner pair has ``dot < 0`` and a ``cross``
of that sign. Past a quarter turn the turn error falls again, so within a
run the loop takes the largest error of the run's sign instead. The
correction ``c`` then clears ``run`` when ``|c|`` is below 12,288, raises it
by 1, up to 7, when ``c < 0`` equals ``run negative``, and sets it to 1
otherwise. ``run negative`` then takes ``c < 0``.

Decision ``k`` is 1 when symbol ``k`` differs in phase from symbol ``k - 1``,
that is when ``change`` is set. The decisions of search are not sent. With
the reset values the first decision is sent at the 25th end event after the
first, and the first record of 16 decoded bits leaves about 41 symbols after
the arming (section 7.1.11).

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

1. the ``TRACK_LOSS`` count is not 0 and the lost count is at or above it
   (reason 0),
2. ``TRACK_MAX_SYMBOLS`` is not 0 and the symbols decided are at or above
   it (reason 1),
3. ``release_all`` arrives (reason 2).

A count written below a running tracker's count therefore releases it at
its next end event after the next search.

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
phase of one tracker a cycle is looked up, in cycles 0 to 7, and each pair
reads its own copy of the table at every product. Only one tracker is in
cycle ``L + 9`` at a time, so the bank works out the next position, pass,
present bin and normalized hold for that tracker.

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

The bit error rate of the model was measured with the reset values and no
release, on bursts of 128 random symbols with the first symbol anywhere in
the first window. A burst counts as lost when more than a fifth of its bits
are wrong. The last column of each table gives differential detection's
theoretical ``0.5 exp(-Es/N0)`` for comparison.

The table below gives the rate for a carrier without drift and a tracker
armed on its frequency, as measured by the model's BER harness,
``tests/unit/tracker/ber_curve.py``, with the arguments
``--esn0 10.7 12.0 13.5 15.0 18.0 --bursts 200 --seed 2 --jobs 4``.

.. table:: Bit error rate of the model, seed on the carrier

   ========= ============= ======== ========== ======= =========================
   Es/N0     Bits          Errors   Rate       Lost    Differential detection
   ========= ============= ======== ========== ======= =========================
   10.7 dB   20,574        78       3.8e-3     2/200   4.0e-6
   12.0 dB   20,575        0        0          0/200   6.5e-8
   13.5 dB   20,580        0        0          0/200   9.5e-11
   15.0 dB   20,585        0        0          0/200   9.2e-15
   18.0 dB   20,594        0        0          0/200   2.0e-28
   ========= ============= ======== ========== ======= =========================

The next table is for a carrier drifting 2,048 units a sample, with the seed
alternately 0.5 bins above and below it and a seed drift one row (128 units)
below the carrier's. It was measured by the model's BER harness,
``tests/unit/tracker/ber_curve.py``, with the arguments
``--esn0 10.7 12.0 15.0 --bursts 200 --seed 3 --seed-error 0.5 --drift 2048 --drift-error 128 --jobs 4``.

.. table:: Bit error rate of the model, seed half a bin and one row off

   ========= ============= ======== ========== ======= =========================
   Es/N0     Bits          Errors   Rate       Lost    Differential detection
   ========= ============= ======== ========== ======= =========================
   10.7 dB   20,587        93       4.5e-3     2/200   4.0e-6
   12.0 dB   20,591        40       1.9e-3     1/200   6.5e-8
   15.0 dB   20,593        0        0          0/200   9.2e-15
   ========= ============= ======== ========== ======= =========================

At 10.7 dB most of the errors fall in the lost bursts, whose acquisition
failed.

On 1,000 bursts a point the rate at 12 dB is below 1e-4 with the seed on
the carrier and 8.3e-4 with the seed half a bin and one row off, where two
acquisitions in a thousand fail and about one tracker in twenty enters track
more than 0.3 bins off, whose first decisions can be wrong. The table below was measured by
the model's BER harness with ``--esn0 12.0 --bursts 1000 --jobs 4`` and the
seed and settings of each row. The 200-burst tables above are too small to
show these rates at 12 dB.

.. table:: Bit error rate of the model at 12 dB, 1,000 bursts

   ============================================================= ========= ======== ========== =======
   Seeding (harness arguments)                                   Bits      Errors   Rate       Lost
   ============================================================= ========= ======== ========== =======
   On the carrier (``--seed 21``)                                102,873   1        9.7e-6     0/1000
   On the carrier (``--seed 41``)                                102,883   1        9.7e-6     0/1000
   0.5 bins and one row off (``--seed 23 --seed-error 0.5``      102,878   85       8.3e-4     2/1000
   ``--drift 2048 --drift-error 128``)
   ============================================================= ========= ======== ========== =======

The table below is for the same carrier and seed frequency at an Es/N0 of 40
dB, with the seed drift further below the carrier's, as measured by the
model's BER harness, ``tests/unit/tracker/ber_curve.py``, with the arguments
``--esn0 40 --bursts 100 --seed 5 --seed-error 0.5 --drift 2048 --jobs 4``
and the ``--drift-error`` of each row.

.. table:: Bit error rate of the model at 40 dB, seed drift far off

   ================ ============= ======== ========== =======
   Seed drift off   Bits          Errors   Rate       Lost
   ================ ============= ======== ========== =======
   1,024 units      10,326        0        0          0/100
   1,408 units      10,329        0        0          0/100
   2,048 units      10,327        0        0          0/100
   ================ ============= ======== ========== =======

The loop reads the frequency error from the turn between two halves, which
is unambiguous to two bins (100 Hz), and the decided error, which is
unambiguous to half a bin. A tracker acquires when the coarse search and
the pull-in bring the carrier within half a bin before track starts. A seed
drift far off moves the carrier during the coarse search, and the drift
learned during the search, the drift step, the unwrapped first correction
and the runs of the pull-in (section 7.1.7) follow it. A seed 1.25 bins
behind the carrier with a seed drift 2,048 units off is the hardest case of
the burst matrix of section 7.1.11, where the carrier can run past two bins
before the search ends.

The study script ``tests/unit/tracker/seed_drift_far.py`` measures clean
bursts of 72 symbols, amplitude 1,050 to 1,950 per component, on a carrier
without drift, with the seed drift 2,048 units above or below it, the seed
frequency up to half a bin off and the first symbol anywhere in the first
window. A burst counts as lost unless its first 16 decoded bits are right.
With ``--bursts 400`` (seed 1), none of the 400 bursts is lost.

A run of DBPSK ones is a pair of tones one bin either side of the carrier,
and it cannot be told from a carrier two bins away. The coarse search then
starts again (section 7.1.7), so a burst that starts with a long run of ones
is acquired late, and one made of ones is not acquired. A burst must be
longer than its acquisition.

7.1.11 Verification
~~~~~~~~~~~~~~~~~~~

``tests/unit/tracker/test_model_bursts.py`` decodes 720 bursts of 48 symbols
with the model: 100 bps DBPSK with random data, amplitude 2,000 per
component, with and without complex noise of 1,000 per component, true drift
+2,048 and -2,048 units, seed drift 0, 128, 256, 1,024 and 2,048 units off
towards the other end of the range, seed frequency 0.5 and 1.25 bins above
and below, and first symbols 0, 64, 128, 192, 255, 256, 320, 384 and 448
samples after the arming. A burst passes when at least 16 bits are decoded
with no bit error and the first record leaves within 44 symbols of the
arming. Run as ``python3 tests/unit/tracker/test_model_bursts.py --jobs 4``,
which draws its bursts from seed 1000, all 720 pass. Every burst starts
sending decisions after 24 symbols decided, and the latest first record
leaves 41.6 symbols after the arming. With ``--seed 5000``, 719 of the 720
pass. The one that fails, with noise, a carrier drifting -2,048 units, the
seed drift 2,048 units off, the seed 1.25 bins behind the carrier and the
first symbol 192 samples after the arming, sends one decision before its
release.

``tests/unit/tracker/run_bank.py`` drives ``tracker_bank`` in Verilator with
one stream that carries nine bursts on eight trackers, two pairs of trackers
armed between the same two samples, a re-armed tracker, 40,000 cycles of
output backpressure and ``release_all``. It passes when every record of
every tracker matches the model and releases of all three reasons occur. It
is also run with stimulus seeds 3 and 7, with ``--aligned``, in which all
eight trackers are armed between the same two samples, and with
``--falling --drift-off 2048``, in which every seed drift is 2,048 units
off and eight of the nine bursts learn the drift during the search, four
from the half-turn products and four from a chain. It is run with
``--seed 11 --drift-off 2048`` as well, in which all nine learn it, four
from the half-turn products and five from a chain, and with
``--noisy-burst 21000771``, burst 21000771 of
the BER harness at 12 dB Es/N0 seeded on the carrier, whose coarse search
ends on a saturated first correction of the other sign than its drift
estimate. That run also fails unless every decision of the burst is right.
The run ``--noisy-burst 41000914 --errors-most 2`` takes burst 41000914 of
the same harness, which enters track about half a bin off, where a decided
turn past the quotient limit folds to the wrong sign. It fails when more
than two decisions are wrong (the slip that the pair error cannot prevent
costs two). Both runs release the tracker in the second half of a window, so
that no end event is in the engine at the release.
