===============================================================================
Run tracker-grt-01: the smaller tracker bank through global route
===============================================================================

1. Purpose
==========

The RTL of run tracker-area-01 (commit 1d37f7e) had not been placed or
timed. Its new paths are the Booth product of ``mult_iso``, the bank's
shared control-cycle logic and the engine's one-hot selection of its
tracker. This run takes that RTL through synthesis, floorplan, grid, scan,
placement, clock trees and global route with the flow of the same commit
(``make grt THREADS=8`` in a working copy with an empty ``build/``), to see
whether it can close before a release run is started.

2. Results
==========

The figures are the stage reports' own, at the slow corner for setup and
the fast corner for hold, against release-14's stages.

.. table:: Stages against release-14

   =========================================== ============ =============
   Figure                                      release-14   This run
   =========================================== ============ =============
   Die                                         4,206,177    4,320,986 um2
   Flops                                       7,888        8,352
   Placement setup WNS                         +0.070 ns    +0.072 ns
   Placement hold WNS (before the trees)       -0.226 ns    -0.186 ns
   Clock-tree stage setup WNS                  +0.021 ns    -0.750 ns
   core_clk mean arrival, slow, tree stage     2.551 ns     2.664 ns
   Global-route setup WNS before repair        -0.848 ns    -0.728 ns
   Global-route setup TNS before repair        -67.006 ns   -35.603 ns
   Global-route setup WNS after repair         -0.458 ns    -0.002 ns
   Global-route hold WNS, fast, after repair   +0.006 ns    +0.019 ns
   Global-route overflow                       0            0
   =========================================== ============ =============

The place stage's new step removed one unloaded buffer::

    place: 1 buffers without a load removed (place26290)

The worst path after the global-route repair runs from the engine's
tracker number to a tracker's clock gate enable::

    class     slack    skew  levels  cells   wires     hop path_um    start  end
    clock    -0.002   0.239      34  7.855   0.057     309     1251  u_tracker_bank.engine_tracker[0]$_DFF_PN0_/Q -> _174806_/GATE

.. figure:: img/tracker-grt-01.png

   Placed database of this run.

3. Not run and open
===================

- The same copy went on with ``make eco THREADS=8``. Detailed routing
  ended with no violation after two antenna rounds (``[INFO DRT-0199]
  Number of violations = 0.``, an empty ``route_drc.rpt``), and the ECO
  stage was still running when the session stopped, so it has no figures.
  The post stage, sign-off, views and own checks were not run. The
  release run of this RTL is still to be made.
- The core_clk mean arrival at the tree stage is 0.11 ns later than
  release-14's. Its limit of 2.6 ns applies to the final database, where
  release-14 read 2.225 ns.
- The clock-tree stage's setup WNS (-0.750 ns) is worse than release-14's,
  but the global-route repair brought it to -0.002 ns.
