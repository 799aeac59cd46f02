===============================================================================
Run tracker-model-02: seed drift far off, and the RTL of the new loops
===============================================================================

1. Cause
========

The coarse search of tracker-model-01 corrects nothing for eight windows.
With a seed drift 1,408 units a sample off, which an early detection of a
strong burst can give, the carrier runs about 1.4 bins away during those
windows, the pairs that straddle a phase change then give biased turns, and
the pull-in gains follow too slowly. In the model 88 of 100 noise-free
bursts with that seed were lost, and the sustained case had five trackers
whose decisions differed from their bursts. With ``TRACK_ACQUIRE`` at 16 the
acquisition case left only 13 or 14 decisions on each burst, fewer than the
16 that the testbench requires, and its tracker 0 (seed 0.85 bins off)
locked a bin away.

2. Fix
======

The model, RTL, cases and tracker arithmetic of this run were made at a
development commit, 2d7cbd7, which is not in this repository's history.
Its working tree was kept, and its tracker files landed in
commit d08d6b3 with the changes of record tracker-rtl-01. The model
(``model/tracker.py``, tracker arithmetic, sections 7.1.2 and 7.1.5 to
7.1.7) adds to the coarse search:

- an early end from the third window on, once the inner and edge sums
  point the same way and one is more than twice the other;
- a folded second-order drift sum from consecutive unit turns of each set,
  whose quotient gives a drift step at the end of the search, applied by
  three extra correction passes;
- a lean from the signed inner imbalances, which moves the window 128
  samples instead of 0 or 256, and a restart only on opposed sums of
  under an eighth of their sizes;

and to the pull-in a run counter of like-signed large errors, which raises
the gains and takes a full correction past a quarter turn while the run
lasts. The cases write ``TRACK_ACQUIRE`` 12 instead of 16.

3. Results
==========

Model figures, from the model's BER harness and burst matrix as section
7.1.10 of the tracker arithmetic gives them, against tracker-model-01:

.. table:: Model against tracker-model-01

   ============================================= ==================== ==================
   Measure                                       tracker-model-01     This run
   ============================================= ==================== ==================
   Seed on the carrier, 12 dB                    3.2e-5, 0 lost       0 in 20,575
   Seed on the carrier, 10.7 dB                  3.9e-3, 2/200 lost   2.1e-3, 1/200 lost
   Seed 0.5 bins and one row off, 12 dB          2.3e-3, 1/200 lost   4.9e-5, 0/200 lost
   Seed drift 1,408 units off, no noise          88/100 lost          0/100 lost
   Seed drift 2,048 units off, no noise          99/100 lost          20/100 lost
   Burst matrix                                  500 of 720           664 of 720
   ============================================= ==================== ==================

The RTL (``rtl/tracker_symbol.sv``, ``rtl/tracker.sv``) was brought to the
model. The bank test matched the model record for record with stimulus
seeds 5 and 3 and aligned with seeds 5, 7 and 3, and failed, as it must,
with a bit of the model flipped. The cases were generated again
(``make cases-check``: 14 cases equal a fresh generation) and the testbench
passed 16 of 16 (``signoff run signoff/cotopaxi_unbd.toml --only
lock,design,bench``). Synthesis and the floorplan stage of this RTL gave:

::

    floorplan: cells_without_buffers  54536
    floorplan: flops                  9343
    floorplan: final_cell_area_um2    1185637
    floorplan: die_width_um           2619.36
    floorplan: die_height_um          1746.36

4. Not run and open
===================

- The die of 4,574,361 um2 is over the locked ceiling of 4,345,000 um2. The
  tracker bank grew from 4,011 to 5,081 flops and from 26,494 to 32,622
  cells in a quick synthesis. The new loops need a smaller form, for
  example state shared in the engine or narrower sums, before a layout.
- The bank test with stimulus seed 7 stops on the RTL's assertion of a
  tracker armed while busy: its plan re-arms tracker 1 at sample 40,000,
  while the new model still tracks that burst (seed one bin off at the
  largest drift line), which it decodes with 17 errors in 57 bits when
  the re-arm is moved. That is a miss of the model inside the acquisition
  range.
- The burst matrix fails at seed drifts of 1,024 and 2,048 units off (56
  bursts), worst with the seed 1.25 bins behind the carrier.
- The engine's worst time for one event rose from 99 to about 146 cycles.
  Eight trackers that end their coarse search on the same sample would
  need about 1,170 cycles, more than the 1,130 of the sample slot at the
  fastest sample rate. The aligned bank runs peaked at 91 of 113 samples.
- The generator's check of DR-6 reports, as a listed miss, a report of the
  ended burst at bin 610 at hop 14 in the ended case.
- No timing run was made of this RTL.
