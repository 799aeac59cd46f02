===============================================================================
Run acquisition-05: full-turn chains in the RTL
===============================================================================

1. Causes
=========

Run acquisition-04 left a model of lean full-turn chains that decodes every
far and matrix burst of the model's draws, and three kinds of burst that it
lost where release 1.7's tracker decodes them. Window traces of copies of
the model gave their causes.

- Run-up on the wrong side. A step learned during the coarse search returns
  the frequency that the drift error has run up since the arming, which
  puts the carrier back at its seed error. When the seed lies on the side
  that the drift error runs the carrier towards, the carrier has just
  crossed the NCO, and the run-up throws it past the two bins that the pair
  turn reads. In a noisy burst seeded 1.5 to 2 bins off at 30 dB the
  carrier was 0.50 bins off when the step was learned at window 5 and 2.11
  bins off after the run-up.
- Band edge. A drift error of 2,309 to 2,589 units turns the chain
  products by 51 to 57 degrees, at the top of band 2, so at 20 dB noise
  takes every other product out of the band, no run reaches four, and the
  search runs on until the carrier is 2.6 to 3 bins off.
- Late noise runs. In burst 23000892 of the 12 dB draw, four band-2
  products of noise from window 4 on learned a step of -13,573 against a
  drift error of -128 units.
- First decision before the first correction. In the testbench case
  ``sustained`` (``TRACK_ACQUIRE`` 12) a step learned at window 6 restarts
  the search, which then ends at the event that also ends pull-in. The
  tracker entered track at that event, and its first decision was made
  before the first correction was applied, 0.72 bins off, and was wrong.

2. Change
=========

The lean chains are built in the model and the RTL (tracker arithmetic,
sections 7.1.2, 7.1.6 and 7.1.7), with four rules found in the study:

1. The run-up passes of a learned step are left out when the leading sum
   turns more than about 27 degrees the other way from the step, no
   further than about 117 degrees, and the inner and edge sums agree in
   sign or clearly differ in size.
2. The top of band 2 rises from 57 to 68 degrees while the mean turn is 63
   to 135 degrees and the product turns the same way as the drift sum.
3. A band-2 run learns only when it started within the first two products,
   and a run counts up to 7.
4. Once the carrier has run off, a band-2 run of two or more may pass over
   one product, and such a run must then agree with the drift sum.

A tracker enters track only at the end event after the one that ends the
coarse search.

Each tracker has four new flops (the two chain ends and a miss flag for
each chain, the run-up flag sharing one of them) and the engine 35. The
engine's separate size products are replaced by sizes formed from the
search words, and those sizes, the choice of the leading sum, the learning
decision and the run-up test are registered (section 4). The table compares release 1.7's model (afd25fc) with this
one, from ``tests/unit/tracker/loop_study.py model/tracker.py --jobs 3``.

.. table:: Tracker model of release 1.7 and with the chains

   ======================================================= ============== ==============
   Draw (loop_study.py)                                    Release 1.7    Chains
   ======================================================= ============== ==============
   Far, 400 bursts seeded 2,048 units off, lost            35             0
   Matrix, seed 1000, decoded of 720                       699            720
   Matrix, seed 5000, decoded of 720                       692            719
   12 dB on the carrier, seed 21, errors and lost          1, 0           1, 0
   12 dB on the carrier, seed 41, errors and lost          3, 0           1, 0
   12 dB, half a bin and a row off, seed 23                90, 2          85, 2
   10.7 dB on the carrier, seed 31                         142, 3         142, 3
   10.7 dB, half a bin and a row off, seed 33              530, 11        498, 10
   ======================================================= ============== ==============

Burst by burst the chains lose no far, matrix or BER burst that release
1.7's model or the lean model of run acquisition-04 decodes, and two
bursts of the seed-33 draw gain errors (40 to 43, and 0 to 1). With
``ber_curve.py --esn0 40 --bursts 100 --seed 5 --seed-error 0.5 --drift
2048`` the draw with the seed drift 2,048 units off now loses none of its
100 bursts, where release 1.7's model lost 13.

Every argument set of the bank tests of ``tests/unit/run.sh`` matched the
model in every record and NCO word, as did seventeen more runs with seeds
1 to 13 and seed drifts 1,024 to 2,048 units off, and three runs with
``TRACK_ACQUIRE`` 3, 5 and 8, in which the rule for entering track acts 4
to 9 times a run. The longest event took 164 cycles (``--seed 7
--falling --drift-off 2048``, 153 before), and the longest waits were
1,101 and 1,128 cycles (``--aligned --seed 7`` and ``--aligned --seed 5
--drift-off 2048``, 911 and 954 before), so the input now waits for the
engine in those runs (8 and 36 cycles in all). ``make bench`` passed 16 of
16 with the new expected records of ``sustained``, ``tied_drift_far`` and
``noisy_drift``. ``tied_drift_far`` is a full test now, and ``noisy_drift``
decodes 1 error in 19 bits (2 before). ``make unit`` passed 52 of 52, with
the burst matrix now an expected pass and, with inverted bits, an expected
failure.

