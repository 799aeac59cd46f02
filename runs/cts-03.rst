===============================================================================
cts-03: idle power of the clock tree's delay chains
===============================================================================

1. Run
======

The own power check failed in run release-07 with an idle share of 12.6% of
full load, against 12%. Its class table (``make power-classes`` on
release-07's final database, extracted, typical corner) put 2.58 mW of the
3.69 mW idle in 125 ``delaybuf_*`` cells of 12 chains on the free-running
clock. Every one of the 545 delay buffers was an ``sg13g2_buf_16``, the
root buffer, which the tree builder also takes for its latency-balancing
chains. Most chains are shared lines tapped by up to three gates at
different depths, and 19 stages serve only the history SRAMs' clock
advance, so moving the delay below the gates would have meant copying most
chains.

The attempts below were judged at the tree stage on one placed database,
stage ``place`` of run exp8 (outline 2,551.68 x 1,701.00 um, repair
allowance 24.65%, RTL of commit 2014e86). Each ran ``flow/cts.tcl`` from a
scratch copy of ``flow/`` with one change, 4 threads, followed by
``make check-power power-classes CHECKS_STAGE=cts`` (typical corner,
placement estimates). Tree-stage power reads low against the final
database: release-07 gave 11.4% idle at the tree stage and 12.6% at the
end.

2. Attempts
===========

The tree built without insertion delay (record release-03) removed the
chains but left setup at -1.454 ns at the tree stage. The option
``-delay_buffer_derate 0.5`` left the count of delay buffers at 576, as
without it, so it does not reach the latency balancing and was stopped
before its repair step. A smaller root buffer changes the whole tree, not
only the chains, and the balance suffered. Swapping the chains' master
after the tree is built keeps the tree as it was: a chain of equal
buffers, each driving the next, has about the same delay at any drive
strength, while its power falls with the size.

.. table:: Tree stage, slow-corner timing and typical-corner power

   ============================== ======== ======== ======== ======== ========
   Figure                         exp8     root4    root2    swap4    swap8
   ============================== ======== ======== ======== ======== ========
   Change in ``flow/cts.tcl``     none     root     root     chains   chains
                                           buf_4    buf_2    buf_4    buf_8
   Delay buffers                  576      455      664      576      576
   Setup WNS, slow (ns)           -0.010   -1.275   -0.985   -0.321   -0.055
   Hold WNS, fast (ns)            +0.036   +0.044   +0.042   +0.024   +0.033
   core_clk mean, slow (ns)       3.692    3.958    4.233    3.994    3.663
   Idle share of full load        11.0%    n/r      n/r      5.6%     7.7%
   Partial-load share             21.5%    n/r      n/r      13.2%    16.4%
   Full load (mW)                 27.22    n/r      n/r      22.42    24.01
   ============================== ======== ======== ======== ======== ========

n/r: not run, since setup had failed at the tree stage.

.. table:: Idle power by class (mW), tree stage

   ============================== ======== ======== ========
   Class                          exp8     swap8    swap4
   ============================== ======== ======== ========
   Delay buffers above gates      1.566    0.801    0.403
   Delay buffers, other           0.697    0.334    0.157
   Clock buffers and inverters    0.510    0.493    0.483
   Ungated flops                  0.155    0.155    0.155
   Total                          2.991    1.845    1.260
   ============================== ======== ======== ========

3. Result
=========

The chains of ``sg13g2_buf_8`` (swap8) were taken into ``flow/cts.tcl``:
idle power fell from 11.0% to 7.7% of full load at the tree stage, with
setup and hold within 45 ps of the tree without the swap. The chains of
``sg13g2_buf_4`` saved more but were slower, since wire capacitance counts
more against a small buffer, and cost 0.31 ns of setup at the tree stage.

Not run: routing, extraction and sign-off of these trees. The figure on the
final database comes from the clean run that follows (release-08).

.. image:: img/cts-03.png
   :width: 600

Tree of swap8, stage cts (``scripts/layout_image.py``).
