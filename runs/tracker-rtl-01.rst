===============================================================================
Run tracker-rtl-01: the new tracker loops in the RTL of the checkout
===============================================================================

1. Cause
========

The tracker loops of record tracker-model-02 were kept off the main line
because three tests failed and the die was too large. The bank test with
stimulus seed 7 stopped on the RTL's assertion of a tracker armed while
busy. The engine's longest events, eight at once, could overrun the 113
samples in which a result must be written when samples arrive ten cycles
apart. The floorplan rule gave a die over the locked ceiling.

Seed 7 is no miss of the tracker. Run alone in the model, tracker 1 of the
plan (seed one bin below the carrier, drift line 31) locks within 0.01 bins
by its 18th symbol and decodes its burst without error in 40 bits. Noise
after the burst's end keeps its level above the floor, so that it releases
for loss 17 symbols after the end (at symbol 81, against 71 with seeds 3 and
5). The plan re-armed that tracker at sample 40,000, before the release,
which the allocator never does. The 17 errors in 57 bits that the bank
test printed for that burst came from the 17 decisions after its end, of
which the report left only 12 uncounted. With 24 uncounted it prints 0
errors in 57 bits, and the re-arm waits until sample 42,437.

2. Fix
======

- ``tests/unit/tracker/run_bank.py``: a planned arm of a tracker that the
  model still holds waits until 64 samples after the model's release, and
  the report leaves 24 decisions after a burst's end uncounted.
- ``rtl/tracker.sv``, ``rtl/tracker_bank.sv``: a tracker holds
  ``tracker_sample_ready`` low while a result not yet written is due within
  two samples (tracker arithmetic, section 7.1.6), so a slow engine delays
  the input instead of missing its position. The bank testbench can hold
  the engine off its multiplier (``--engine-hold SAMPLE CYCLES``), and
  ``make unit`` runs the aligned plan with a hold of 3,000 cycles from
  sample 6,130.
- ``rtl/tracker.sv``: a tracker that has taken no sample when ``enable`` is
  cleared takes none until the release (specification, section 6, rule 6).
  A later commit widens this, so that no tracker takes a sample from the clear
  until the release.

3. Results
==========

Commands and outcomes, on the RTL and model of commit d08d6b3:

.. table:: Bank test, model against RTL

   =============================== ============ ================= ===================
   Run                             Records      Engine event      Event to result
   =============================== ============ ================= ===================
   ``--seed 5``                    match        128 cycles        429 cycles
   ``--seed 3``                    match        135 cycles        389 cycles
   ``--seed 7``                    match        128 cycles        549 cycles
   ``--aligned --seed 5``          match        130 cycles        901 cycles
   ``--aligned --seed 7``          match        132 cycles        911 cycles
   ``--aligned --seed 3``          match        135 cycles        891 cycles
   =============================== ============ ================= ===================

With ``--aligned --seed 5 --engine-hold 6130 3000`` the records matched and
the input waited 1,944 cycles. With the wait taken out of
``tracker_sample_ready`` (a copy of the RTL) the same run stopped::

    %Error: tracker.sv:749: Assertion failed in tracker_bank_tb.dut.g_tracker[0].u_tracker:
        tracker 0 symbol engine late for the end of a window

``make unit``: 43 passed, 0 failed (the burst matrix is the listed miss of
664 of 720). ``make bench``: 16 of 16 items. ``make cases-check``: 14 cases
equal a fresh generation, with the generator's listed miss of DR-6 (hop 14
of case ``ended`` reports bin 610 from an ended burst). The model's BER
harness with ``--esn0 12.0 10.7 --bursts 200 --seed 2 --jobs 4`` repeated the
figures of the tracker arithmetic, section 7.1.10: no error in 20,575 bits
at 12 dB and 43 in 20,572 (2.09e-3, one burst lost) at 10.7 dB.

Synthesis and the floorplan stage (``make floorplan THREADS=2``):

.. table:: Floorplan stage against release-14

   ======================== ============= =============
   Figure                   release-14    This run
   ======================== ============= =============
   Cells without buffers    46,787        54,169
   Flops                    7,888         9,351
   Cell area, synthesis     747,809 um2   873,998 um2
   Scan area                114,496 um2   135,732 um2
   Die                      4,206,177 um2 4,574,361 um2
   ======================== ============= =============

The tracker bank holds 5,089 of the flops (g_tracker 4,176 and the engine
418 in the synthesized netlist, against 2,888 and 251 in release-14's).

4. Not run and open
===================

- The die is over the locked ceiling of 4,345,000 um2. By the rule's slope
  between these two runs (2.14 um2 of die per um2 of final cell area), the
  synthesized and scan area may grow by about 49,000 um2 over release-14's,
  against 147,000 um2 here.
- No placement, timing or layout run was made of this RTL.
- The wait for the engine has only been made to act by the held engine of
  the bank test. No top-level case reaches it.
