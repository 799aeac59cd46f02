===============================================================================
release-14: release 1.4, the RTL fixes of TRACK_LOSS and the enable flush
===============================================================================

1. Run
======

The RTL is release 1.2's with the band power registers at 0x14 and 0x15, a
``TRACK_LOSS`` count of 0 that never releases, and a tracker assigned after
``enable`` is cleared that reports start 0 and takes no sample until the
flush ends. The tracker's timing and frequency loops are release 1.2's.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started on a clean
clone of commit d8656d1 with an empty ``build/``. The clone was brought
forward four times, and each time the stages whose inputs had not changed
were kept by their stamps:

- to 98c5ec3 during the first post stage, whose setup search had been
  filled with scan-enable paths and left a chain of 32 rebuffer cells on
  an FFT product bit at +0.00 ns (section 4.1);
- to 73eed96 when ``power-sources-check`` stopped ``make signoff``, since
  the feed points of ``signoff/cotopaxi_unbd.sources.toml`` were still
  those of release 1.2's die;
- to 12cfd9a after the first sign-off run failed its electrical group on
  one drift-search net at 2.735 ns of slew (section 4.2);
- to 6c968b3 after the sign-off run of 12cfd9a failed lvs on the GDS of
  the previous finish, which ``make`` had not streamed again (section 4.3).

Synthesis through the ECO stage therefore ran once, from d8656d1 (09:01 to
11:22), the post stage (13:02 to 13:52) and finishing of 12cfd9a ran on
that ECO database, and ``make signoff`` of 6c968b3 streamed the GDS again
and began its sign-off run at 14:03. Every stage input before the post
stage is the same at 6c968b3 as at d8656d1, and every input of the post and
finishing stages is the same at 6c968b3 as at 12cfd9a.
The sign-off run took 76 minutes (drc 4,447 s, with the views, the
integration shell and the own checks running beside it as separate make
targets on the same build). ``make signoff`` was stopped after the verdict,
before its own views step, and the integration shell was then judged with
``make shell-check``.

.. figure:: img/release-14.png

   Final layout of release-14 (``make final-image``).

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (lock 3 of 3, goals 9
of 9, slack 39 of 39, electrical 19 of 19, clocks 16 of 16, drc 3 of 3 in
4,447 s, lvs 11 of 11 in 1,964 s, gatesim 24 of 24, mutants 2 of 2). Its
figures, as written to ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_ns   0.190429
   hold_slack_ns    0.093455
   power_mw         16.5029
   die_area_um2     4.20618e+06
   cell_area_um2    1.02337e+06
   clock_power_mw   5.854 (report)
   clock_arrival_core_clk_func_slow_1p08V_125C_ns 2.2248 (report)
   clock_skew_ns    1.5886 (report)

The integration shell on this run's views said ``SIGNOFF PARTIAL
cotopaxi_shell (not signed off): 11 passed`` (the verdict of a run limited
to some groups). ``tb/pending`` was empty. Own checks, as printed by ``make
own-checks``:

.. code-block:: text

   PASS xprop 0 unknown samples of 5842 on s_axis_tready, m_axis_tvalid, m_axis_tlast and scan_out, limit 0
   PASS isolation 0 operand changes without valid data in 6 multipliers over the idle and partial_load windows, limit 0
   PASS gating 99.5% of 7888 flops gated, limit 90%
   PASS scan 8 of 8 chains shift in exactly their length (986 to 986 flops), limit 8
   PASS power idle 4.5%, partial_load 12.6% of full load (20.60 mW), limits 12%, 25% [final.odb, typical corner, extracted parasitics]
   PASS em worst 13.8% of the limit (Metal1, VSS (860.83, 672.84)), 0 of 748854 segments and vias over, limit 100% [final.odb, typical corner, full load]
   PASS utilization 52.25%, target 52% +- 1 point (cells 1,023,372 um2 in 58,795 instances, macros 980,334 um2 in 7, core less keep-out 3,835,086 um2) [final.odb]
   own checks: 7 passed, 0 failed

``make flat-check`` could not run:

.. code-block:: text

   FAIL flat-check cannot run: the flat session at slow stopped, see build/flat/flat.log
   Error: flat_timing.tcl, 81 flat_timing: 1 drivers without parasitics, first u_unbd/place22385/X

The output net of ``place22385`` has no load on the routed, ECO, post and
final databases, so it has no wire and no parasitics. The placement
stage's repair left it so: it is the only such buffer on the placed
database too, and the place stage of later commits removes it.

3. Against release-12
=====================

The table below sets release-14 beside release-12 (sign-off report, own
checks and stage reports of each run).

