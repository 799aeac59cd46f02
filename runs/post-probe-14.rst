===============================================================================
Run post-probe-14: the post stage with one buffering proc, on release-14
===============================================================================

1. Purpose
==========

The post stage's slew and drive buffer loops each collected a net's loads
and buffered it at its driver. Commit 0d935b3 gives them one proc,
``buffer_at_driver``. The stage was run again on release-14's ECO database
to show that the change alters nothing.

2. Run
======

On a copy of release-14's build (commit 6c968b3) with ``flow/post.tcl`` of
0d935b3, the stage was run as the flow runs it, at eight threads
(``FLOW_BUILD=build/flow openroad -exit -no_init -threads 8
flow/post.tcl``). Its summary line equals release-14's::

    post: 0 drive buffers, 0 hold delay cells, 1 SRAM input buffers, 32 chain cells removed, 1 slew buffers

and the database it wrote has release-14's checksum::

    80fc27869980b5cce564ce6bd5a1d2445b6b43287c285664159916849ee47c40  post.odb (this run)
    80fc27869980b5cce564ce6bd5a1d2445b6b43287c285664159916849ee47c40  post.odb (release-14)

3. Not run
==========

No drive buffer was inserted in this run, so the proc's drive path was
exercised only through the slew buffer it placed. No later stage was run.
