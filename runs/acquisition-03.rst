===============================================================================
Run acquisition-03: the sign test of the halved drift step, and loop variants
===============================================================================

1. Cause
========

The tracker model of release 1.5 was traced window by window on the bursts
that it loses in three draws: ``seed_drift_far.py`` (400 clean bursts, seed
drift 2,048 units off), the burst matrix of ``test_model_bursts.py`` and the
12 dB points of ``ber_curve.py``. Three causes were found.

- Seed drift 2,048 units off. The coarse search gathers all eight windows
  while the carrier runs from about half a bin to 2.7 bins off the NCO. Past
  about a bin, a phase change inside a half turns a pair by 70 to 110
  degrees instead of a quarter, so one or two drift products fall on the
  wrong side after folding. The products then agree in sign in most windows
  (for example 12 of 14) but not in all, no drift step is taken, and the
  first correction reads a turn past two bins from the wrong side.
- 12 dB Es/N0, seed on the carrier. A search on a window about a quarter
  symbol off ends on a saturated first correction (32,767) from a noisy sum,
  and rule 4 of the drift step adds half an estimate whose products are
  noise. In burst 21000771 of the harness (seed 21) the estimate and the
  correction had opposite signs, and the tracker ran 0.7 bins off and lost
  the burst (41 errors in 102 bits).
- 12 dB Es/N0, seed half a bin and one row off. The pull-in at quartered
  gains does not learn a drift error of 128 units, and about one tracker
  in six enters track with the carrier 0.2 to 0.5 bins off, where the
  decided error slips now and then.

2. Change
=========

A drift error runs the carrier off to its own side, within the two bins
that the first correction reads, so a saturated first correction of the
other sign than the drift estimate comes from noise. Rule 4 of the drift
step (tracker arithmetic, section 7.1.7) now takes half the estimate only
when the estimate and the first correction have the same sign. The change
is one term of ``drift_choice`` in ``tracker_symbol.sv`` and one condition
in the model, and adds no state.

The table below gives the figures of the model before and after the
change, each from the repository's command named in its row, run from the
repository root with four jobs (``--jobs 4``). The release 1.5 column is
that of tracker arithmetic 7.1.10 and 7.1.11 before the change, and its
seed 41 figure was measured on a checkout of 4f0a8a1.

.. table:: Tracker model before and after the sign test

   ================================================================ ============== ==============
   Figure (command, ``tests/unit/tracker/``)                        Release 1.5    Sign test
   ================================================================ ============== ==============
   Matrix passes, seed 1000 (``test_model_bursts.py``)              699            699
   Matrix passes, seed 5000 (``--seed 5000``)                       692            692
   Bursts lost of 400 (``seed_drift_far.py --bursts 400``)          35             35
   12 dB on the carrier, seed 21, errors and lost (``ber_curve.py`` 42, 1          1, 0
   ``--esn0 12.0 --bursts 1000 --seed 21``)
   12 dB on the carrier, seed 41, errors and lost                   78, 2          37, 1
   12 dB, seed 23, half a bin and a row off, errors and lost        290, 7         290, 7
   ================================================================ ============== ==============

Compared burst by burst in the study harness below, the change decodes
every burst that release 1.5's model decodes in all of these draws and at
10.7 dB (seeds 31 and 33). It gains burst 21000771 and one burst of seed
41, and at 10.7 dB two bursts of seed 31 and one of seed 33. The tables of
tracker arithmetic 7.1.10 were measured again on the changed model. The
200-burst tables and the 40 dB rows at 1,024 and 1,408 units are
unchanged, and the 40 dB row at 2,048 units gives 580 errors instead of
582, with the same 14 bursts lost.

