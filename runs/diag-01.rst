===============================================================================
diag-01: clock trees of release 1.0, and tree trials for release 1.1
===============================================================================

1. Run
======

``scripts/clock_diagnosis.tcl`` (``make clock-diagnosis RUN_FLOW=DIR
RUN_SIGNOFF=DIR``) was run on release-10's final database, with the
slow-corner SPEF and the power group's instance table of its sign-off run.
The power figures are the sign-off command's own (typical corner, the
activity of its workload), sorted by class of clock cell. The arrivals are
func mode at the slow corner, extracted. The script's mean over the 7,821
core_clk registers is 3.470 ns; the sign-off figure
``clock_arrival_core_clk_func_slow_1p08V_125C_ns`` is 3.305 ns for the same
database, since the command averages its own set of clock pins.

The tree trials of section 5 ran ``clock_tree_synthesis`` alone, with the
options given, on release-10's placed database, 3 threads each, and read
the tree on placement estimates before any repair.

2. Power of the clock network
=============================

The table below is the script's first section, unchanged. The clock group
is 11.196 mW of the 21.95 mW that the power group measured.

.. code-block:: text

   class                                   cells  internal switching   total  share  masters
   SRAM delay chains                           5     0.051     0.047   0.098   0.9%  buf_16:1 buf_8:4
   balancing chains above the gates           80     0.733     0.341   1.074   9.6%  buf_16:7 buf_8:73
   balancing chains below a gate             426     1.489     0.536   2.025  18.1%  buf_16:29 buf_8:397
   balancing chains of ungated registers      31     0.217     0.054   0.272   2.4%  buf_8:31
   buffers below the gates                  2891     4.254     2.258   6.516  58.2%  buf_16:1831 buf_4:91 buf_8:969
   clock gates                               293     0.286     0.096   0.383   3.4%  slgcp_1:293
   dummy loads of the tree builder           343     0.043     0.000   0.044   0.4%  inv_1:303 ...
   port buffers and roots                      3     0.040     0.021   0.061   0.5%  buf_16:3
   trunk and ungated tree                     47     0.387     0.336   0.723   6.5%  buf_16:13 buf_4:10 buf_8:24
   clock group                              4119                      11.196 mW
   of the switching power: 0.381 mW charges register and SRAM clock pins, 2.049 mW the wires

Two causes carry most of it. The latency-balancing chains (542 cells in
four classes) draw 3.47 mW, 31% of the group. The buffers below the gates
draw 6.52 mW, and 1,831 of their 2,891 cells are sg13g2_buf_16: the tree
builder uses the root buffer for every level of each gated net's tree, not
only for its root, and release 1.0 named sg13g2_buf_16 as the root buffer.
A gated net of 64 registers had a root and four levels of buffers, most of
them sg13g2_buf_16 driving two buffer inputs. The port advance of release
1.0 only removed levels, so no chain above the port registers remains.
The internal power of the registers' own clock pins is counted by the
command in its sequential group and is not split here.

3. Insertion delay by segment
=============================