3. Top level
============

Scripts outside the repository ran the whole model on random stimuli.

- Clean bursts found on tied lines at hop 1, as in ``tied_drift_far``: 37
  random layouts of 2 to 8 bursts with drift 0, and 37 with drift 0 to
  1,024 units. A run counts when a burst gets no tracker that decodes 16
  bits without error. Release 1.7's model left a burst undecoded in 8 and 7
  runs, and the chains in 6 and 6, losing no burst that release 1.7's model
  decodes. In the one such run traced (drift 0, layout 26), the burst at
  bin 773.7 was reported at bins 775 and 772, and the tracker seeded 1.3
  bins above it decoded with errors.
- The 1,728 bursts at 20 and 30 dB of random drift of run acquisition-04,
  with the present peak and drift-line rules: 121 lost against release
  1.7's 133. Five bursts that release 1.7's model decodes are lost, three
  of them seeded 3,968 units off in drift or 3 bins off in frequency, one
  0.75 bins and 1,663 units off (1 error in 20 bits) and one 1.78 bins off.

4. Area and timing
==================

A first build with the engine's size products kept gave 797,616 um2 of
cells and 439 rows, over the die ceiling (``make synth floorplan`` with the
synthesis of run synth-area-01). Without them it gave 793,185 um2 and 8,412
flops, but ``make place`` on a copy then missed setup by 1.083 ns (TNS
-369 ns), on a path of about 60 cells from the engine's tracker select
through the sizes of the search words to a chain's miss flag
(``u_tracker_bank.g_tracker[3].u_tracker.end_missed``). The sizes (14 bits
each), the choice of the leading sum, the learning decision and the two
bits of the run-up test are now registered, one or two cycles ahead of the
steps that read them, which come more than three cycles after the last
search write of an event. The bank tests matched the model as before, with
the same engine figures.

.. table:: Area and placement of the chains

   ========================================= ============== ============== ==========
   Build (``make synth floorplan``,           Cells (um2)    Flops          Setup WNS
   ``make place``)                                                          at place
   ========================================= ============== ============== ==========
   afd25fc with the synthesis of 5dfedbf     779,880        8,378          +0.052 ns
   Chains, sizes formed combinationally      793,185        8,412          -1.083 ns
   Chains, sizes and choices registered      791,283        8,445          +0.038 ns
   ========================================= ============== ============== ==========

The worst placed path then runs from the engine's tracker select through
the fine search words to a tracker's ``loop_middle[15]`` (+0.04 ns), a path
that the change does not touch. The die keeps 438 rows, but with little to
spare: another register placement of 796,066 um2 took row 439. The
flow past placement was not run on this RTL. With the same synthesis and
release 1.7's RTL, global route ended at -0.712 ns after repair (run
synth-area-01).

5. Variants not taken
=====================

Pull-in and hand-over changes on the lean model (a fine move keeps its
correction, a settled pull-in takes the decided turn at the tracking gains,
a run boosts the drift from its fifth large error, a learned band needs a
chain on its side, the vote hold needs a learned drift, and an opposed
decided turn past 45 degrees keeps the pair) gave 0, 1 and 2 errors and no
loss at 12 dB (seeds 21, 41 and 23) and 62 and 166 errors at 10.7 dB,
without losing a far, matrix or BER burst of the two references. They were
built in RTL on a copy, bit for bit in the bank tests, for about 5,600 um2
more cells, which with the chains is over the die. At the top level the
combined model lost 129 of the 1,728 bursts, 52 of them decoded by release
1.7's model, so they were not taken. Their model change against this
checkout's model is ``runs/acquisition-05/tracker_pullin.patch`` (``patch
-o pullin.py model/tracker.py runs/acquisition-05/tracker_pullin.patch``,
then ``loop_study.py pullin.py``).

The middle of a plain run of equal best sums as the peak, with the entry of
the peak list corrected when its run closes, took two flops in
``peak_allocator`` and no measurable area, and the tie order that takes
lines 16 to 31 before 0 to 15 none. With release 1.7's tracker the middle
rule lost 128 of the 1,728 bursts (first trackers right 832 against 852),
and the case ``sustained`` then decoded one wrong bit, so neither rule was
taken.

6. Not run
==========

No layout of the change was made, and its timing is not closed. Gate-level
simulation, mutants and coverage of the new RTL ran only as CI runs them.
The top-level studies used scripts outside the repository.
