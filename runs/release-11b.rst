===============================================================================
release-11b: release 1.1 built again on a new machine
===============================================================================

1. Run
======

The build of run release-11 did not survive a change of machine, so the
figures that its record had not kept (EM, the power table of the own check,
the clock classes, the views and the shell's items) could no longer be
read. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` therefore ran once
more, without a restart, on a clean clone of commit 25c317e with an empty
``build/``, beside the locked limits. The flow inputs of 25c317e are those
of 395e431, the commit of release 1.1: the commits between them change
records, the README, the clock picture script, a make target and
``tb/pending``, which now holds the utilization row. Flow to GDS took 94
minutes (02:48 to 04:22), the sign-off run 43 minutes, and the views, the
integration shell and the own checks 26 minutes. The release bars
(``signoff run --release``) then ran on the same build.

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (goals 8 of 8, clocks
16 of 16, slack 39 of 39, drc 3 of 3 in 2,600 s, lvs 11 of 11 in 768 s,
electrical 19 of 19, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2).
The integration shell on the views of this run passed 11 of 11 groups
(``SIGNOFF PARTIAL cotopaxi_shell (not signed off): 11 passed``, the
verdict of a run limited to some groups). ``make signoff`` ended with exit
code 2, because the own utilization check failed, as in release-11.

The release bars on the same build said ``SIGNOFF PASS cotopaxi_unbd: 30
passed; not applicable: frozen, rebuilt, levels, faults`` (record 19 of 19
against ``runs/signoff.csv``, drc 3 of 3 in 994 s), with the utilization
row standing in ``tb/pending``: that row is the project's own and names no
check of the sign-off command.

Every figure that release-11 recorded came out the same: setup +0.180222
ns, hold +0.055727 ns, power 16.2727 mW, clock power 5.6987 mW, core_clk
mean arrival 2.1976 ns slow, 1.3765 ns typical and 0.9098 ns fast,
clock_skew_ns 2.1945, clock-pin slew 61.895 ps, port skew 0.28302 ns
(core_clk) and 0.30634 ns (fabric_clk) at the slow corner, drop 0.0707% on
VDD and 0.069% on VSS, cell area 1,016,603 um2, 608 ECO hold buffers, and
the stage figures (global route -0.353 ns after repair, -0.964 ns before).
The layout picture and the clock picture made from this run
(``make final-image`` and ``make clock-image``) are byte for byte those of
release-11 (``cmp``), so ``img/release-11.png`` and
``img/release-11-clock.png`` stand for both runs.

Own checks, as printed by ``make own-checks``:

.. code-block:: text

   PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 7887 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (985 to 986 flops), limit 8
   PASS power idle 4.8%, partial_load 12.6% of full load (20.04 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 14.4% of the limit (Metal1, VDD (1623.07, 737.10)), 0 of 757298 segments and vias over, limit 100% [final.odb, typical corner, full load]
   FAIL utilization 50.43%, target 52% +- 1 point (cells 1,016,603 um2 in 58,555 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   own checks: 6 passed, 1 failed

The power check's workloads: idle 0.967 mW of standard cells, partial load
2.528 mW, sustained 20.042 mW (SRAMs 0.003, 0.004 and 0.213 mW). Release-10
had an EM worst of 27.5% and shares of 9.1% and 19.5% of 27.21 mW.

3. Clock classes
================

``make clock-diagnosis`` on this run's final database and sign-off folder
(the classes of the alignment and setup-skew delay cells are new in this
commit's script):

.. code-block:: text

   class                                     cells   internal  switching      total  share
   alignment and setup-skew delays              37      0.096      0.022      0.118   2.1%
   buffers below the gates                    2400      2.561      1.981      4.544  79.7%
   clock gates                                 293      0.284      0.043      0.326   5.7%
   dummy loads of the tree builder             407      0.086      0.000      0.086   1.5%
   port buffers and roots                        3      0.029      0.030      0.058   1.0%
   trunk and ungated tree                       27      0.252      0.313      0.565   9.9%
   clock group                                3167                            5.699 mW
   registers 7821, mean arrival 2.308 ns, earliest 1.006 ns, latest 3.310 ns

The script's mean (2.308 ns) is taken over the 7,821 core_clk register
clock pins that it reads, without the SRAMs, and differs from the sign-off
command's 2.198 ns, whose set of pins is its own. The deepest branch is the
FFT engine's gate (595 registers, 3.06 ns mean, 3.31 ns latest); release
1.0's deepest were the trackers (record diag-01).

4. Not run
==========

No stage, setting or script of the flow was changed for this run, and it
decides nothing about the design; it gives the figures that the README,
the flow document and the integration notes quote as release-11b's.
