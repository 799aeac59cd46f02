===============================================================================
release-08: first clean run at the 52% outline, stopped before sign-off
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 3536e16 with an empty ``build/``, in a folder beside the locked
limits so that the lock item is judged. The outline came from the repair
allowance of 24.65% (2,551.68 x 1,701.00 um) and the tree's delay chains
were of ``sg13g2_buf_8`` (record cts-03). Every stage from synthesis to GDS
ran without a restart, in 86 minutes. The target then stopped on its
feed-point check::

    power_sources: signoff/cotopaxi_unbd.sources.toml differs from the grid (VDD 696, VSS 706 points)

The committed feed points were those of the old grid. The sign-off run,
the views and the own checks did not start.

2. Stages
=========

.. table:: Slow-corner setup and fast-corner hold by stage (the flow's own figures)

   ================================ ========== ==========
   Stage                            Setup (ns) Hold (ns)
   ================================ ========== ==========
   Global route, before repair      -0.777     -0.199
   Global route, after repair       -0.230     -0.015
   Routed, extracted (ECO input)    -0.060     -0.148
   ECO, rerouted and extracted      +0.069     -0.003
   Post stage (nothing to mend)     +0.069     -0.003
   ================================ ========== ==========

Global route had no overflow. The ECO stage resized 7 cells for setup,
added 280 hold buffers (to +0.080 ns on its estimates), 34 slew buffers
and 63 SRAM output buffers, and routed the 547 changed cells again on the
kept guides with no violation left. No SRAM needed another clock advance
step after extraction. The reroute moved one input ring A_DIN path from
+0.080 to -0.003 ns.

3. Sign-off groups on the final database
=========================================

To see what the stopped run would have met, the feed points were
regenerated in the clone (uncommitted there) and the sign-off command ran
the groups that take minutes, leaving out coverage, mutants, gatesim,
equiv, rtl, power, ir, drc and lvs (``--only ... --out
build/signoff/preview``)::

    FAIL  slack        37 of 39 items passed, 287 s
            fail hold/func/fast_1p32V_m40C: -0.003059 ns (at least 0), u_stream_parser.coef_data[19]$_DFFE_PN0P_/Q to u_input_ring.u_ring.u_macro/A_DIN[19]
    FAIL  clocks       13 of 16 items passed, 359 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.61185 ns (at most 0.5), u_stream_parser.skid_valid$_DFF_PN0_/CLK at 3.969, mean 3.357
            fail slew/func/typ_1p20V_25C: 152.56 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 1 of 7889 pins over
    PASS  lock         2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL cotopaxi_unbd (not signed off): 18 passed; failed: slack, clocks

The figures line gave die_area_um2 4.3404e+06 (limit 4,345,000),
cell_area_um2 1.0708e+06, setup +0.069 ns and hold -0.003 ns, equal to the
flow's. The skid register hangs below a 25-stage delay chain, the ungated
register tree and a reach buffer (0.27 ns); the reset synchronizer's leaf
is an ``sg13g2_buf_8`` with five sinks on a long net.

4. Own checks on the final database
===================================

Run by hand on the final database with the typical SPEF of the groups
above (``make check-utilization check-power power-classes``)::

    PASS utilization 51.80%, target 52% +- 1 point (cells 1,070,783 um2 in 59,732 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
    PASS power idle 9.0%, partial_load 18.8% of full load (26.28 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]

.. table:: Idle power by class (mW), final databases, extracted, typical

   ============================== ========== ==========
   Class                          release-07 release-08
   ============================== ========== ==========
   Delay buffers above gates      1.616      0.992
   Delay buffers, other           0.966      0.391
   Clock buffers and inverters    0.887      0.763
   Ungated flops                  0.155      0.155
   Total                          3.686      2.364
   Full load, all classes         29.451     26.490
   ============================== ========== ==========

5. Follow-up
============

Commit aca080f regenerated the feed points, raised the ECO hold margin to
0.12 ns and gave the post stage delay cells for hold endpoints under
0.02 ns (trial on this run's ECO database: two cells, A_DIN[19] at
+0.043 ns after legalization). Commit 5c1dc22 shortens the delay chain
above the latest s_axis port register at the tree stage and sizes up
clock buffers on long leaf nets.

Not run: drc, lvs, ir, power, gatesim and the front-end groups of the
sign-off command, the views, and the own checks other than utilization and
power.

.. image:: img/release-08.png
   :width: 600

Final layout (``scripts/layout_image.py``).