.. table:: Release-12 and release-14

   ============================================ ====================== ======================
   Figure                                       release-12             release-14
   ============================================ ====================== ======================
   Die (um)                                     2,517.60 x 1,678.32    2,511.84 x 1,674.54
   Die area (um2)                               4,225,338              4,206,177
   Core less keep-out (um2)                     3,853,454              3,835,086
   Cells without buffers at synthesis           47,300                 46,787
   Standard-cell area, counted (um2)            1,022,186              1,023,372
   Instances, counted                           58,745                 58,795
   Measured utilization                         51.97%                 52.25%
   Setup slack, worst mode and corner (ns)      +0.162                 +0.190
   Hold slack, worst mode and corner (ns)       +0.035                 +0.093
   Power, sign-off group (mW)                   16.51                  16.50
   Clock power (mW)                             5.81                   5.85
   core_clk mean arrival slow/typ/fast (ns)     2.251 / 1.421 / 0.947  2.225 / 1.396 / 0.924
   fabric_clk mean arrival slow/typ/fast (ns)   0.946 / 0.592 / 0.390  0.892 / 0.559 / 0.370
   clock_skew_ns                                2.019                  1.589
   Clock-pin slew at typical (ps)               115.19                 73.75
   Global route setup, before / after (ns)      -0.820 / -0.103        -0.848 / -0.458
   Global-route overflow                        0                      0
   ECO stage setup on arrival, flow SDC (ns)    -0.818                 -0.448
   ECO hold buffers                             315                    817
   Wire length (um)                             3,382,470              3,364,020
   Static drop VDD / VSS                        0.052% / 0.052%        0.047% / 0.050%
   Feed points VDD / VSS                        690 / 690              690 / 663
   Grid EM, worst share of the limit            15.3%                  13.8%
   Idle / partial share of full load            4.6% / 12.6%           4.5% / 12.6%
   ============================================ ====================== ======================

The global route ended repair 0.355 ns worse than release-12's, and the
ECO added 817 hold buffers against 315. Neither was looked into beyond
sections 4.1 and 4.2.

4. Findings
===========

4.1 Scan-enable paths and a rebuffer chain
------------------------------------------

The ECO stage read -0.448 ns on arrival and ended at -0.787 ns in the
flow's own constraints, where ``scan_en`` and ``test_mode`` are released so
that shift paths get hold repair. Every endpoint under 0 ns was a
scan-enable pin (``SCE`` of flops and clock gates), which no sign-off mode
times, since ``scan_en`` is held in both. Held low, as in the func mode,
the same database read +0.00 ns at ``u_fft_engine.u_mult0.product[13]``,
whose path held 32 sg13g2_buf_1 in series (``rebuffer26199`` to
``rebuffer26230``, 3.4 ns), left by the global-route repair:

::

    2     0.01    0.07    0.10    6.50 ^ _118147_/Y (sg13g2_nand2_2)
    1     0.00    0.04    0.13    6.63 ^ rebuffer26230/X (sg13g2_buf_1)
    ...
    1     0.01    0.05    0.11   10.01 ^ rebuffer26199/X (sg13g2_buf_1)
    1     0.02    0.27    0.27   10.28 ^ _119492_/Y (sg13g2_xnor2_1)
                                  0.00   slack (MET)

The post stage of d8656d1 searched its paths in the flow's constraints, so
the scan-enable paths filled the search and it changed nothing but one SRAM
input. From 98c5ec3 it searches with both test inputs held low and takes
out every run of four or more rebuffer cells on a path under +0.15 ns. A
probe on this ECO database then read +0.165 ns in the func mode before the
reroute (``flow/post.tcl``, ``doc/flow.rst`` section 5).

4.2 Slew after the reroute
--------------------------

The first sign-off run of the post stage of 98c5ec3 passed 21 groups before
it was stopped, slack 39 of 39 and routing 6 of 6 among them, and failed
the electrical group:

::

    FAIL  electrical   17 of 19 items passed, 146 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst wire26652/A 2.735 ns (at most 2.507), ANTENNA_148/A 2.735 ns (at most 2.507)

The net ``_065804_`` is driven by a sg13g2_o21ai_1 of the drift search at
(437, 1302) um and loads a buffer at (233, 1053) um, across the middle SRAM
row, with 0.18 pF of wire. It stood at 2.49 ns on the ECO database, under
the limit, and the post stage's reroute and antenna rounds took it over.
From 12cfd9a every net over 80% of the limit gets a buffer at its driver in
the post stage; on this ECO database that was this net alone.

4.3 A stale GDS
---------------

The sign-off run of 12cfd9a failed lvs because the GDS was that of the
finish of 98c5ec3 (12:36), while the database was 12cfd9a's (13:53):

::

    FAIL  lvs          0 of 3 items passed, 265 s
            fail gds/wires: 104604 shapes of the database are missing from the GDS

``final.def`` had a rule without a recipe, so ``make`` kept the date that it
had read before the finishing stage rewrote the file and did not stream
the GDS again. From 6c968b3 that rule has an empty recipe and the GDS
depends on ``final.odb`` as well. A three-rule makefile of the same shape
streamed nothing in one invocation with the old rule and streamed with the
empty recipe, with or without the second dependency, so the recipe alone
mends it. The fix was not exercised on the flow itself, since the run of
6c968b3 found ``final.def`` already newer than the GDS. A build from an empty ``build/``, as in
every earlier release, was never affected. That run passed every other
group that had reported when it was stopped, electrical 19 of 19 and
slack 39 of 39 among them.

5. Not run
==========

The release bars (``signoff run --release``) were not run on this build.
The flat timing check could not run (section 2). The integration shell ran
without drc, lvs and slack, as before. ``make signoff`` did not end on its own, since it was
stopped after the sign-off verdict, so no exit code of the whole target
exists; each step's own exit code is given above.
