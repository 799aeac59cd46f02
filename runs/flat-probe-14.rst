===============================================================================
Run flat-probe-14: flat timing check on release-14 without its unloaded buffer
===============================================================================

1. Cause
========

The flat timing check of release-14 stopped before it compared a port::

    Error: flat_timing.tcl, 81 flat_timing: 1 drivers without parasitics, first u_unbd/place22385/X

Buffer ``place22385`` has no load from the placed database on (record
release-14, section 2). Its output net has no wire, so the block's SPEF
holds no parasitics for it. The place stage of commit ac1f1b2 and later
removes such buffers after its repair.

2. Probe
========

On a copy of release-14's build (commit 6c968b3), the removal step of the
place stage was run on ``final.odb``, which removed ``place22385`` and no
other cell. The views were written again from that database (``make
views-write``, eight threads) and ``make flat-check`` was run with
release-14's integration shell. The GDS and the shell were not rebuilt, and
no sign-off group was run on the changed database.

3. Result
=========

::

    PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures,
      worst -0.1228 ns (setup scan_en); fast 184 figures, worst -0.0330 ns (setup scan_en))

The check therefore runs once the buffer is gone. Its figures are of this
changed copy, not of a release, and the integration notes keep release-12's
tables.
