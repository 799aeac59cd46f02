===============================================================================
Run tracker-width-01: narrower tracker state in the model
===============================================================================

1. Purpose
==========

Before the tracker bank's state was shared between phases (run
tracker-area-01), the state of the model was narrowed to see which widths
and which parts of the coarse search could go at what cost. The study ran
on a working copy of ``model/tracker.py`` with each candidate behind a
switch, with nothing set reproducing the model line for line. No RTL was
changed and no candidate is in the model of the repository.

2. Measures
===========

Each candidate was measured with the model's BER harness (12 dB and
10.7 dB, 200 bursts, seeds 2 and 3 as in section 7.1.10 of the tracker
arithmetic; 40 dB with seed drifts 1,408 and 2,048 units off) and the burst
matrix. The main candidates were also measured on 1,000 more bursts at 12
dB for each seeding (``--seed 21``, and ``--seed 23 --seed-error 0.5 --drift
2048 --drift-error 128``) and on two more burst matrices (seeds 2000 and
3000).

3. Results
==========

The unchanged model lost one of 1,000 bursts at 12 dB seeded on the
carrier and six seeded half a bin and one row off, so one lost burst decides
whether a 200-burst point is under 1e-4. These two figures were repeated
on the repository's model, with the same commands::

    Es/N0 dB    bits errors       BER    theory  lost
        12.0  102872     42  4.08e-04  6.54e-08     1      (--seed 21)
        12.0  102872    244  2.37e-03  6.54e-08     6      (--seed 23, half a bin and one row off)

The combinations are listed in the table below, with flops saved per
tracker against the RTL's widths and losses on the 1,000-burst points.

.. table:: Combinations of narrower state

   ===== ============================================== ======= ============ ============== =========
   Name  Changes                                        Flops   Lost of 1000 Burst matrix   Near 432
   ===== ============================================== ======= ============ ============== =========
   none  the model as it stands                         0       1 / 6        664            432
   a2    20-bit phase, 8-bit turns, drift estimate kept 85      1 / 4        659            432
   b2    no drift estimate, 20-bit phase, 8-bit turns,  157     0 / 4        638            432
         narrower frequency, drift, sums and halves
   b     as b2 with a 16-bit phase and 6-bit turns      169     1 / 6        636            431
   ===== ============================================== ======= ============ ============== =========

Single changes that damaged the results beyond the spread of the draw were
sums saturated at 9 or 10 bits, a phase of 12 bits or fewer, and removing
the pull-in run boost (29 and 72 of 100 lost at 1,408 and 2,048 units off).
Dropping the drift estimate costs only bursts whose seed drift is 1,024
units or more off (matrix rows 133 to 131 and 99 to 76).

4. Not run and open
===================

- Flops only; the engine logic that a candidate removes was not counted,
  and no candidate was synthesized.
- Only the reset gains and bursts of 48 and 128 symbols were used; inputs
  weaker than noise of 1,000 a component were not tried with narrower sums.
- The loss counts of 0 to 8 in 1,000 cannot separate differences smaller
  than about a factor of two.
- The study found that the 12 dB rate is above the 1e-4 asked of the
  tracker (design review, T-7).
