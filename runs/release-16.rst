===============================================================================
Run release-16: release 1.6, with a diode at each SRAM pin
===============================================================================

1. Run
======

Commit ecec71c holds release 1.5's RTL with the sign test of the halved
drift step (a671742), the floorplan rule that skips a core whose top edge
cuts a Metal5 mesh strap (cec5ba6), and two changes of this release: the
flow puts an antenna diode beside each SRAM input and beside each gate that
an SRAM output drives (``flow/diodes.tcl``, 078c79f; cotopaxi_unbd flow,
section 3), and the own check check-antenna measures the GDS with the kit's
antenna deck, a diode or driver counted only from the metal that joins it
(c4d6485 and ecec71c; cotopaxi_unbd own checks, section 13).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ecec71c with an empty ``build/``, from 09:03 to 12:50 UTC, without
interruption. The flow stages wrote the GDS at 11:04 UTC. The sign-off run,
the views, the integration shell, the flat timing check and the eight own
checks followed in the same ``make signoff``, which exited with 0. Until
10:28 UTC run antenna-01 shared the machine (8 threads, then 6), and from
11:04 to 11:24 UTC a check-antenna run by hand (6 threads, below); every
stage of this run used 8 threads.

The later commits up to this record change documents, records and the
comments of ``flow/diodes.tcl`` only.

.. figure:: img/release-16.png

   Final layout of release-16 (``make final-image``).

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (lock 3 of 3, goals 9
of 9, slack 39 of 39, electrical 19 of 19, clocks 16 of 16, antenna 1 of 1,
drc 3 of 3 in 3,381 s, lvs 11 of 11, gatesim 24 of 24, mutants 2 of 2).
Its figures, as written to ``runs/signoff.csv``, and others from its
report:

.. code-block:: text

   setup_slack_ns   0.208526
   hold_slack_ns    0.069726
   power_mw         17.2634
   die_area_um2     4.34041e+06
   cell_area_um2    1.09156e+06
   synth_cells      96795
   wire_length_um   3.86495e+06
   clock_power_mw   6.5065 (report)
   clock_arrival_core_clk_func_slow_1p08V_125C_ns 2.1989 (report; typical 1.3763, fast 0.9078)
   clock_skew_ns    1.4723 (report)
   clock_slew_ps    59.835 (report, u_quantizer.quotient_b[3]$_DFF_PN0_/CLK at typical)
   port skew        0.28995 ns core_clk, 0.28026 ns fabric_clk (clocks group, func, slow)
   ir drop          0.047333% VDD, 0.051083% VSS (ir group)
   mutants          96.667% all (29 of 30), 75% control (15 of 20); survivors 24, 90, 91, 92, 99, 101
   coverage         99.48% lines, 98.13% branches

The mutant survivors are the six of release 1.5, with the same changes as
the cotopaxi_unbd mutant survivors document describes.

Stage figures of the flow (``build/flow/reports``): global route -0.849 ns
before and -0.021 ns after repair; detailed routing ended with two nets that
``check_antennas`` still found after two antenna rounds, and the ECO, from
-0.772 ns, changed 1,311 cells, inserted 96 hold buffers, ended at +0.144 ns
with one antenna round and no net left; the post stage added 3 diodes
(below) and routed again, ending at +0.208 ns setup and +0.070 ns hold on
the flow's extraction.

Diodes at the SRAM pins (``diodes:`` lines of the stage logs):

.. code-block:: text

   grt:  diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 949 diodes added
   eco:  diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 91 diodes added
   post: diodes: 1860 SRAM inputs, 416 gate inputs on SRAM outputs, 3 diodes added

The final database holds 1,166 sg13g2_antennanp cells: these 1,043 and
123 that repair_antennas inserted (antenna-01's layout of bcf881c held 112
of the latter). An SRAM input is left without a diode of its own only when
a diode or the tie cell that drives it lies within 45 um of the pin.

The integration shell on this run's views said ``SIGNOFF PARTIAL
cotopaxi_shell (not signed off): 11 passed``. The flat timing check said:

.. code-block:: text

   PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures, worst -0.1083 ns (early scan_out[0]); fast 184 figures, worst -0.0348 ns (early scan_out[3]))

``tb/pending`` was empty. Own checks, as printed by ``make signoff``:

.. code-block:: text

   PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 8377 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (1047 to 1048 flops), limit 8
   PASS power idle 4.5%, partial_load 14.0% of full load (21.92 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 19.6% of the limit (Metal1, VSS (1318.27, 960.12)), 0 of 788409 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.33%, target 52% +- 1 point (cells 1,091,558 um2 in 63,549 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   PASS antenna 0 gates over 220, 0 from 200 to 220 standing, 0 items of other rules; no gate at 200 or more [build/flow/final.gds]
   own checks: 8 passed, 0 failed

The same check, run by hand on this run's GDS with 6 threads from 11:04 to
11:24 UTC beside the sign-off run, gave the same line. On antenna-01's
layout of bcf881c, without the diodes, it failed with four gates over 220
(two nets into the input ring's SRAM, 236.1 and 220.9 on Metal4) and four
from 200 to 220 (record antenna-01).

The tables of the hand-off (``make handoff-tables RUN=release-16
RUN_FLOW=...`` on this run's final database, written over
``doc/handoff_tables.rst`` and then set back) equal those of release-15 in every section (outline, macros,
pins, straps and feed points) apart from the run's name and the database's
checksum; the comparison with release-14 was not generated, since no
earlier database was given. The outline, keep-out, macros, pins and grid
are therefore release 1.5's.

3. Not run
==========

The release bars (``signoff run --release``) were not run on this build.
The integration shell ran without drc, lvs and slack, as before. The
integration datasheet's port timing figures and the flat timing tables are
release-15's; they were not generated again from this run. The GDS of this
run and of antenna-01 were not compared outside the antenna rules.
