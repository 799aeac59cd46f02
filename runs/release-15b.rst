===============================================================================
Run release-15b: release 1.5 again, with every own check run
===============================================================================

1. Run
======

The RTL is release 1.5's with one assignment of ``rtl/tracker_symbol.sv``
moved below the declarations that it reads (commit 8eaaba6), which the own
X-propagation check of run release-15 could not elaborate without. Commit
45168ef differs from 8eaaba6 in documents only. The flow is release
1.5's.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 45168ef with an empty ``build/``, from 14:08 to 17:45 UTC, without
interruption. The stages from synthesis to the GDS took 2 hours 3 minutes
and the sign-off run 50 minutes (drc 3,004 s). The views, the
integration shell, the flat timing check and the own checks followed in the
same ``make signoff``, which exited with 0.

The picture that ``make final-image RUN=release-15b`` wrote from this
run's final database was byte for byte the picture of run release-15, so
the record shows that one.

.. figure:: img/release-15.png

   Final layout of release-15b, the same as release-15's (``make final-image``).

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (lock 3 of 3, goals 9
of 9, slack 39 of 39, electrical 19 of 19, clocks 16 of 16, drc 3 of 3,
lvs 11 of 11, gatesim 24 of 24, mutants 2 of 2). Its figures, as written
to ``runs/signoff.csv``, and three from its report:

.. code-block:: text

   setup_slack_ns   0.143154
   hold_slack_ns    0.05245
   power_mw         17.2618
   die_area_um2     4.34041e+06
   cell_area_um2    1.09306e+06
   clock_power_mw   6.481 (report)
   clock_arrival_core_clk_func_slow_1p08V_125C_ns 2.2323 (report)
   clock_skew_ns    1.5089 (report)

The file ``runs/signoff.csv`` that the run wrote equals the one of run
release-15, and so do the stage figures of ``grt.rpt``, ``eco.rpt`` and
``final.rpt`` (record release-15, section 3: global route -0.677 ns before
and -0.076 ns after repair, the ECO from -0.244 ns to +0.150 ns with 1,078
cells changed, final +0.143 ns and hold +0.052 ns). The flow is therefore
taken to have rebuilt release-15's layout. The GDS of release-15 was not
kept, so the two GDS files were not compared.

The integration shell on this run's views said ``SIGNOFF PARTIAL
cotopaxi_shell (not signed off): 11 passed`` (the verdict of a run limited
to some groups). The flat timing check said:

.. code-block:: text

   PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures, worst -0.1318 ns (late scan_out[7]); fast 184 figures, worst -0.0360 ns (late scan_out[7]))

``tb/pending`` was empty. Own checks, as printed by ``make signoff``:

.. code-block:: text

   PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 8377 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (1047 to 1048 flops), limit 8
   PASS power idle 4.3%, partial_load 13.7% of full load (21.89 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 16.5% of the limit (Metal1, VSS (1847.78, 816.48)), 0 of 796398 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.37%, target 52% +- 1 point (cells 1,093,064 um2 in 62,496 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   own checks: 7 passed, 0 failed

3. Not run
==========

The release bars (``signoff run --release``) were not run on this build.
The integration shell ran without drc, lvs and slack, as before. The RTL
changes after 45168ef (the sign test of the halved drift step, run
acquisition-03) and the floorplan rule of cec5ba6 are not in this layout.