The register nearest the mean lies behind two clock gates (the output
FIFO's module gate and an inferred enable gate):

.. code-block:: text

   register nearest the mean: u_output_fifo.storage[3][17]$_DFFE_PP_/CLK at 3.470 ns
     port to root        0.471 ns
     trunk               0.514 ns
     balancing chains    1.073 ns
     gates               0.511 ns
     subtrees            0.901 ns
   latest register: u_history_store.u_history2.read_data[37]$_DFFE_PP_/CLK at 4.145 ns
     port to root        0.471 ns
     trunk               0.396 ns
     balancing chains    2.355 ns
     gates               0.213 ns
     subtrees            0.708 ns

The latest register carries 22 balancing buffers (2.36 ns), 19 of them
above the root of the core_clk register tree and two above its gate.

4. Branch that sets the depth
=============================

Each register's arrival without the balancing chains on its path, grouped
by the first clock gate on the path, gives the depth that each branch has
of its own:

.. code-block:: text

   branch                                         registers mean_arr mean_chain mean_bare max_bare
   u_tracker_bank.g_tracker[6].u_tracker.u_clock_gate   361   3.498    0.900     2.598    3.072
   u_tracker_bank.g_tracker[5].u_tracker.u_clock_gate   361   3.308    0.651     2.658    3.028
   u_fft_engine.u_gate                                  595   3.609    1.056     2.553    2.877
   u_drift_search.u_clock_gate                          840   3.198    0.711     2.487    2.736
   u_peak_allocator.u_clock_gate                        976   3.470    1.010     2.460    2.647
   u_stream_parser.u_clock_gate                          70   3.721    1.751     1.969    2.055
   ungated                                               22   3.781    2.300     1.480    1.636

The eight tracker branches set the depth (3.03 to 3.07 ns bare). Each
tracker's registers lie behind its own gate and then one of thirteen
inferred enable gates, each followed by a root buffer and two to four
levels of its own tree. The tree builder delays every other branch to
match them: the ungated registers by 2.30 ns, the stream parser's by
1.75 ns, and even the trackers' own shallower registers by 0.65 to 1.0 ns
(the chains below a gate). Nothing in the timing asks for this balance
everywhere, since most paths stay inside one gated branch.

5. Tree trials
==============

Every trial below used ``-buf_list {sg13g2_buf_2 sg13g2_buf_4
sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8
-repair_clock_nets``. Clock power is ``report_power -corner slow`` with
default activities, so it only ranks the trials.

.. table:: Tree trials on release-10's placed database (placement estimates, before repair)

   ===== ============================================ ====== ====== ====== ======= ======= ====== ======== =======
   Trial Options beyond the common ones               Mean   Max    Setup  Hold    Clock   Cells  buf_16   Delay
                                                      (ns)   (ns)   (ns)   (ns)    (mW)                    cells
   ===== ============================================ ====== ====== ====== ======= ======= ====== ======== =======
   t0    root buf_16, diameter 60, distance 100       3.710  4.328  -2.639 -0.685  22.3    3,412  2,185    576
   t1    t0, -delay_buffer_derate 0                   3.710  4.328  -2.639 -0.685  22.3    3,412  2,185    576
   t3    t0, -no_insertion_delay                      3.174  4.041  -2.082 -0.643  13.1    2,812  1,521    0
   a3    t3, diameter 200, distance 200               2.876  3.561  -1.765 -0.557  12.4    2,395  1,739    0
   a4    t3, root buf_8, diameter 120, distance 150,  3.033  3.667  -1.933 -0.487  10.3    2,694  0        0
         -sink_clustering_levels 1
   b1    a4, diameter 200, distance 200               2.827  3.516  -1.715 -0.512  9.5     2,395  0        0
   b2    a4, diameter 200, distance 300               2.555  3.077  -1.428 -0.350  9.3     2,295  0        0
   ===== ============================================ ====== ====== ====== ======= ======= ====== ======== =======

``-delay_buffer_derate`` balances macro against register trees only and
left the chains as they were (t1, and t2 at 0.5, identical). The chains
go with ``-no_insertion_delay`` (t3). ``-tree_buf`` changed nothing (a
trial like a1 with it gave the same tree); the root buffer sets the
master of every level (a4). Wider clusters and longer buffer spacing cut
the repeater levels of the trunk and of the wide gated nets (a3, b1, b2).
Delay cells of t0 are sg13g2_buf_16 here, as the tree builder places
them; release 1.0 swapped them to sg13g2_buf_8 afterwards.

6. What followed
================

The tree stage of release 1.1 builds b2's tree: no latency balancing, the
root buffer sg13g2_buf_8, clusters up to 200 um across and buffers 300 um
apart. The registers that the port budgets are measured against are then
aligned with their clock's mean by delays or moves at the top of their own
register branch (``flow/cts.tcl``), which replaces the port advance loop.
Not run here: power of the trials with the workload's activity, and any
trial past the tree itself; those are judged at the tree stage and at
global route in the records that follow.
