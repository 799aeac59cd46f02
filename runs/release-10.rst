===============================================================================
release-10: one clean run, SIGNOFF PASS and the release bars
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, without a
restart, on a clean clone of commit b229d6e with an empty ``build/``, in a
folder beside the locked limits so that the lock item is judged, and with
``signoff/pending`` empty. No database was copied in. The commit carries
everything of release-09 and the tree changes of commit 5c1dc22 (leaf
clock buffers on long nets one size up, the delay chain above the latest
s_axis port register shortened). Flow to GDS took 87 minutes (08:42 to
10:09), the sign-off run 35 minutes, the views and the own checks 15.

The clone was then brought forward to commit 4770347, which changes the
views, the integration shell, documents and tests but no input of a flow
stage: ``make build/flow/final.gds`` left every stamp and database as it
was. ``make views`` and ``make shell-check`` then ran on the same final
database, and ``signoff run signoff/cotopaxi_unbd.toml --release`` on the
same build.

2. Stages
=========

.. table:: Slow-corner setup and fast-corner hold by stage (the flow's own figures)

   ================================ ========== ==========
   Stage                            Setup (ns) Hold (ns)
   ================================ ========== ==========
   Placement                        +0.087     -0.233
   Clock trees, after repair        -0.068     +0.036
   Global route, after repair       -0.263     -0.043
   Routed, extracted (ECO input)    -0.190     -0.175
   Post stage input                 +0.152     -0.001
   Final, extracted                 +0.136     +0.027
   ================================ ========== ==========

The tree stage shortened the chain above the port registers by three
levels, and sized 273 leaf buffers one step up::

    cts: port registers 71, mean 3.838, latest u_stream_parser.s_axis_tready$_DFF_PN0_/CLK at 4.280
    cts: port registers 71, mean 3.826, latest u_stream_parser.s_axis_tready$_DFF_PN0_/CLK at 3.989
    cts: port register chains shortened by 3 levels

The ECO inserted 865 hold buffers (1,320 in release-09), 11 drive buffers
and 63 SRAM output buffers. As in release-09, one input ring ``A_DIN`` pin
read -0.001 ns after its reroute, and the post stage put one
``sg13g2_dlygate4sd1_1`` in front of it::

    post: delay cell at u_input_ring.u_ring.u_macro/A_DIN[30] (hold -0.001 ns, setup 7.806174 ns)

3. Sign-off
===========

The sign-off run (``--record``) said::

    PASS  clocks       16 of 16 items passed, 184 s
    PASS  slack        39 of 39 items passed, 121 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  lvs          11 of 11 items passed, 651 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cotopaxi_unbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two clock misses of release-09 are closed::

    port_skew/func/slow_1p08V_125C/core_clk pass 0.27015 ns (at most 0.5), u_stream_parser.head_user[0]$_DFFE_PN0P_/CLK at 3.575, mean 3.305; 0 of 73 port registers over
    slew/func/typ_1p20V_25C pass 92.729 ps (at most 150), u_core_reset.meta$_DFF_PN0_/CLK; 0 of 7889 pins over

Static drop was 0.064% on VDD (0.763 mV) and 0.067% on VSS (0.8 mV) with
the 696 and 706 feed points. The tables below were written by
``scripts/run_summary.py`` from the run's ``report.json``.

.. table:: Sign-off groups (verdict PASS)

   =========== ====== ============ ======= ============
   Group       Status Items passed Seconds Items failed
   =========== ====== ============ ======= ============
   lock        pass   2 of 2       0
   design      pass   14 of 14     2
   bench       pass   16 of 16     33
   coverage    pass   3 of 3       186
   mutants     pass   2 of 2       470
   gatesim     pass   24 of 24     461
   size        pass   2 of 2       33
   equiv       pass   6 of 6       138
   rtl         pass   6 of 6       577
   structure   pass   7 of 7       40
   crossings   pass   9 of 9       103
   frozen      n/a    0 of 0       0
   placement   pass   3 of 3       30
   macros      pass   11 of 11     138
   grid        pass   7 of 7       97
   routing     pass   6 of 6       402
   antenna     pass   1 of 1       55
   power       pass   4 of 4       485
   ir          pass   2 of 2       636
   drc         pass   3 of 3       2,073
   lvs         pass   11 of 11     651
   corners     pass   12 of 12     123
   parasitics  pass   3 of 3       114
   slack       pass   39 of 39     121
   clocks      pass   16 of 16     184
   electrical  pass   19 of 19     115
   sdc         pass   23 of 23     184
   constrained pass   19 of 19     184
   exceptions  pass   3 of 3       184
   rebuilt     n/a    0 of 0       0
   levels      n/a    0 of 0       0
   goals       pass   3 of 3       0
   faults      n/a    0 of 0       0
   record      n/a    0 of 0       0
   =========== ====== ============ ======= ============

.. table:: Main figures of the sign-off report

   ====================================== =========== ======
   Figure                                 Value       Unit
   ====================================== =========== ======
   Worst setup slack, any mode and corner 0.1788      ns
   Worst hold slack, any mode and corner  0.0273      ns
   Die area                               4,340,407.7 um2
   Standard-cell area                     1,094,789.0 um2
   Macro area                             980,334.3   um2
   Placed cells                           60,847
   Cells at synthesis                     92,761
   Registers                              7,887
   Wire length                            3,347,218.8 um
   Router violations                      0
   DRC violations                         0
   Power on the workload                  21.9541     mW
   Clock power                            11.1962     mW
   Worst static drop                      0.0667      %
   Line coverage                          99.4334     %
   Branch coverage                        98.092      %
   Mutants caught                         100         %
   Control mutants caught                 80          %
   Hop interval, samples back to back     33,993      cycles
   Last sample to first burst report      45,241      cycles
   ====================================== =========== ======

The run wrote its figures to ``runs/signoff.csv``.

4. Release bars
===============

``signoff run signoff/cotopaxi_unbd.toml --release`` on the same build, at
commit 4770347 with that ``runs/signoff.csv``, said::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cotopaxi_unbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``release`` true and nothing left unrun. It notes that the
kit's extra DRC rules were not run, since the release has over 10,000
cells.

5. Views and integration shell
==============================

The views of commit 4770347 (hand-off views, flow document section 7) were
written from the final database into ``build/views/``: LEF, GDS, netlist,
Liberty and SPEF of the slow, typical and fast corners, and the SDC of each
mode. The func session gave the mean register arrival of each clock:

.. code-block:: text

   views: func core_clk   slow mean register arrival 3.305 ns
   views: func core_clk   fast mean register arrival 1.395 ns
   views: func fabric_clk slow mean register arrival 1.367 ns
   views: func fabric_clk fast mean register arrival 0.587 ns

The integration shell passed every group that it runs, levels among them,
since the block's own run now says PASS::

    PASS  macros       7 of 7 items passed, 2 s
    PASS  corners      12 of 12 items passed, 1 s
    PASS  routing      6 of 6 items passed, 2 s
    PASS  antenna      1 of 1 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
            pass cotopaxi_unbd: build/signoff/full/report.json says PASS
    SIGNOFF PARTIAL cotopaxi_shell (not signed off): 11 passed

PARTIAL is the verdict of any run with ``--only``. Against the models of
commit b229d6e from the same database, ``scripts/compare_models.py`` found
the 74 func pins other than the raw resets within 0.017% at the slow
corner, and the resets' setup arcs at their test-mode values (core_rst_n
-2.773 ns before, 2.097 ns after).

