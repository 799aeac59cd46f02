===============================================================================
release-09: one clean run from checkout to sign-off, views and own checks
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, without a
restart, on a clean clone of commit 8241549 with an empty ``build/``, in a
folder beside the locked limits so that the lock item is judged. No
database was copied in. The commit carries the outline of 2,551.68 x
1,701.00 um, the tree's delay chains of ``sg13g2_buf_8`` (record cts-03),
the regenerated feed points (VDD 696, VSS 706), the ECO hold margin of
0.12 ns and the post stage's hold delay cells (record release-08). Its
stages up to the route were those of release-08, with the same stamps.
Flow to GDS took 111 minutes (05:24 to 07:15), the sign-off run
43 minutes, then the views and the own checks.

2. Stages
=========

.. table:: Slow-corner setup and fast-corner hold by stage (the flow's own figures)

   ================================ ========== ==========
   Stage                            Setup (ns) Hold (ns)
   ================================ ========== ==========
   Global route, after repair       -0.230     -0.015
   Routed, extracted (ECO input)    -0.060     -0.148
   ECO, rerouted and extracted      +0.019     -0.001
   Post stage, rerouted, extracted  +0.032     +0.019
   ================================ ========== ==========

The ECO stage added 1,320 hold buffers at the margin of 0.12 ns (280 at
0.08 ns in release-08) and changed 1,614 cells. After its reroute one
input ring A_DIN pin read -0.001 ns, and the post stage put one
``sg13g2_dlygate4sd1_1`` in front of it, routed again on the kept guides
with no violation left, and ended at +0.032 ns setup and +0.019 ns hold.

3. Sign-off
===========

The sign-off run (``--record``, 40 minutes of it in drc) said::

    FAIL  clocks       13 of 16 items passed, 224 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.61831 ns (at most 0.5), u_stream_parser.skid_valid$_DFF_PN0_/CLK at 3.968, mean 3.349; 3 of 73 port registers over
            fail slew/func/typ_1p20V_25C: 152.72 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 1 of 7889 pins over
            fail slew/shift/typ_1p20V_25C: 152.72 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 1 of 7889 pins over
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  lvs          11 of 11 items passed, 902 s
    PASS  drc          3 of 3 items passed, 2418 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL cotopaxi_unbd (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.031624 ns, hold +0.019498 ns, die area 4.34041e+06
um2 (limit 4,345,000), cell area 1.08825e+06 um2, static drop 0.066% on
VDD and 0.063% on VSS, total power 21.3 mW on the sustained workload at
typical. Every other group passed: design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, corners, parasitics, sdc, constrained and
exceptions.

The two clock misses are those of release-08, since the tree is the same.
The skid register hangs below a 25-stage delay chain, the ungated register
tree and a reach buffer; the reset synchronizer's leaf is an
``sg13g2_buf_8`` with five sinks on a long net. Commit 5c1dc22 shortens the
chain above the latest s_axis port register at the tree stage and sizes up
clock buffers that drive registers over more than 150 um. On its routed
database (run exp10: release-08's placed database, the tree stage of
5c1dc22 and global and detailed route, 4 threads), the sign-off command's
clocks group passed 16 of 16 items (``-D stage=route --only
parasitics,corners,clocks``)::

    port_skew/func/slow_1p08V_125C/core_clk pass 0.26893 ns (at most 0.5), u_stream_parser.head_user[0]$_DFFE_PN0P_/CLK at 3.572, mean 3.303
    slew/func/typ_1p20V_25C pass 91.672 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 0 of 7889 pins over

The ECO, post stage and sign-off of that tree have not been run.

4. Views and own checks
=======================

``make views`` wrote the abstract, the timing models and SPEFs of both
corners, the netlist, the SDC of each mode and the GDS into ``build/views``::

    views: build/views/cotopaxi_unbd.lef obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 outside the keep-out (2040.96 1273.86 2551.68 1701); supply pins VDD 33, VSS 34 on TopMetal1

The own checks then ran on the final database with the sign-off run's
typical SPEF::

    PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
    PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
    PASS gating 99.5% of 7887 flops gated, limit 90%
    PASS scan 8 of 8 chains shift in exactly their length (985 to 986 flops), limit 8
    PASS power idle 8.9%, partial_load 18.7% of full load (26.43 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
    PASS em worst 21.7% of the limit (Metal1, VSS (1782.78, 679.85)), 0 of 816951 segments and vias over, limit 100% [final.odb, typical corner, full load]
    PASS utilization 52.24%, target 52% +- 1 point (cells 1,088,254 um2 in 60,806 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
    own checks: 7 passed, 0 failed

``make signoff`` ended with status 1 because of the sign-off run's verdict.

.. table:: Before and after, final databases

   ============================== ============ ============
   Figure                         release-07   release-09
   ============================== ============ ============
   Die (um)                       2,517.60 x   2,551.68 x
                                  1,678.32     1,701.00
   Measured utilization           53.4%        52.24%
   Setup, slow (ns)               +0.101       +0.032
   Hold, fast (ns)                +0.034       +0.019
   Idle share of full load        12.6%        8.9%
   Partial-load share             23.6%        18.7%
   Full load (mW)                 29.24        26.43
   Lock item                      N/A          pass
   Sign-off verdict               PASS, 28     FAIL, 28
   ============================== ============ ============

Every group of the sign-off report, and its main figures, follow. The
tables were written by ``scripts/run_summary.py`` from the run's
``report.json``.

.. table:: Sign-off groups (verdict FAIL)

   =========== ====== ============ ======= ==========================================================================================
   Group       Status Items passed Seconds Items failed
   =========== ====== ============ ======= ==========================================================================================
   lock        pass   2 of 2       0
   design      pass   14 of 14     2
   bench       pass   16 of 16     33
   coverage    pass   3 of 3       233
   mutants     pass   2 of 2       764
   gatesim     pass   24 of 24     691
   size        pass   2 of 2       27
   equiv       pass   6 of 6       150
   rtl         pass   6 of 6       834
   structure   pass   7 of 7       42
   crossings   pass   9 of 9       125
   frozen      n/a    0 of 0       0
   placement   pass   3 of 3       40
   macros      pass   11 of 11     163
   grid        pass   7 of 7       113
   routing     pass   6 of 6       519
   antenna     pass   1 of 1       71
   power       pass   4 of 4       685
   ir          pass   2 of 2       881
   drc         pass   3 of 3       2,418
   lvs         pass   11 of 11     902
   corners     pass   12 of 12     125
   parasitics  pass   3 of 3       119
   slack       pass   39 of 39     126
   clocks      fail   13 of 16     224     port_skew/func/slow_1p08V_125C/core_clk, slew/func/typ_1p20V_25C, slew/shift/typ_1p20V_25C
   electrical  pass   19 of 19     120
   sdc         pass   23 of 23     225
   constrained pass   19 of 19     224
   exceptions  pass   3 of 3       225
   rebuilt     n/a    0 of 0       0
   levels      n/a    0 of 0       0
   goals       pass   3 of 3       0
   faults      n/a    0 of 0       0
   record      n/a    0 of 0       0
   =========== ====== ============ ======= ==========================================================================================

.. table:: Main figures of the sign-off report

   ====================================== =========== ======
   Figure                                 Value       Unit
   ====================================== =========== ======
   Worst setup slack, any mode and corner 0.0316      ns
   Worst hold slack, any mode and corner  0.0195      ns
   Die area                               4,340,407.7 um2
   Standard-cell area                     1,088,253.5 um2
   Macro area                             980,334.3   um2
   Placed cells                           60,806
   Cells at synthesis                     92,761
   Registers                              7,887
   Wire length                            3,345,697.9 um
   Router violations                      0
   DRC violations                         0
   Power on the workload                  21.3026     mW
   Clock power                            10.5425     mW
   Worst static drop                      0.066       %
   Line coverage                          99.4334     %
   Branch coverage                        98.092      %
   Mutants caught                         100         %
   Control mutants caught                 80          %
   Hop interval, samples back to back     33,993      cycles
   Last sample to first burst report      45,241      cycles
   ====================================== =========== ======

Not run: the release bars (``signoff run --release``), since items are
open.

.. image:: img/release-09.png
   :width: 600

Final layout (``scripts/layout_image.py``).
