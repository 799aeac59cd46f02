===============================================================================
Run release-17: release 1.7, with the pair error in track
===============================================================================

1. Run
======

Commit afd25fc holds release 1.6's flow and floorplan rule with the RTL of
d3eb33a: in track, when the decided quotient is 32,767 and the pair within
the window turns the other way, the pair's turn error at the scale of the
decided error replaces it (tracker arithmetic, sections 7.1.5 and 7.1.7;
run acquisition-04). It also holds the floorplan check item that compares
the die with the ``die_area_um2`` goal, the testbench cases
``tied_drift_far`` and ``noisy_drift`` (listed misses) and the study tool
``loop_study.py``.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit afd25fc with an empty ``build/``, from 18:42 to 21:37 UTC, without
interruption. The flow stages wrote the GDS at 20:10 UTC. The sign-off run,
the views, the integration shell, the flat timing check and the eight own
checks followed in the same ``make signoff``, which exited with 0.
Model studies, bank tests and syntheses of copies shared the machine, and
during the gate-level simulations the load average reached about 25 on 15
cores. Every stage of this run used 8 threads.

.. figure:: img/release-17.png

   Final layout of release-17 (``make final-image``).

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (lock 3 of 3, goals 9
of 9, slack 39 of 39, electrical 19 of 19, clocks 16 of 16, antenna 1 of 1,
drc 3 of 3 in 3,412 s, lvs 11 of 11, gatesim 24 of 24, mutants 2 of 2).
Its figures, as written to ``runs/signoff.csv``, and others from its
report:

.. code-block:: text

   setup_slack_ns   0.165192
   hold_slack_ns    0.048054
   power_mw         17.0553
   die_area_um2     4.34041e+06
   cell_area_um2    1.09485e+06
   synth_cells      97244
   wire_length_um   3.90141e+06
   clock_power_mw   6.4421 (report)
   clock_arrival_core_clk_func_slow_1p08V_125C_ns 2.2631 (report; typical 1.4261, fast 0.9480)
   clock_skew_ns    1.4328 (report)
   clock_slew_ps    78.372 (report, u_quantizer.quotient_b[3]$_DFF_PN0_/CLK at typical)
   port skew        0.23963 ns core_clk, 0.28691 ns fabric_clk (clocks group, func, slow)
   ir drop          0.068583% VDD, 0.0695% VSS (ir group)
   mutants          100% all (30 of 30), 75% control (15 of 20); survivors 90, 91, 92, 99, 101
   coverage         99.58% lines, 98.32% branches

Mutant 24, a survivor of releases 1.5 and 1.6, is caught in this draw, and
the other five survivors are those of release 1.6.

Stage figures of the flow (``build/flow/reports``): global route -0.623 ns
before and -0.194 ns after repair, with no overflow; detailed routing ended
with no net that ``check_antennas`` still found after two antenna rounds;
the ECO, from -0.774 ns, changed 1,216 cells, inserted 683 hold buffers and
ended at +0.143 ns with two antenna rounds and no net left; the post stage
added one drive buffer, one SRAM input buffer and one slew buffer, and
ended at +0.165 ns setup and +0.048 ns hold on the flow's extraction.

Diodes at the SRAM pins (``diodes:`` lines of the stage logs):

.. code-block:: text

   grt:  diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 949 diodes added
   eco:  diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 75 diodes added
   post: diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 5 diodes added

The integration shell on this run's views said ``SIGNOFF PARTIAL
cotopaxi_shell (not signed off): 11 passed``. The flat timing check said:

.. code-block:: text

   PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures, worst -0.1229 ns (setup scan_en); fast 184 figures, worst -0.0306 ns (setup scan_en))

``tb/pending`` was empty. Own checks, as printed by ``make signoff``:

.. code-block:: text

   PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 8378 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (1047 to 1048 flops), limit 8
   PASS power idle 4.8%, partial_load 14.6% of full load (21.33 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 19.7% of the limit (Metal1, VDD (1547.76, 903.42)), 0 of 793175 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.41%, target 52% +- 1 point (cells 1,094,845 um2 in 63,585 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   PASS antenna 0 gates over 220, 0 from 200 to 220 standing, 0 items of other rules; no gate at 200 or more [build/flow/final.gds]
   own checks: 8 passed, 0 failed

3. Not run
==========

The release bars (``signoff run --release``) were not run on this build.
The integration shell ran without drc, lvs and slack, as before. The hand-off
tables, the integration datasheet's port timing figures and the flat timing
tables were not generated again from this run. The GDS was not compared
with release-16's outside the checks above.
