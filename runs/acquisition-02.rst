===============================================================================
Run acquisition-02: fine timing steps, the full-search unwrap and plateau rules
===============================================================================

1. Cause
========

A tracker whose seed drift is 2,048 units off runs away from its carrier
by a quarter bin a window. After the coarse search the tracker of
release 1.5 leaves out the correction of every window that follows a timing
move, and in the pull-in a fine move of a few samples comes about every
other window, so half the corrections that would follow the drift are lost.
A full search that ends without evident drift also leaves a first
correction past a quarter turn folded back towards the wrong side.

Both were traced window by window in the model on the bursts of
``tests/unit/tracker/seed_drift_far.py`` that release 1.5's model loses.
The changes below are on the development branch
``dev/tracker-acquisition`` of this repository (commit 834bf95) and are
neither in main nor laid out.

2. Tracker changes
==================

The branch changes tracker arithmetic 7.1.7 in two places, in the model and
in ``tracker_symbol.sv``:

- A correction and timing step are left out only after a move of 128
  samples or more. A fine move shifts the centres of the pair by less than
  64 samples, so that window still gives a usable correction.
- After a search that gathered all eight windows without evident drift, a
  first correction past a quarter turn is unwrapped to the side of the
  chosen sum's own cross product. With evident drift the side is the drift
  sum's, as before.

The drift step is taken from the first correction before the unwrap, since
its rules look for the quotient at its limit. The first model of the branch
took it after the unwrap, and the top-level testbench found the difference
from the RTL in case ``timing_clean`` (one tracker's drift, and from it the
peaks counted near a busy tracker at hop 21). Neither change adds a flop,
and the floorplan stage gave the same die at eight threads.

The table below compares the models of release 1.4, release 1.5 and the
branch. Each figure comes from the command in its row, run in the
repository's ``tests/unit/tracker/`` with three to five jobs.

.. table:: Tracker models

   ======================================================= =========== =========== ===========
   Figure (command)                                        Release 1.4 Release 1.5 Branch
   ======================================================= =========== =========== ===========
   Matrix passes, seed 1000 (``test_model_bursts.py``)     705         699         705
   Matrix passes, seed 5000 (``--seed 5000``)              702         692         700
   Bursts lost of 400 (``seed_drift_far.py``)              3           35          22
   12 dB, seed on the carrier, errors (``ber_curve.py``    8,149       42          39
   ``--esn0 12.0 --bursts 1000 --seed 21``)
   12 dB, seed on the carrier, bursts lost                 47          1           1
   12 dB, seed off, errors (``--seed 23 --seed-error 0.5`` 8,787       290         274
   ``--drift 2048 --drift-error 128``)
   12 dB, seed off, bursts lost                            64          7           7
   ======================================================= =========== =========== ===========

At seed 1000, 14 matrix bursts that release 1.4's model decodes still fail
on the branch (19 on release 1.5), measured case by case on the branch's
first model, df7b29b, whose failing set the later commit keeps. Most have
the seed 1.25 bins behind the carrier and the first symbol a quarter into
a half, where the drift products disagree and no drift step is taken. A
search capped at five windows, a shorter run for the larger gain and a
skip only after moves of 32 or more were also tried. Each that recovered
more of ``seed_drift_far.py`` raised the errors at 12 dB by three to ten
times, and none was kept.

The branch adds the bank tests ``tracker_far_fine_step`` and
``tracker_far_halved``, two bursts of the ``seed_drift_far.py`` draw, and
the testbench case ``tied_drift_phase``, the bursts of ``tied_drift`` 448
samples earlier. Each failed before the change that it tests. The first
ran release 1.5's RTL against the branch's model and stopped on "NCO
frequency 5660d706 at sample 8192, model 56ec8c91". The second failed on
the model that took the drift step after the unwrap. The case failed the
generator's own check on release 1.5's model ("burst 6 decoded with 2
errors in 8 bits"). On the branch ``make unit`` passed 48 of 48,
``make bench`` 16 of 16 and ``make cases-check`` 19 cases. On 200 bursts
with the seed on the carrier (``--seed 2``) the 12 dB point lost 2 bursts
where release 1.5's model lost none, while the 1,000-burst point above did
not change in count.

3. Plateau and drift-line rules
===============================

The plateau fault of design review A-1 was studied in a second development
copy (``dev/plateau-peak``, commit 8d92311, on the branch's first tracker
model). It peaks the middle of a plateau of best sums with the lowest bin's
line and recent sum, and resolves a tie of drift lines from line 16 (no
drift) outward instead of from line 0. The study drew 48 placements of two
bursts at 20 dB and 30 dB above the noise. The table below counts bursts
never decoded without error, of 96 at each level.

.. table:: Plateau study, bursts never decoded (20 dB / 30 dB)

   ================================ ============== ============== ==============
   Peak rule and tied line          Drift drawn    Every drift    Every drift
                                    -1,920..2,048  2,048          -1,920
   ================================ ============== ============== ==============
   Lowest bin, line 0 (release 1.5) 19 / 15        6 / 7          46 / 38
   Lowest bin, line 16 first        12 / 16        38 / 36        23 / 1
   Middle, line 0                   28 / 22        0 / 5          44 / 46
   Middle, line 16 first            8 / 12         35 / 24        44 / 17
   ================================ ============== ============== ==============

No rule is best on every draw. Line 16 first halves the losses of the
uniform draw and the bursts that drift far down, and loses most of those
that drift 2,048 units, which line 0 seeds exactly. With the middle rule,
four cases of the generator fail its own checks (``acquisition``,
``edges_b``, ``clear_unstarted`` and ``tied_drift``), and ``plateau_seed``
still decodes with errors, since hop 3 has four rows and every line ties.
The copy stays outside main.

4. Not done
===========

Neither branch was laid out, and neither is in main. ``.ci/run`` on a clean
clone of the tracker branch, before it was rebased onto 8eaaba6, passed 6
of 6 steps (coverage and mutants included, 2 of 2). The rebase brought only
the declaration order of record release-15, section 2, and ``make
check-xprop`` passes on the rebased branch. The gate-level simulation of
the branch was not run.
The burst matrix and ``seed_drift_far.py`` still lose more than release
1.4's model, and the 12 dB rate stays above 1e-4.
