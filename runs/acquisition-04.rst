===============================================================================
Run acquisition-04: the folded decided error, far drift and plateaus
===============================================================================

1. Causes
=========

Three faults of release 1.6 were traced in copies of the model: bursts
seeded 1,024 to 2,048 units off their drift are lost where release 1.4's
tracker decoded them, bursts at 12 dB Es/N0 decode with bit errors, and
strong bursts are seeded two bins or more below their carrier.

- Folded decided error (12 dB). At the hand-over from pull-in to track the
  carrier is on average 0.09 bins off (rms 0.12) in the draw of seed 23
  (seed half a bin and one row off), and 50 of the 1,000 trackers enter
  track more than 0.3 bins off. There the decided turn is 55 to 100
  degrees, and with noise it passes 90 degrees now and then. The decided
  error then comes out at its limit with the wrong sign, one track pass
  kicks the frequency 0.125 bins and the drift 256 units the wrong way, and
  the tracker slips a bin. The pair error of the same window has the right
  sign, since it is unambiguous to two bins. In burst 23000405 the carrier
  was 0.348 bins off at symbol 25 and the correction -8,192; after the
  slip the burst decoded 41 errors in 103 bits.
- Edge half in the drift products (far drift). When a window starts 32 to
  224 samples (modulo 256) off a symbol start, the half that holds the
  symbol edge is turned by about 45 degrees for each bin of carrier offset
  whenever the data changes there, and the two half turns that share that
  half take the offset with opposite signs. A drift product compares a
  turn with the same set's turn a window earlier, so once the carrier is
  about a bin off the fold of a quarter turn mirrors a 22.5 degree product
  to -22.5 degrees. In far burst 1000001 the folded products were
  -21, -24, 17, 28, 19, 27, 20, 25, 20, 25, -10, -35, -38 and -7 degrees
  (right sign positive), so they did not agree and no drift step was
  taken. The sum of the two half turns around the edge half, the turn
  between like halves a symbol apart, is free of that offset, and the
  products of such full turns a window apart read 45 degrees in every
  window of that burst. Burst 1000186 learned four mirrored products of
  -22 degrees, the wrong sign.
- Tied lines and plateaus (strong bursts). Every first report of a strong
  burst in the study below came at hop 3, where row 28 holds no code (the
  mean was 0 at hop 0) and rows 29 to 31 have offset 0 on every line, so
  all 32 line sums are equal and line 0 seeds a drift of +2,048 whatever
  the burst's own drift. The lowest bin of the plateau of equal best sums
  lies 1 to 4 bins below the carrier. The two offsets partly cancel, so
  mending either alone loses bursts of one drift sign (run acquisition-02
  saw the same).

2. Change
=========

In track, when the decided quotient is 32,767 and the ``cross`` of the pair
within the window has the other sign than the decided error, the decided
error is replaced by the pair's turn error shifted right by 1 and limited to
-8,191 to 8,191 (tracker arithmetic, sections 7.1.5 and 7.1.7). The RTL
forms the pair's ``cross`` in track only after a decided quotient of
32,767, and divides it only when the signs differ. It adds one flop to the
shared engine and no tracker state. The bank runs that the tracker
arithmetic quotes still give a longest event of 153 cycles and longest
waits of 911 and 954 cycles.

The table below gives the model before and after the change, from
``tests/unit/tracker/loop_study.py model/tracker.py --jobs 6`` at 5cefc9d
and b2a785e. The 12 dB rows agree with ``ber_curve.py --esn0 12.0 --bursts
1000`` at the same seeds, which was run on the changed model.

.. table:: Tracker model before and after the pair error in track

   ======================================================= ============== ==============
   Draw (loop_study.py)                                    5cefc9d        b2a785e
   ======================================================= ============== ==============
   Far, 400 bursts seeded 2,048 units off, lost            35             35
   Matrix, seed 1000, decoded of 720                       699            699
   Matrix, seed 5000, decoded of 720                       692            692
   12 dB on the carrier, seed 21, errors and lost          1, 0           1, 0
   12 dB on the carrier, seed 41, errors and lost          37, 1          3, 0
   12 dB, half a bin and a row off, seed 23                290, 7         90, 2
   10.7 dB on the carrier, seed 31                         344, 8         142, 3
   10.7 dB, half a bin and a row off, seed 33              959, 22        530, 11
   ======================================================= ============== ==============

