===============================================================================
Run tracker-model-01: tracker timing and frequency loops in noise
===============================================================================

1. Cause
========

With the timing search of release 1.2 every window moved by the full
junction imbalance once it passed 8 of 128, and the first window moved by
128 samples on an inner imbalance of 8. At 10.7 to 12 dB Es/N0 the imbalance
of a pair of halves has a noise of about 35 to 45 of 128, so noise alone
moved the windows at about every other symbol, and a phase change or a
frequency offset in the first window set the window half a symbol off. The
frequency loop in track read the turn of the pair of halves, whose noise in
bins is about three times that of the turn between decided symbols, and the
gains of the pull-in followed the noise of the last symbol.

2. Change tried
===============

The model of a development commit, ab1c18e, which did not land and is not
in this repository's history, has these timing and frequency loops, with
the RTL matching it in the bank test:

- a coarse search that gathers the unit turns of the pairs within the
  windows and across their starts for eight windows, chooses the set without
  phase changes, moves a half symbol when that is the set across the starts,
  and takes the first frequency correction from the mean turn of that set;
  opposed sums of like size (a run of ones) start it again;
- timing steps from the junction imbalance at phase changes only, with a
  gain of 1/count (1, 1/2, 1/4, 1/8), and half-turn votes when the phase
  changes are seen within the windows rather than at their starts;
- pull-in gains that fall with the corrections counted, a pull-in drift
  field of 7 instead of 5 and 24 symbols of pull-in instead of 10;
- in track, the decided error (turn between decided symbols with the data
  removed) instead of the turn between halves;
- a ``TRACK_LOSS`` count of 0 never releases (this one is in main).

3. Commands
===========

Run from the repository root of that commit, with the old model for the
comparison taken from release 1.2's tree with the band power patch::

    python3 tests/unit/tracker/ber_curve.py --bursts 200 --jobs 5
    python3 tests/unit/tracker/ber_curve.py --esn0 12.0 --bursts 400 --seed 2 --jobs 5
    python3 tests/unit/tracker/ber_curve.py --esn0 10.7 12.0 15.0 40 --bursts 200 --seed 3 \
        --seed-error 0.5 --drift 2048 --drift-error 128 --jobs 5
    python3 tests/unit/tracker/ber_curve.py --esn0 12.0 --bursts 200 --seed 3 \
        --seed-error 0.5 --drift 2048 --drift-error 128 --gain 0x5A59 --jobs 5
    python3 tests/unit/tracker/ber_curve.py --esn0 40 --bursts 100 --seed 5 \
        --seed-error 0.5 --drift 2048 --drift-error 1024 [--gain 0x5A59] --jobs 5
    python3 tests/unit/tracker/test_model_bursts.py --jobs 8

The old model was run with the same ``ber_curve.py`` (100 bursts a point,
``--gain 0x5A59``, its own reset values otherwise), and with the burst matrix
of this commit at its first-record limit of 28 symbols.

4. Results
==========

Bit error rate with the seed on the carrier, bursts of 128 symbols. The old
model's figures are from 100 bursts a point, the new ones from 200 (600 at
12 dB, seeds 1 and 2).

.. table:: Bit error rate, seed on the carrier

   ========= ============== ============= ========== ============= ===================
   Es/N0     Old rate       Old lost      New rate   New lost      Differential
   ========= ============== ============= ========== ============= ===================
   10.7 dB   1.58e-1        26/100        3.9e-3     2/200         4.0e-6
   12.0 dB   8.98e-2        10/100        3.2e-5     0/600         6.5e-8
   13.5 dB   3.34e-2        4/100         0          0/200         9.5e-11
   15.0 dB   1.26e-2        2/100         0          0/200         9.2e-15
   18.0 dB   3.67e-3        1/100         0          0/200         2.0e-28
   ========= ============== ============= ========== ============= ===================

At 12 dB the new model made 2 errors in 61,648 bits (0 in 20,552 with seed
1, 2 in 41,096 with seed 2), both in the first two decisions of their
bursts.

Seed 0.5 bins off and seed drift 128 units off on the side to which the
carrier runs (200 bursts, seed 3):

::

    Es/N0 dB    bits errors       BER    theory  lost
        10.7   20545    322  1.57e-02  3.95e-06     8
        12.0   20561     48  2.33e-03  6.54e-08     1
        15.0   20568      0  0.00e+00  9.23e-15     0
        40.0   20564      0  0.00e+00  0.00e+00     0

With ``TRACK_GAIN = 0x5A59`` the same bursts at 12 dB gave 125 errors in
20,553 bits and 3 lost. With the seed drift 1,024 units off and no noise,
100 bursts lost 41 with the reset value and 8 with 0x5A59.

Burst matrix (``test_model_bursts.py``, 720 bursts), against the old model:

.. table:: Burst matrix, bursts decoded without error

   ===================== =========== ===========
   Seed drift off        Old model   New model
   ===================== =========== ===========
   0, 128 and 256        424 of 432  430 of 432
   1,024                 142 of 144  70 of 144
   2,048                 134 of 144  0 of 144
   ===================== =========== ===========

The new first records leave at most 43.3 symbols after the arming (old
35.5, old limit 28), because pull-in now lasts 24 symbols.

5. Not run and open
===================

- The reworked loops are not in main. In the testbench case ``sustained``
  the detection seeds tracker 6 with a drift of +1,280 units for a burst at
  bin 830 drifting -128 units a sample, 1,408 units off. The coarse search
  applies no correction for eight windows, in which the carrier moves about
  1.5 bins, and the pull-in drift gain of the reset value then follows too
  slowly: the burst decodes with errors. A pull-in drift field of 5, the
  release 1.2 gain schedule, a track drift field of 3 or 4, and a drift
  estimate from the two halves of the coarse sums were each tried in the
  model and either did not decode that burst or raised the 12 dB error
  rate (14 of 100 noise-free bursts lost with a seed drift 1,408 units off
  at field 5; 27 of 400 bursts with errors at 12 dB with the release 1.2
  schedule; the drift estimate lost 90 of 400 at 12 dB). Two more tries
  in the model: corrections during the gathering (frequency error of the
  pair within the window, left out when the pair across the window start
  disagrees) lost 80 of 100 noise-free bursts at 1,408 units with the reset
  drift field, and 2 of 100 with field 5 and the release 1.2 halving, but
  then 15 of 400 bursts had errors at 12 dB; a drift estimate from squared
  products of consecutive turns, applied when their coherence is 0.9 or
  more, still lost 55 of 100 noise-free bursts at 1,408 units, because the
  carrier is 1.5 bins off by the eighth window and the pairs that straddle
  a phase change then turn by less than the others.
- The figures are of the model. The RTL of that commit matched it record
  for record in the bank test (section 7.1.11 of the specification), which
  was run on its default stimulus seed, seeds 3 and 7 and the aligned run,
  not on these
  bursts.
- A seed drift of 1,024 or 2,048 units off now fails where release 1.2
  acquired most such bursts. The detection's seeds lie on rows 128 units
  apart, so the matrix rows up to 256 units stand for its seeds; the larger
  rows stay in the matrix as a listed miss.
- At 12 dB with seeds 0.5 bins and one row off, 1 of 200 bursts was lost
  (2.3e-3), which is above the 1e-4 aimed at for seeds from a detection; with
  the seed on the carrier the rate is 3.2e-5.