6. Own checks
=============

.. code-block:: text

   PASS gating 99.5% of 7887 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (985 to 986 flops), limit 8
   PASS power idle 9.1%, partial_load 19.5% of full load (27.21 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 27.5% of the limit (Metal1, VSS (1772.65, 680.40)), 0 of 823441 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.41%, target 52% +- 1 point (cells 1,094,789 um2 in 60,847 instances, macros 980,334 um2 in 7, core less keep-out 3,959,496 um2) [final.odb]
   own checks: 7 passed, 0 failed

xprop passed with 0 unknown samples of 5,842 on the control outputs, and
isolation with 0 operand changes without valid data in 6 multipliers.

.. table:: Before and after, final databases

   ============================== ============ ============
   Figure                         release-09   release-10
   ============================== ============ ============
   Setup, slow (ns)               +0.032       +0.179
   Hold, fast (ns)                +0.019       +0.027
   core_clk port skew, slow (ns)  0.618        0.270
   Clock-pin slew, typical (ps)   152.72       92.73
   Hold buffers of the ECO        1,320        865
   Idle share of full load        8.9%         9.1%
   Full load (mW)                 26.43        27.21
   Measured utilization           52.24%       52.41%
   Sign-off verdict               FAIL, 28     PASS, 29
   ============================== ============ ============

Not checked: drc and lvs of the integration shell, and its slack (reasons
in the flow document, section 7). The worst setup paths at global route
(quantizer, tracker, multiplier) are still repaired by the ECO rather than
by placement.

7. Further excerpts
===================

These lines of the run and of its views back the figures of the
integration notes.

.. code-block:: text

   power_sources: signoff/cotopaxi_unbd.sources.toml matches the grid (VDD 696, VSS 706 points)
   place: scan chains of 986, 986, 986, 986, 986, 986, 986, 985 flops, 2 lockup latches
     chain 0: 986 flops, 2 lockup latches
     chain 0: 986 flops, pattern out after 986 cycles, 0 wrong bits
     idle            2.467 mW standard cells, 0.003 mW macros, 99.8% of pins annotated
     partial_load    5.307 mW standard cells, 0.004 mW macros, 99.8% of pins annotated
     sustained      27.213 mW standard cells, 0.213 mW macros, 99.8% of pins annotated
   ir drop/VDD pass 0.063583 % (at most 3), 0.763 mV at clkbuf_1_1_0_u_tracker_bank.g_tracker[1].u_tracker.gated_clk (1787, 676.167)
   ir drop/VSS pass 0.066667 % (at most 3), 0.8 mV at clkbuf_0_u_tracker_bank.g_tracker[0].u_tracker.gated_clk_regs (1790.64, 672.45)
   port_skew/func/typ_1p20V_25C/core_clk pass 0.15964 ns (at most 0.5), u_stream_parser.skid_valid$_DFF_PN0_/CLK at 2.241, mean 2.081
   port_skew/func/typ_1p20V_25C/fabric_clk pass 0.040857 ns (at most 0.6), u_output_fifo.read_gray[3]$_DFFE_PN0P_/CLK at 0.8283, mean 0.8692
   views: build/views/cotopaxi_unbd_slow.lib has arcs on all 18 scan and test ports, limits on 94 pins, pg_pin VDD and VSS at 1.08 V
   views: build/views/cotopaxi_unbd_typ.lib has arcs on all 18 scan and test ports, limits on 94 pins, pg_pin VDD and VSS at 1.20 V
   views: build/views/cotopaxi_unbd.lef has antenna data on 94 signal pins, gate area 0.1092 to 2.1762 um2 on inputs
   views: build/views/cotopaxi_unbd.lef obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 outside the keep-out (2040.96 1273.86 2551.68 1701); supply pins VDD 33, VSS 34 on TopMetal1

Setup arcs of the raw resets in the views, rise and fall tables, read from
the Liberty files:

.. table:: Raw reset setup arcs, release-10 views

   ============== ================= =================
   Pin            Slow (rise/fall)  Fast (rise/fall)
   ============== ================= =================
   core_rst_n     2.097 / 1.551 ns  0.701 / 0.519 ns
   fabric_rst_n   1.049 / 0.823 ns  0.391 / 0.311 ns
   ============== ================= =================

The own power check's full load (27.21 mW) is measured over the sustained
window of the testbench, and the sign-off power group's 21.95 mW over the
whole run of that workload.

.. image:: img/release-10.png
   :width: 600

Final layout (``scripts/layout_image.py``).
