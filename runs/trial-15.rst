===============================================================================
Run trial-15: the flow and sign-off on the new tracker RTL
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
4a5787b with an empty ``build/``, started at 23:13 UTC and left to run
while the RTL changed on main. The RTL is release 1.4's with the tracker
loops of tracker-rtl-01, the bank area of tracker-area-01 and the wider
enable flush, without the later changes of this checkout (release at or
above a limit, evident drift, drift learned in the search). It is a trial
of the flow on that RTL, not a release.

2. Results
==========

The stages reproduced the floorplan and global route of run
tracker-grt-01 (die 2,545.92 x 1,697.22 um, setup -0.728 ns before repair
and -0.002 ns after, hold +0.019 ns, no overflow). The flow's own figures
of its later stages are given in the table below.

.. table:: Flow stages (slow setup, fast hold, ns)

   ============================== ========== ==========
   Stage report                   Setup      Hold
   ============================== ========== ==========
   ``eco.rpt``, before the ECO    -0.448     -0.047
   ``post.rpt``, before the post  +0.038     +0.060
   ``final.rpt``                  +0.014     +0.056
   ============================== ========== ==========

The ECO changed 1,220 cells and routed 59,107 nets again, and the post
stage added 7 drive buffers, 4 SRAM input buffers and 1 slew buffer. The
sign-off command ended with::

    PASS  slack        39 of 39 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 231 s
    FAIL  clocks       12 of 16 items passed, 520 s
    PASS  routing      6 of 6 items passed, 1152 s
    PASS  power        4 of 4 items passed, 1562 s
    PASS  lvs          11 of 11 items passed, 1998 s
    PASS  gatesim      24 of 24 items passed, 2178 s
    PASS  ir           2 of 2 items passed, 2241 s
    PASS  mutants      2 of 2 items passed, 2427 s
    FAIL  drc          3 of 4 items passed, 5812 s
            fail rule/TV1.a: 10 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (2003.34, 1674.35) in cotopaxi_unbd, (2004.18, 1674.35) in cotopaxi_unbd, (1927.74, 1674.35) in cotopaxi_unbd and 7 more
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL cotopaxi_unbd (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, rebuilt, levels, faults, record

Its figures give setup slack +0.173 ns, hold slack +0.056 ns and 16.91 mW.
Every other group passed. The timing of this RTL therefore closes with the
present flow, and two faults of the layout remain: the port skew of one
register (section 3) and the TopVia1 shapes of section 4.

3. Port skew of head_valid
==========================

The picture below is the final layout of this run.

.. image:: img/trial-15.png

``u_stream_parser.head_valid`` sat on ``clknet_3_1_0_core_clk``, a trunk
net that also clocks four clock gates and the two core reset synchronizer
flops, so the tree stage found no register-only branch to delay and left
it 1.199 ns before the mean (tree stage log, placement estimates). At
sign-off it lay 1.25 ns before the mean at the slow corner::

    fail port_skew/func/slow_1p08V_125C/core_clk: 1.2527 ns (at most 0.5), u_stream_parser.head_valid$_DFFE_PN0P_/CLK at 1.001, mean 2.254; 1 of 73 port registers over
    fail port_skew/func/typ_1p20V_25C/core_clk: 0.79216 ns (at most 0.5), u_stream_parser.head_valid$_DFFE_PN0P_/CLK at 0.6139, mean 1.406; 1 of 73 port registers over
    fail port_skew/func/fast_1p32V_m40C/core_clk: 0.52736 ns (at most 0.5), u_stream_parser.head_valid$_DFFE_PN0P_/CLK at 0.4008, mean 0.9281; 1 of 73 port registers over
    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2527 ns (at most 1.2), u_stream_parser.head_valid$_DFFE_PN0P_/CLK at 1.001, mean 2.254; 1 of 89 port registers over

The tree stage now puts a delay chain in front of the clock pin of such a
register (commit 11d5373). Run on this run's ``place.odb`` with four
threads, it delayed the register 1.199 ns and then 0.436 ns more on its new
branch, and left every core_clk port register within 0.370 ns of the mean,
with the same setup (-0.750 ns) and hold (+0.017 ns) at the end of the stage
as this run. The change was not taken further than the tree stage.

4. TopVia1 at the top edge of the core
======================================

The ten shapes that TV1.a marks are 0.42 um wide and 0.81 um high, two
cuts of 0.42 um that overlap, from y = 1673.94 to 1674.75 um at the top
edge of the core (1674.54 um), in pairs 0.84 um apart under the TopMetal1
straps at x = 1700.7, 1776.3, 1851.9, 1927.5 and 2003.1 um, east of the
northern SRAMs and west of the keep-out. The grid of this run holds one
Metal5 mesh strap of VDD cut by the core's top edge, 1.22 um high from
y = 1673.54 to 1674.76 um and from x = 1700.26 to 2004.86 um, the cut that
route-01 met at the lower edge. The mesh's pitch of 52.92 um from the
core's lower edge puts a strap on the top edge of this die's core. The grid
stage now stops on a mesh strap under 2 um high: on this run's floorplan it
stopped with "pdn: VDD Metal5 strap 1.220 um high at y 1673.540 um, cut by
the core edge", and on the die of run tracker-area-02 it passed, with the
same feed points (make power-sources-check). Release-14's grid had no such
strap.

5. Not done
===========

``make signoff`` went on to the views, the integration shell, the flat
timing check and the own checks after the sign-off command failed, and
they had not ended when this record was written. The RTL is not the RTL of
this checkout, so no figure of this run stands for a release. The fix of
section 3 was taken through the tree stage only.