Burst by burst, the change loses no far or matrix burst and no 12 dB burst
that the model of 5cefc9d decodes. At 10.7 dB it loses bursts 33000232,
33000251 and 33000504, which that model decoded with 1, 19 and 12 errors
in about 117 bits (release 1.4's model decoded 33000504 with 2 errors),
and gains 14 bursts of the same draw. On the 200-burst table of tracker
arithmetic 7.1.10 (seed 2) the 10.7 dB point went from 43 errors and one
lost burst to 78 and two. Burst 33000232 shows the misfire: the carrier was
0.16 bins off when noise at 10.7 dB turned the pair past 45 degrees the
other way. The 12 dB rate half a bin and one row off stays above 1e-4. Two
of its losses come from the coarse search (23000955 learns a drift step of
+12,366 from noise at the fourth product, 23000461 takes a quarter move
and pulls in half a symbol off), and most of its other errors fall in the
first decisions of track, which depend only on where the pull-in left the
carrier.

The bank test ``tracker_noisy_fold`` (``run_bank.py --noisy-burst 41000914
--errors-most 2``) takes burst 41000914 of the BER harness, which enters
track 0.53 bins off. With the RTL and model of 5cefc9d it failed with "101
of 128 bits decoded, 26 errors", and with the change it passed with 2
errors and every record and NCO word equal to the model's. The noisy bank
runs now release the tracker in the second half of a window, found by a
model pass, because a release while the engine works on an end event drops
that window's decision in the RTL and not in the model (the first run of
the new test released at the burst's last sample and differed from the
model in its last record only). ``make unit`` passed 50 of 50 and ``make
bench`` 16 of 16, and ``make cases`` changed the expected records of
sustained, acquisition, plateau_seed and noisy_drift. In plateau_seed the
first tracker of burst 0 now decodes 4 errors in 18 bits, where it decoded
2 in 19. noisy_drift still decodes 2 errors in 19 bits, so both stay
listed misses.

3. Area
=======

``.ci/run`` on a clean clone of b2a785e passed 7 of 7 steps, but its flow
step sized a core of 439 rows, a die of 2,556.96 x 1,704.78 um (4,359,054
um2), over the ceiling of 4,345,000 um2. The floorplan stage of that run
reported 798,149 um2 of cells, against 786,767 um2 for 5cefc9d
(``make synth floorplan THREADS=8`` in a clone). The clamp of the pair
error had been written as two 16-bit signed compares. In d3eb33a it is
taken from the quotient's top bits, the same function, and the same
commands gave 791,496 um2 and release 1.6's die of 438 rows, which leaves
about 4,970 um2 of scan-netlist area before row 439. The bank runs
noisy_fold, noisy_sign, seed 7 and aligned with every seed drift off passed
on d3eb33a. The floorplan check had no item for the die, so CI passed on
the larger die. It now compares the die with the ``die_area_um2`` goal of
the sign-off limits (floorplan document, section 9), and on the placed
database of b2a785e it reports "FAIL die_area 4,359,054 um2, ceiling
4,345,000 um2".

4. Variants not taken
=====================

The variants below were measured with the draws of ``loop_study.py`` on
copies of the model outside the repository. The targets were the bursts
that release 1.4's or release 1.6's model decodes (all 400 far bursts and
718 of each matrix draw).