The bank test ``tracker_noisy_sign`` (``run_bank.py --noisy-burst
21000771``) drives ``tracker_bank`` with burst 21000771 of the harness,
compares every record and NCO word with the model, and fails unless the
burst decodes without error. Run on the RTL and model of 4f0a8a1 (before
the change) it failed with "102 of 128 bits decoded, 34 errors". The old
RTL against the changed model failed on the first record ("model 11006724
rtl 110085fb"). With the change it passed, 103 bits without error, and
``make unit`` passed 47 of 47 with the burst matrix as its listed miss
(699 of 720). ``make cases-check`` found all 18 cases equal to a fresh
generation, so no case's expected records changed, and ``make bench``
passed 16 of 16.

3. Variants not taken
=====================

The variants below were measured in a study harness outside the
repository that draws the bursts of ``seed_drift_far.py``,
``test_model_bursts.py`` and ``ber_curve.py`` exactly as those scripts do
and keeps each burst's outcome, on copies of the model. The base of each
row is release 1.5's model (1.5) or that model with run acquisition-02's
two changes rebuilt from its record (A2). A variant is taken only if it
loses no burst that release 1.5's model decodes.

.. table:: Model variants: far lost of 400, matrix seed 1000, 12 dB seed 21 and seed 23 errors and lost

   ========================================================== ==== ===== ====== =========== ===========
   Variant                                                    Base Far   Matrix Seed 21     Seed 23
   ========================================================== ==== ===== ====== =========== ===========
   None                                                       1.5  35    699    42, 1       290, 7
   Sign test of rule 4 (taken)                                1.5  35    699    1, 0        290, 7
   Acquisition-02's two changes                               1.5  22    705    39, 1       274, 7
   Sign test, correction kept after moves below 128 samples   1.5  22    701    0, 0        313, 8
   Sign test, full-search unwrap by the sum's own cross       1.5  35    703    1, 0        284, 7
   Sign test, at most four of 14 products dissenting          1.5  36    699    1, 0        290, 7
   Pull-in drift shift 16 + 5 (``TRACK_GAIN`` 0x5A59)         1.5  194   628    419, 10     885, 21
   Decided error in the last eight pull-in symbols            1.5  70    676    87, 2       572, 14
   Sign test, drift learned at every group of four products   1.5  22    700    1, 0        295, 7
   with a signed band, half-turn votes held in a run
   Drift learned at four products without the band test       A2   34    707    2,860, 70   2,867, 71
   Drift learned at six products, unanimous                   A2   26    701    515, 13     466, 12
   Drift learned at eight products, seven agreeing            A2   24    700    427, 10     1,000, 25
   Frequency loop in the search on the window's unit turns    A2   21    657    1,095, 27   1,263, 30
   Drift products only of the set whose sum leads             A2   27    692    0, 0        371, 9
   ========================================================== ==== ===== ====== =========== ===========

The rebuilt acquisition-02 changes reproduce that record's figures (far 22,
matrix 705 and 700, 12 dB 39 and 274 errors), but lose burst 1000189 of
the far draw, matrix bursts 1535 and 1672, and at 12 dB two bursts of seed
2 and three of seed 23 that release 1.5's model decodes. Each of its two
changes also loses bursts alone, as the unwrap by the sum's own cross does
far bursts 1000285 and 1000389. The dissent limit loses far burst 1000221,
whose first six products agree and whose later ones scatter. The group
learning row loses matrix bursts 1428 and 1672 and burst 23000237, and its
signed band adds one flop to each tracker.

The development branches of run acquisition-02 are not in this
repository, and its tracker change was rebuilt for this study from that
record's description.

4. Open
=======

The sign test mends only the misfired halved step. The losses with a seed
drift 2,048 units off (35 of 400 against release 1.4's 3, and 19 matrix
bursts that release 1.4 decodes), the 12 dB rate with the seed off the
carrier (2.8e-3) and on the carrier in the draw of seed 41 (3.6e-4), and
the plateau seed of design review A-1 are open. No variant above mends the
far-drift losses without losing bursts that release 1.5 decodes. The
change is not laid out, and its gate-level simulation has not been run.
