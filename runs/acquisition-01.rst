===============================================================================
Run acquisition-01: strong bursts on a plateau, and seed drifts far off
===============================================================================

1. Cause
========

Two faults of the tracker's acquisition were studied in the model. A strong
burst saturates the codes several bins either side of its carrier, the best
sums then form a plateau, and the peak rule of specification section 5.6
marks the plateau's lowest bin, up to three bins below the carrier. A burst
whose seed drift is 2,048 units off runs a quarter bin a window away from
the NCO while the coarse search gathers without correction, and after eight
windows it can lie past the two bins that the first correction reads.

The studies ran on development copies of the model (commits 4e120b0 and
20fd847, which are not in this repository's history) with the study
scripts of those copies, except where a command of this repository is
named. The tracker arithmetic (sections 7.1.10 and 7.1.11) gives the
figures of the tracker that landed, each with its command.

2. Plateau peak
===============

The peak was moved to the middle of a plateau, the upper bin of two, with
the line and recent sum of either the middle bin or the lowest bin. A
plateau is a run of equal best sums with lower sums on both sides. In the
RTL the middle rule was brought to the model and passed the history unit
test (176 hops at two, three and four lanes), where the present
``peak_allocator`` failed 40 of them.

On two bursts 20 dB and 30 dB above the noise, drifting 2,048 units a
sample and placed at random 24 times, the middle rule seeded 37 of 48
reports within 1.25 bins at 20 dB, against 27 for the lowest bin, and left
no burst undecoded, against 4. On 48 placements with drifts drawn from
-1,920 to 2,048 units, it lost more bursts than the present rule with every
tracker model tried.

.. table:: Bursts of 96 never decoded without error, random drifts

   ============ ============= ====== ======
   Peak rule    Tracker model 20 dB  30 dB
   ============ ============= ====== ======
   lowest bin   present       26     19
   middle       present       32     30
   lowest bin   evident drift 26     19
   middle       evident drift 32     25
   lowest bin   mid-search    26     20
   middle       mid-search    32     26
   ============ ============= ====== ======

On three or four rows every line of the drift search ties and line 0 is
taken, so the seed drift is 2,048 units a sample whatever the burst's. For
a burst that drifts less, the lowest bin of the plateau partly offsets the
frequency that this drift projects to the first sample, and the middle bin
does not. Ties given to the line nearest 16 decoded 21 of the 96 at 20 dB
(19 at 30 dB) with the middle rule, but then lost bursts that do drift
2,048 units, which line 0 had seeded exactly. The middle rule with the
lowest bin's line added 15 flops to ``peak_allocator`` in a stand-alone
synthesis, and the floorplan stage at four threads gave the same die.

The peak rule was therefore left as it is. The plateau fault stays open
until the seed drift of an early hop no longer decides the outcome.

3. Tracker loops
================

Each variant below was measured on the burst matrix
(``tests/unit/tracker/test_model_bursts.py``, 720 bursts, first record
within 44 symbols), on ``tests/unit/tracker/seed_drift_far.py --bursts 400``
(clean bursts without drift, seed drift 2,048 units above or below) and at
12 dB Es/N0 on 1,000 bursts with ``ber_curve.py`` (seed 21 on the carrier,
seed 23 half a bin and 128 units off). The previous release's model was
run on the same matrix.

.. table:: Tracker model variants

   ================================= ========== ========== =========== ========= =========
   Model                             Matrix     Previous   Matrix      Drift far 12 dB
                                     seed 1000  passes,    seed 5000   lost      seed 21
                                                this fails                       
   ================================= ========== ========== =========== ========= =========
   Previous release                  705        0          702         3         not run
   Present before this run           664        46         651         65        4.08e-4
   Correction during the search      673        34         655         not run   1.05e-2
   Unwrap by the estimate alone      696        22         not run     42        2.20e-2
   Evident drift (ef6e794)           685        29         677         58        4.08e-4
   Mid-search drift step             701        18         692         not run   4.08e-4
   Mid-search step on four products  699        19         692         35        4.08e-4
   with the evident drift (landed)
   ================================= ========== ========== =========== ========= =========

A correction applied during the search from the inner and edge turns
together points the wrong way where a phase change falls a quarter into a
half, and noise drives it at 12 dB. An unwrap of the first correction by the
drift estimate alone fires on noise, because estimates of 8,192 or more are
common there. The evident drift takes the estimate only when five or more
products lie on one side and each within 7 to 37 degrees, which noise at
12 dB did not give in 2,000 bursts. The mid-search step applies the
estimate at the fourth product when all four lie in one band and agree in
sign, with the frequency that the drift ran up since the arming, and
restarts the search with the carrier held. A run of four products anywhere
in the search fired once on noise at seed 23, so the landed form tests only
the first four.

With seed 23 and the carrier drifting 2,048 units a sample, as section
7.1.10 measures it, the landed tracker makes 290 errors with 7 of 1,000
bursts lost, against 244 and 6 before this run. That burst is the price of
the mid-search step. Both landed changes are in the RTL and match the model
in the bank tests (``make unit``).

4. Not done
===========

The landed tracker still fails 19 matrix bursts that the previous
release's model decodes at seed 1000, and loses 35 of 400 bursts of
``seed_drift_far.py`` against 3. Failures cluster at first symbols a
quarter into a half (64, 192, 320 and 448 samples), where a data change
turns a product by about 45 degrees, so no band or sign test holds. The bit
error rate at 12 dB stays above 1e-4. The plateau fault of section 2 is
open.
