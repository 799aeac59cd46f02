===============================================================================
Run release-15: release 1.5, the new tracker loops on the larger die
===============================================================================

1. Run
======

The RTL is release 1.4's with the tracker's timing and frequency loops of
tracker arithmetic section 7.1.7 (evident drift and the drift learned in
the coarse search included), the tracker bank's state shared between its
phases, a release at or above a non-zero ``TRACK_MAX_SYMBOLS`` or
``TRACK_LOSS`` count, no sample taken by a tracker from the clearing of
``enable`` until its release, and an input that waits while a symbol
engine result is due. The flow is release 1.4's with the tree stage's delay
of a lone port register at its own clock pin and the grid stage's stop on a
cut mesh strap (record trial-15, sections 3 and 4).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 24143f5 with an empty ``build/``, from 05:20 to 10:45 UTC, without
interruption. The stages from synthesis to the GDS took 3 hours 15
minutes and the sign-off run 81 minutes (drc 4,839 s). The views, the
integration shell, the flat timing check and the own checks followed in
the same ``make signoff``, which exited with 2 because one own check
could not run (section 2).

.. figure:: img/release-15.png

   Final layout of release-15 (``make final-image``).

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

The worst setup path runs inside tracker 4, from ``loop_high[4]`` to
``frequency_carry[1]``, and the worst hold path from
``u_stream_parser.coef_data[26]`` to the input ring SRAM's ``A_DIN[58]``
at the fast corner. ``u_stream_parser.head_valid``, whose port skew failed
run trial-15, lay 0.309 ns before the mean at the slow corner, the worst
core_clk port register (limit 0.5 ns). The tree stage had put 10 delays of
28 cells on port-register branches and moved 5 up a level (tree stage
log).

The integration shell on this run's views said ``SIGNOFF PARTIAL
cotopaxi_shell (not signed off): 11 passed`` (the verdict of a run limited
to some groups). The flat timing check said:

.. code-block:: text

   PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures, worst -0.1318 ns (late scan_out[7]); fast 184 figures, worst -0.0360 ns (late scan_out[7]))

``tb/pending`` was empty. Own checks, as printed by ``make signoff``:

.. code-block:: text

   FAIL xprop cannot run: yosys exited with 1, see build/checks/xprop/yosys.log
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 8377 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (1047 to 1048 flops), limit 8
   PASS power idle 4.3%, partial_load 13.7% of full load (21.89 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 16.5% of the limit (Metal1, VSS (1847.78, 816.48)), 0 of 796398 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.37%, target 52% +- 1 point (cells 1,093,064 um2 in 62,496 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   own checks: 6 passed, 1 failed

The X-propagation check elaborates the RTL with Yosys's ``read_slang``,
and its log held only "Design elaboration failed". The same Yosys command
run again without ``-q`` on the same sources printed::

    rtl/tracker_symbol.sv:243:54: error: identifier 'selected_products' used before its declaration

Verilator (testbench, gate-level and mutant runs), the sign-off command's
own readers and the flow's synthesis had accepted the file. Commit 8eaaba6
moves that one assignment below the declarations. The flow's synthesis of
8eaaba6 at eight threads gave this run's netlist with only the source
attributes changed (the same SHA-256 once they are removed), and ``make
check-xprop`` on it said ``PASS xprop 0 unknown samples of 5842 on
s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0``. CI runs
that check from 8eaaba6 on. No ``make signoff`` of 8eaaba6 has been run.

3. Flow stages
==============

The table below gives the flow's own figures at each stage (slow setup,
fast hold, in the flow's constraints).

.. table:: Flow stages of release-15

   ============================== ========== ==========
   Stage report                   Setup (ns) Hold (ns)
   ============================== ========== ==========
   ``grt.rpt``, before repair     -0.677     -0.021
   ``grt.rpt``, after repair      -0.076     -0.038
   ``eco.rpt``, before the ECO    -0.244     -0.027
   ``eco.rpt``, after the ECO     +0.150     +0.019
   ``final.rpt``                  +0.143     +0.052
   ============================== ========== ==========

Global routing ended with no overflow. The ECO changed 1,078 cells, added
630 hold buffers and routed 60,231 nets again. The post stage added one
hold delay cell and four SRAM input buffers, removed no rebuffer chain and
buffered no net for slew. Its first antenna round left one net
(``net2577``, a cumulative ratio of 206 against 200) and its second none.

4. Against release-14
=====================

The table below sets release-15 beside release-14 (sign-off report, own
checks and stage reports of each run).

.. table:: Release-14 and release-15

   ============================================ ====================== ======================
   Figure                                       release-14             release-15
   ============================================ ====================== ======================
   Die (um)                                     2,511.84 x 1,674.54    2,551.68 x 1,701.00
   Die area (um2)                               4,206,177              4,340,408
   Core less keep-out (um2)                     3,835,086              3,959,496
   Cells without buffers at synthesis           46,787                 49,127
   Standard-cell area, counted (um2)            1,023,372              1,093,064
   Instances, counted                           58,795                 62,496
   Measured utilization                         52.25%                 52.37%
   Setup slack, worst mode and corner (ns)      +0.190                 +0.143
   Hold slack, worst mode and corner (ns)       +0.093                 +0.052
   Power, sign-off group (mW)                   16.50                  17.26
   Clock power (mW)                             5.85                   6.48
   core_clk mean arrival slow/typ/fast (ns)     2.225 / 1.396 / 0.924  2.232 / 1.399 / 0.928
   fabric_clk mean arrival slow/typ/fast (ns)   0.892 / 0.559 / 0.370  0.884 / 0.556 / 0.370
   clock_skew_ns                                1.589                  1.509
   Clock-pin slew at typical (ps)               73.75                  60.20
   Port skew, core_clk, func, slow (ns)         0.295                  0.309
   Global route setup, before / after (ns)      -0.848 / -0.458        -0.677 / -0.076
   Global-route overflow                        0                      0
   ECO stage setup on arrival, flow SDC (ns)    -0.448                 -0.244
   ECO hold buffers                             817                    630
   Wire length (um)                             3,364,020              3,855,170
   Static drop VDD / VSS                        0.047% / 0.050%        0.050% / 0.050%
   Feed points VDD / VSS                        690 / 663              696 / 706
   Grid EM, worst share of the limit            13.8%                  16.5%
   Idle / partial share of full load            4.5% / 12.6%           4.3% / 13.7%
   ============================================ ====================== ======================

The RTL changes add 2,340 cells and 43,496 um2 of cells at synthesis,
and the die grew by the floorplan rule to hold them. Wire length grew by
15%, more than the die, which was not looked into.

5. Not run
==========

The release bars (``signoff run --release``) were not run on this build.
The own X-propagation check could not run (section 2), so ``make signoff``
did not pass as a whole. The integration shell ran without drc, lvs and
slack, as before.
