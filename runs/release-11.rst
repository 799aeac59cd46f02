===============================================================================
release-11: release 1.1, clock trees without latency balancing
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, without a
restart, on a clean clone of commit 395e431 with an empty ``build/``,
beside the locked limits, with ``tb/pending`` empty. Flow to GDS took 85
minutes (21:35 to 23:00), the sign-off run 38 minutes; the views, the
integration shell and the own checks followed in the same run. The release
bars (``signoff run --release``) then ran on the same build.

2. Results
==========

The sign-off run said ``SIGNOFF PASS cotopaxi_unbd: 29 passed`` (goals 8
of 8, clocks 16 of 16, slack 39 of 39, drc 3 of 3 in 2,272 s, lvs 11 of
11). The release bars said ``SIGNOFF PASS cotopaxi_unbd: 30 passed``. The
integration shell on the views of this run passed 11 of 11 groups.

.. table:: Release 1.1 against release 1.0 (sign-off figures unless named)

   ============================================ ============ ============
   Figure                                       release-10   release-11
   ============================================ ============ ============
   Clock power (mW)                             11.20        5.70
   Total power on the workload (mW)             21.95        16.27
   core_clk mean arrival, slow (ns)             3.305        2.198
   core_clk mean arrival, typical (ns)          2.081        1.376
   core_clk mean arrival, fast (ns)             1.395        0.910
   clock_skew_ns                                1.411        2.194
   Setup slack (ns)                             +0.179       +0.180
   Hold slack (ns)                              +0.027       +0.056
   Port skew, func slow, core_clk (ns)          0.270        0.283
   Clock-pin slew at typical (ps)               92.73        61.90
   Static drop VDD / VSS (%)                    0.064/0.067  0.071/0.069
   ECO hold buffers                             865          608
   Standard-cell area (um2)                     1,094,789    1,016,603
   Own check: idle / partial share of full load 9.1% / 19.5% 4.8% / 12.6%
   Own check: utilization                       52.41%       50.43% (FAIL)
   ============================================ ============ ============

Own checks: xprop, isolation, gating 99.5%, scan 8 of 8, power and EM
passed; utilization failed (50.43% against 52% +- 1 point), because the
clock trees lost 62,000 um2 while the outline stays as release 1.0's. It
stands in ``tb/pending``.

Pictures: ``img/release-11.png`` (layout) and ``img/release-11-clock.png``
(clock trees: trunk red, gated trees blue, gates green, alignment and skew
delay cells orange). The clock classes of this run (``make
clock-diagnosis``) put 4.55 of the 5.70 mW in the buffers below the gates,
with no balancing chains left.

3. Not run
==========

The EM figure and the class table of ``make power-classes`` were not copied
into this record, and the build was lost with a change of machine. Run
release-11b repeated this run from commit 25c317e (same flow inputs) with
the same sign-off figures, and its record gives the EM figure (14.4% of the
limit), the power table of the own check and the clock classes.
