===============================================================================
tree-01: tree stage of release 1.1, judged at the tree and at global route
===============================================================================

1. Runs
=======

Each trial ran the tree stage (``flow/cts.tcl`` as named below) and the
global-route stage on release-10's placed database, from a scratch clone
with its own build folder, 4 threads (c6: 8). The figures of the tree stage
are on placement estimates, those of global route on its parasitics, func
mode, setup at the slow corner and hold at the fast one. The power figures
are the own power check (``make check-power CHECKS_STAGE=cts``) on the tree
stage's database, typical corner with placement estimates, the workloads of
the testbench.

.. table:: Trials

   ========== ===========================================================================
   Trial      Tree stage
   ========== ===========================================================================
   release-10 release 1.0 (latency balancing, root sg13g2_buf_16, 60 um, 100 um, port advance)
   c1         no balancing, root sg13g2_buf_8, clusters 200 um, buffers 200 um, port advance
   c2         as c1 with buffers 300 um and a first port alignment (overshot)
   c5         as c2 with port alignment at register branches
   c6         as c5 with clock gates on port paths and the setup skew step
   ========== ===========================================================================

2. Results
==========

The table below collects the stage reports (``cts_summary.rpt``,
``grt.rpt``) and the stage logs.

.. table:: Tree stage and global route

   ========== ====== ======= ====== ====== ======= ======= ======= ======= ========== ==========
   Trial      Mean   Setup   Hold   Hold   GRT     GRT     GRT     GRT     Full load  Idle share
              (ns)   cts     cts    bufs   setup   TNS     hold    hold    (mW)
                     (ns)    (ns)   cts    before  (ns)    (ns)    bufs
   ========== ====== ======= ====== ====== ======= ======= ======= ======= ========== ==========
   release-10 3.643  -0.068  +0.036 1,033  -0.819  -1.279  -0.043  179     24.78      7.8%
   c1         2.819  -0.548  +0.041 638    -0.873  -0.998  -0.000  32      18.61      3.5%
   c2         2.558  -0.527  +0.036 720    -1.024  -1.804  +0.024  -       -          -
   c5         2.549  -0.521  +0.036 671    -1.205  -1.734  +0.019  48      18.50      3.5%
   c6         2.556  -0.524  +0.036 642    -0.964  -1.775  +0.023  -       -          -
   ========== ====== ======= ====== ====== ======= ======= ======= ======= ========== ==========

GRT setup before is the worst slack before the stage's repair; the other
global-route columns are after it. The global-route worst slacks after
repair were -0.263 (release-10), -0.260 (c1), -0.397 (c2), -0.489 (c5) and
-0.368 ns (c6).

3. Findings
===========

Without balancing, the tree stage's full-load power fell by a quarter
(24.78 to 18.50 mW on placement estimates) and the idle share from 7.8% to
3.5%. The cell area at the tree stage fell by 62,245 um2 (1,060,849 um2 in
release-10, 998,604 um2 in c5), of which most is the 542 delay buffers and
the sg13g2_buf_16 of the gated trees. The tree stage inserted a third fewer
hold buffers.

The port registers of ``s_axis`` lay 1.1 ns before the mean without
alignment. A first alignment by delay chains in front of the registers
themselves overshot, because ``insert_buffer`` chains and the delay per cell
were not as estimated (c2). The alignment now inserts delay cells by odb in
front of the top buffer of each register branch and centres the branch on
the mean, measured again after each round. Two inferred clock gates of the
stream parser lie on the ``s_axis_tvalid`` path themselves and 0.84 ns
before their own registers, so gate and registers are aligned together
within 0.45 ns (c6: core_clk port registers from -0.384 to +0.365 ns of the
mean; fabric_clk up to +0.386 ns).

The worst path at global route runs from the FFT multiplier product,
clocked at 3.70 ns, into the quantizer's power register, clocked at
2.66 ns (c5):

.. code-block:: text

   Startpoint: u_fft_engine.u_mult1.product[0]$_DFFE_PN0P_
   Endpoint: u_quantizer.power[30]$_DFFE_PN0N_
                               3.701    3.701   clock network delay (propagated)
                               2.662   11.357   clock network delay (propagated)
                                       -0.489   slack (VIOLATED)

The setup skew step therefore delays a register branch that captures such
misses, by at most the skew and as far as the paths that leave the branch
allow less 0.15 ns. In c6 it delayed six quantizer branches by 0.16 to
0.43 ns, and global route before repair improved from -1.205 to -0.964 ns.
Branches that hold port registers are left as aligned (from the commit of
release 1.1 on; c6 still delayed two of them).

4. Not run
==========

The ECO, post and finishing stages were not run on any trial. The clean
run of release 1.1 (record release-11) is the first to carry the new tree
to sign-off.