.. table:: Model variants: far lost of 400, matrix decoded, 12 dB errors and lost

   ========================================================== ===== =========== ========= ========= ==========
   Variant                                                    Far   Matrix      Seed 21   Seed 41   Seed 23
   ========================================================== ===== =========== ========= ========= ==========
   Release 1.6 (5cefc9d)                                      35    699, 692    1, 0      37, 1     290, 7
   Pair error in track (taken, b2a785e)                       35    699, 692    1, 0      3, 0      90, 2
   Two full-turn chains in the coarse search                  0     716, 719    1, 0      0, 0      290, 7
   Chains and the pair error in track                         0     716, 719    1, 0      0, 0      90, 2
   Lean chains and the pair error in track (patch below)      0     720, 719    1, 0      1, 0      131, 3
   Chains, pair error, decided error for the last 4 pull-in   0     716, 719    0, 0      1, 0      159, 4
   symbols
   Same for the last 8 pull-in symbols                        0     713, 715    34, 1     1, 0      271, 7
   Chains, pair error, small moves keep their correction,     0     716, 719    0, 0      0, 0      34, 1
   settled pull-in on the decided turn, later drift boost,
   band learning checked against the chains
   Pair error, small moves keep their correction              24    702, 694    42, 1     2, 0      120, 3
   Pair error, drift boost from the fifth large error         76    679, 673    1, 0      1, 0      86, 2
   Pull-in gains not slowed                                   24    702, 701    3,334, 81 3,401, 82 3,140, 76
   Pull-in gains halved only                                  35    700, 693    251, 6    200, 5    432, 11
   Drift products only where both unit turns have ``dot > 0``  38    666, 665    40, 1     167, 4    408, 10
   ========================================================== ===== =========== ========= ========= ==========

Without the chains, every pull-in change that helped at 12 dB lost far or
matrix bursts that the model of b2a785e decodes (for example far 1000189
and matrix 1672 with small moves keeping their correction). With the
chains, the four pull-in changes of the third row bring the carrier at the
first decision of the seed-23 draw from 0.089 bins mean and 0.119 rms off
to 0.006 and 0.098, and the errors of its decoded bursts from 15 to 4.

The full-turn chains pair the half turns around each half, form the product
of two full turns a window apart, and learn the drift step mid-search from
a run of four such products within about 12 degrees of their sum. They
decode every far burst and every matrix burst of seed 5000 that release 1.4
or 1.6 decodes, but lose matrix bursts 1351, 1497, 1533 and 1538 of seed
1000 (1497 is decoded by release 1.6). They need about 95 to 120 flops and
about 12 more products at each search event in each tracker, 760 to 960
flops in the bank, while the die has about 9,700 um2 of scan-netlist area
left below the row that would take it over its ceiling (floorplan rule,
planned die of release-15 less the 4,538 um2 that the sign test saved). A
single chain chosen by the lean (one flop) lost 21 far bursts and decoded
688 and 683 matrix bursts, since the lean is wrong in 10 to 15% of clean
far bursts at windows 1 and 2.

The lean chains need no full-turn state. The product of two full turns a
window apart equals the product of the two turn products that share the
middle half, so each search event multiplies its new turn product with the
last turn product of the other set, kept in 8 + 8 bits in the stored value,
which no decision reads before the search ends. Each chain keeps only its
run (length 0 to 5, sign and band, 5 bits), held in the amount, direction
and edge flip of the tracker, which only end events after the search read,
and one new flop. A run of four products in one band (five in the band of
a 1,024-unit error) on one side learns a fixed step of 6,518 or 13,573 for
that band, with the frequency run-up passes chosen by the window of
learning (up to six passes, one more than today). Opposed runs of equal
length are settled by the lean. A gathering event issues two more 16 x 16
products, and the end event that starts a search three, and no division is
added. On the model of b2a785e (``runs/acquisition-04/tracker_lean.patch``,
``patch -o lean.py model/tracker.py runs/acquisition-04/tracker_lean.patch``
and then ``loop_study.py lean.py``) it decodes every far burst and 720 and
719 matrix bursts, every burst that release 1.4's or release 1.6's model
decodes in those draws, and at 12 dB 1, 1 and 131 errors. It loses burst
23000892 of the seed-23 draw, which the model of b2a785e decodes and
release 1.6's loses, by a drift learned from noise in band 2. Without the
pair error in track it lost no BER burst that release 1.6 decodes and added
no bit error. It is not built in RTL, and its area is not measured. Its
count of one new flop is that of the model's state. In the RTL the amount,
direction and edge flip are bits of the search word that holds the edge
sum while the search gathers (``selected_search[EDGE_IMAG]`` in
``tracker_symbol.sv``), the stored value is written early in an end event,
before the event knows whether the search ends, and the first end event
forms no pair products, so the RTL needs its own mapping of the chain
state, a held copy of the window sum in the engine and the products of the
first pair. The run-up table also changes the tracker's pass sequence.
Read against the RTL's state layout (tracker arithmetic, section 7.1.2),
the stored value can hold the last turn product, but no other tracker flop
is idle while the search gathers, so the two chain runs would need about
ten new flops in each tracker, 80 in the bank. That is an estimate from
the state layout, not a synthesis, and with the engine's chain logic it is
about the area left before the die crosses its ceiling.

