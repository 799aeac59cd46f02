===============================================================================
Run tracker-area-01: tracker bank area within the die ceiling
===============================================================================

1. Cause
========

With the new tracker loops the floorplan rule gave a die of 4,574,361 um2,
over the locked ceiling of 4,345,000 um2 (record tracker-rtl-01). The
tracker bank had grown by 1,455 flops, mostly state of the coarse timing
search held in every tracker for the whole life of a burst.

2. Fix
======

The RTL was changed without changing what it computes. Each step below was
measured by synthesis and the floorplan stage (``make floorplan
THREADS=4``) in a working copy.

1. The coarse-search turns and lean live only until the end event that
   ends the search, and the correction, drift step, move, updates, run and
   their flags keep their arming values until that event, so both groups
   share 51 flops per tracker. The drift sums share their flops with the
   decisions, since no decision is made during the search.
2. ``mult_iso`` forms its product from eight radix-4 Booth rows. The frame
   side's two multipliers use the same module.
3. The symbol engine reuses its registers where their uses do not
   overlap, and writes the stored symbol value to the tracker one step
   earlier.
4. Only one tracker is in its control cycle at a time, so the bank works
   out that tracker's next position, gap, pass, present bin, events and
   normalized hold (16 + 16 bits and a 4-bit exponent) once for all eight.
5. The drift sums and the lean are cleared by the engine at the first end
   event after arming, not at arming.
6. The new lean waits in the turn sum register until it is booked, each
   multiplier pair keeps the table word, swap and signs instead of both
   magnitudes, and the engine's group register is kept binary.

Every step was compared with the RTL before it by a lockstep simulation
that is not kept in the repository: both versions on random streams with
runs of ones, settings changes, enable flushes, releases and backpressure,
with the bank's outputs and every tracker's NCO and window position
compared in every cycle (64 streams of 72,000 samples on the final RTL).
The Booth product was compared with ``a * b`` for all 2^32 operand pairs by
a Verilator run, which reported wrong products for a changed constant. Each
new assertion (coarse state unused after the search, no decision during
it, the bank's events agreeing with the tracker's position, the first end
event writing the drift state) fired on a planted fault.

3. Results
==========

The steps as measured are listed in the table below. Runs of logically
equal RTL differ by about 3,000 um2 of cell area, so a smaller step can read
as a loss, as step 5 does. Flop counts are exact.

.. table:: Floorplan stage after each step

   ================ ========== ========== ====== ============================
   Step             Cell area  Scan area  Flops  Die
   ================ ========== ========== ====== ============================
   Start            871,990    135,732    9,351  2,619.36 x 1,746.36 um
   1 Shared state   840,662    127,487    8,783  2,591.04 x 1,727.46 um
   2 Booth product  805,808    127,487    8,783  2,562.72 x 1,708.56 um
   3 Engine         790,725    125,455    8,643  2,551.68 x 1,701.00 um
   4 Window control 784,135    122,987    8,473  2,545.92 x 1,697.22 um
   5 First clears   789,703    122,987    8,473  2,551.68 x 1,701.00 um
   6                783,131    121,347    8,360  2,545.92 x 1,697.22 um
   ================ ========== ========== ====== ============================

Merged with the wider enable-flush rule and the wait for the engine, the
RTL of the commit that carries this record gave, with ``make floorplan
THREADS=4``::

    floorplan: cells_without_buffers  48981
    floorplan: cell_area_um2          786639
    floorplan: flops                  8352
    floorplan: scan_area_um2          121231
    floorplan: die_width_um           2545.92
    floorplan: die_height_um          1697.22

The die is 4,320,986 um2, 24,014 um2 under the ceiling. On the same RTL
``make bench`` passed 16 of 16, ``make unit`` 43 of 43 (the bank test with
seeds 5, 3 and 7, aligned, and the held engine), and ``make cases-check``
found 15 cases equal to a fresh generation.

4. Not run and open
===================

- No placement, timing or layout run has been made of this RTL. The
  Booth product, the bank's shared control-cycle logic and the per-pair
  table read are new paths.
- The lockstep simulation and the exhaustive product check were run in a
  working copy and are not in the repository or CI.
- The margin under the ceiling is about three times the run-to-run spread of
  the synthesized area.
