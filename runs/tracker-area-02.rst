===============================================================================
Run tracker-area-02: die of the tracker with drift learned in the search
===============================================================================

1. Run
======

``make ci-flow`` (eight threads) on the RTL of the commit that carries this
record, in an empty ``build/flow``, took synthesis, the floorplan stage,
the grid, scan insertion and global placement, then ran ``signoff run
--early`` on the placed database and the floorplan check. Against run
tracker-area-01, the RTL adds the release for length or loss at or above
a count other than 0, the evident drift and the drift learned during the
coarse search (tracker arithmetic, sections 7.1.7 and 7.1.8), 25 flops in
all.

2. Results
==========

The floorplan stage reported::

    floorplan: cells_without_buffers  49127
    floorplan: cell_area_um2          791305
    floorplan: flops                  8377
    floorplan: scan_area_um2          121594
    floorplan: die_width_um           2551.68
    floorplan: die_height_um          1701.00
    floorplan: planned_util           0.5186

The die is 4,340,408 um2, 4,592 um2 under the locked ceiling of 4,345,000
um2. The cell area rose by 4,666 um2 against the same stage on the RTL
before the drift learned in the search (786,639 um2 with 8,352 flops in run
tracker-area-01, 786,666 um2 with 8,361 flops at commit ef6e794), which
crossed the next row of the die.

.. table:: Die by the floorplan rule

   ========================= ======================= ============= =======
   RTL                       Die                     Area (um2)    Flops
   ========================= ======================= ============= =======
   tracker-area-01           2,545.92 x 1,697.22 um  4,320,986     8,352
   this run                  2,551.68 x 1,701.00 um  4,340,408     8,377
   ========================= ======================= ============= =======

The floorplan check passed 22 of 22, with 49.6% placed and 51.8% planned
at the end of the flow, and the early sign-off passed its 4 groups.
``make power-sources`` wrote the feed points of this grid, VDD 696 and VSS
706, and ``make power-sources-check`` passed on them; the file of run
tracker-grt-01 (VDD 690, VSS 690) failed the same check on this grid. The
sign-off configuration's die goal is now 4,341,000 um2.

3. Not done
===========

No stage after global placement was run on this RTL. Runs of logically
equal RTL differ by about 3,000 um2 of cell area (record tracker-area-01),
so the margin of 4,592 um2 of die under the ceiling is small; the die is
fixed by the floorplan stage of the release run, and the sign-off
command's die goal judges it.
