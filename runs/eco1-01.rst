===============================================================================
eco1-01: ECO 1 with unrestricted incremental routing
===============================================================================

1. Run
======

The ECO stage of commit 86dcc87 (with the fill step later changed, see
below) ran on release-12's final database, which is byte for byte the
database that make rebuilds as the ECO's start: a clean clone of commit
b65a3c9 rebuilt ``build/flow/final.odb`` with the same SHA-256 as release-12
(a21bf97d...), and ``scripts/compare_databases.py`` found the instances,
masters, places and connections equal (208,934 instances, 58,710 nets).
Release 1.2's configuration then ran on that rebuilt start (run start-13,
the full sign-off without ``--record``) and said:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cotopaxi_unbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.16223 ns, hold +0.035006 ns and 16.515 mW, the figures of
release-12. The ECO's steps ran with four to six threads beside other runs.

.. figure:: img/eco1-01.png

   Final layout of eco1-01 (``make eco1-image``): the 72 new cells in black,
   the mean taps beside the quantizer on the left and the decode and reply
   terms beside the parser on the right.

2. Edit
=======

The plan counted 72 cells and 128 touched nets, and the edit added exactly
those. Four ``mean`` nets handed their scan-chain load to the tap, and 115
fill cells were taken out. Slack from ``eco1_edit.rpt`` (flow constraints,
flow extraction):

.. code-block:: text

   before setup_mean_slow_ns  0.664     hold_mean_fast_ns   0.201
   before setup_reply_slow_ns 3.877     hold_reply_fast_ns  0.207
   repair setup_mean_slow_ns  0.776     hold_mean_fast_ns   0.174
   repair setup_reply_slow_ns 4.123     hold_reply_fast_ns  0.229

The figures after the repair rest on placement estimates for the touched
nets, which read the ``mean`` paths 0.11 ns better than the routed result.
The repair changed nothing, because every path through a touched net met
its margin.

3. Routing
==========

Detailed routing ran on the database with its wires, the 128 touched nets
unrouted. The router's first pass swept the whole die and the violations
went 6,103, 4,908, 4,880, 15 and 0, then one antenna round (three nets,
three diodes) took 155, 19, 7 and 0. Of the 6,103, 4,247 were Metal1
spacing. The same first pass on release-12's untouched database with its
fill removed (trial drt2) read 4,690 violations (4,247 Metal1 and 439
Metal2 spacing), so they belong to the router's reading of release 1.2's
wires, which the sign-off deck passed (drc 3 of 3 in release-12). Their
cause was not looked into.

The finishing step then stopped on DPL-0033: ``filler_placement`` put new
fill cells on top of the fill cells that had been placed back, since it
does not see fill that is already placed. The fill step was rewritten to
place only the freed sites.

4. Result
=========

Against release-12's final database, 935 nets had other wires, besides the
72 new nets. The flow's timing of the final database:

.. code-block:: text

   final  setup_mean_slow_ns  0.627     hold_mean_fast_ns   0.213
   final  setup_reply_slow_ns 3.620     hold_reply_fast_ns  0.240
   final  setup_wns_slow_ns   -0.017    hold_wns_fast_ns    0.051

The worst path, ``u_peak_allocator.state[0]`` to the clock gate of tracker
1, is not touched by the ECO. It had +0.16 ns in release-12's final report
and lost 0.18 ns to the rerouting of its nets. The sign-off command
(``--only frozen,slack``) agreed: ``fail setup/func/slow_1p08V_125C:
-0.016473 ns``. Its frozen group and the netlist groups could not run:

.. code-block:: text

   ERROR: Cannot add cell `\eco1_band_term_0' because a signal with the same
   name was already created

The edit had given two new nets the names of their driving cells, which a
Verilog netlist cannot hold. The nets were renamed with the suffix ``_out``
and the edit now stops on such a name.

5. Fix
======

Both misses come from routing more than the ECO touched: the ``nets_rerouted``
goal (256) would fail on 935, and an untouched path lost its slack. The
routing step was changed to hold every wire that the edit left (record
eco1-02).
