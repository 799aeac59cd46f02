===============================================================================
Run antenna-01: antenna ratios of the layout of bcf881c, before the SRAM diodes
===============================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit bcf881c with an empty ``build/`` from 08:49 UTC. The flow stages
wrote ``final.gds`` at 10:09 UTC. The run was then stopped in the sign-off
run, since this layout was wanted only as an input of the new own check: no
sign-off, views, shell, flat or own-check figure of this run exists.

``scripts/check_antenna.py`` of commit ecec71c then ran on this run's
``final.gds`` with 6 threads, from 10:11 to 10:28 UTC (own checks, section
13), while run release-16 used 8 threads beside it.

.. figure:: img/antenna-01.png

   Final layout of the flow stages of bcf881c (``make final-image``).

2. Results
==========

The flow's ``check_antennas`` found no net in each report, after one antenna
round each in routing and the ECO (``route.rpt``, ``eco.rpt``,
``post.rpt``)::

   antenna_nets        0

The stricter deck failed the GDS::

   gate in cotopaxi_unbd at (394.55, 173.04): 236.1 on Metal4, over 220
   gate in cotopaxi_unbd at (394.55, 174.85): 236.1 on Metal4, over 220
   gate in cotopaxi_unbd at (394.55, 168.59): 220.9 on Metal4, over 220
   gate in cotopaxi_unbd at (394.55, 170.40): 220.9 on Metal4, over 220
   gate in cotopaxi_unbd at (1242.14, 1526.52): 217.0 on Metal3, stands
   gate in cotopaxi_unbd at (1242.14, 1524.71): 217.0 on Metal3, stands
   gate in cotopaxi_unbd at (284.85, 925.09): 201.5 on Metal2, stands
   gate in cotopaxi_unbd at (284.85, 923.12): 201.5 on Metal2, stands
   FAIL antenna 4 gates over 220, 4 from 200 to 220 standing, 0 items of other rules; worst 236.1 [build/flow/final.gds]

The four gates over 220 lie in pairs inside the input ring's SRAM
(``u_input_ring.u_ring.u_macro``, at the core's south-west corner, turned MX
so that its pins face up), at x = 394.55 um, 40 um below its address pins
``A_ADDR[6]`` and ``A_ADDR[7]`` at (396.49, 213.89) and (397.51, 213.89) on
nets ``net22058`` and ``net22059`` of this database. These are the two nets
that the SoC found with the same deck at 237 and 222 on this commit; this run
measured 236.1 and 220.9 on Metal4. The check lists gates, not nets, and each
of these inputs reaches two gates.

The flow's timing figures of this run (``final.rpt``): setup +0.222 ns at
the slow corner and hold +0.069 ns at the fast corner, on the flow's own
extraction; the ECO changed 1,204 cells. These are not sign-off figures.

3. Not run
==========

The sign-off run, the views, the integration shell, the flat timing check
and the own checks of ``make signoff`` were not run to their end on this
build, and the release bars were not run.