The plateau and drift-line rules were measured at the top level on 144
random placements of two bursts 20 dB and 30 dB above the noise, with the
drift drawn from -1,920 to 2,048 units, counting per burst whether its
first tracker decoded 16 bits without error. The table gives 20 dB / 30 dB
of 288 bursts.

.. table:: Peak and drift-line rules, first tracker decoded (20 dB / 30 dB)

   ============================================================= ============ =================
   Rule                                                          Lost         First tracker ok
   ============================================================= ============ =================
   Lowest bin, line 0 on a tie (release 1.6)                     26 / 21      181 / 184
   Middle of a bridged run, line 16 where every line ties        26 / 8       228 / 268
   Middle of a plain run, line 16 where every line ties          22 / 11      205 / 239
   ============================================================= ============ =================

The same placements were run, with study scripts outside the repository,
with the lean chains in the tracker, 144 of each draw (uniform drift, every burst at +2,048 and at -1,920 units, 20 dB
and 30 dB, 1,728 bursts). The table counts lost bursts and bursts whose
first tracker decoded 16 bits without error, against the present rules
and tracker.

.. table:: Peak and drift-line rules with the lean chains, 1,728 bursts

   ============================================================= ====== ================= ===================
   Rules and tracker                                             Lost   First tracker ok  Lost that the
                                                                                          present design
                                                                                          decodes
   ============================================================= ====== ================= ===================
   Present rules, present tracker                                133    852               -
   Present rules, lean chains                                    135    848               11
   Lowest bin, lines 16 to 31 win a tie, lean chains             147    944               142
   Plain middle, lines 16 to 31 win a tie, lean chains           94     1,153             88
   Plain middle, line 16 where every line ties, lean chains      87     1,152             80
   ============================================================= ====== ================= ===================

With the present rules the lean chains lose bursts that today's tracker
decodes, seeded within 0.36 bins and 2,309 to 2,589 units off (4 to 6
errors in 19 bits). A tracker alone, seeded with drift 0 on a burst
drifting 2,048 units and 1.5 to 2 bins above its carrier, lost 121 of 300
bursts at 20 dB with the lean chains where today's tracker lost 102, and
115 against 54 at 30 dB. With line 16 on a tie most losses
are bursts at 20 dB seeded within 1.5 bins and 1,920 to 2,048 units off,
whose seed error and drift error run the NCO away from the carrier. So no
rule set was taken, and the tracker must first decode a 20 dB burst seeded
about 2,000 units off on that side.

Both middle rules decode more bursts of the uniform drift, but with line 16
on a tie a burst drifting 2,048 units is seeded 2,048 units off, and on
the 144 placements at +2,048 units the plain rule left 31 and 9 bursts
lost, where the present rule seeds them exactly (5 and 2 lost on 48
placements). The remaining losses are the far-drift fault above. In RTL
the plain rule took 34 flops in ``peak_allocator`` and the full-tie test
16 in ``drift_search``, and Yosys of the two modules alone at ``LANES = 2``
gave 5,307 um2 and 4,418 um2 more cells, so the rules and a far-drift mend
cannot both fit the die as built. The cases acquisition, edges_a, edges_b
and config needed new stimuli under the middle rule, and sustained decoded
2 wrong bits of 8 on a burst now seeded 0.28 bins off. None of this is in
the repository.

5. Not run
==========

The change is not laid out: no gate-level simulation, flow past placement
or sign-off run was made of it, so its timing is not measured. The lean
chains were measured in the model only. The far-drift and plateau faults stay open (design review A-1
and A-2), and the 12 dB rate with the seed half a bin and one row off is
8.7e-4 (T-7).
