===============================================================================
Run synth-area-01: adder map of the synthesis
===============================================================================

1. Cause
========

The die is held at its ceiling of 4,345,000 um2 by the floorplan rule, and
the RTL of afd25fc left about 4,970 um2 of scan-netlist area before the rule
takes a 439th row. A synthesis of each module alone, without flattening and
with the flow's Liberty, clock gates and ABC script, put about 102,000 um2 in
the six ``mult_iso`` instances, and most of their area is the final carry
adder. The flow mapped every carry chain with the platform's Kogge-Stone
tree (``lcu_kogge_stone.v`` as an extra map of ``synth``).

2. Change
=========

``flow/synth.tcl`` drops the extra map, so Yosys builds its own Brent-Kung
carry tree. Each figure below comes from ``make synth floorplan`` (cell
area, flops, rows), ``make place`` (``reports/place_summary.rpt`` and the
design area of ``reports/place.rpt``) and ``make grt``
(``reports/cts_summary.rpt`` and ``reports/grt.rpt``), with and without
the change. The Kogge-Stone stages are those of run release-17. The
Brent-Kung stages up to placement ran on a copy of afd25fc with the
change, and up to global route on a clean clone of 5dfedbf, whose flow
inputs and RTL are the same; both placed at +0.052 ns.

.. table:: Adder maps on the RTL of afd25fc

   ================================ ================ ================
   Figure                           Kogge-Stone      Brent-Kung
   ================================ ================ ================
   Synthesized cells (um2)          791,496          779,880
   Flops                            8,378            8,378
   Core rows                        438              438
   Setup WNS after placement (ns)   +0.095           +0.052
   Hold WNS after placement (ns)    -0.241           -0.244
   Design area after placement      1,964,503 um2    1,951,671 um2
   Setup WNS after the clock tree   -0.002 ns        -0.336 ns
   Setup WNS at global route,       -0.623 ns,       -1.199 ns,
   before and after repair          -0.194 ns        -0.712 ns
   Setup TNS at global route,       -0.458 ns        -7.170 ns
   after repair
   Global-route overflow            0                0
   ================================ ================ ================

The change saves 11,616 um2 of synthesized cells, so about 16,600 um2 of
scan-netlist area is left before row 439, and costs 0.043 ns of setup slack
at placement, but 0.518 ns at global route after repair. There the worst
paths are the quantizer's division steps (``u_quantizer.step[3]`` to
``sum_low[22]``, 65 levels, -0.712 ns) and the final adders of the
multipliers (``g_pair[1].u_mult.held_b[1]`` to ``product[29]``, 55 levels,
-0.458 ns), whose carry trees are deeper. Release-17 went from -0.194 ns at
global route to +0.143 ns after its ECO stage, so with this change the flow
is not expected to close without further work on those paths. The Sklansky and Han-Carlson maps were also synthesized and
placed on copies: Sklansky saved 15,700 um2 but placed at -0.121 ns (tracker
7's ``frequency[31]``), and Han-Carlson saved 12,255 um2 at +0.071 ns. Two
further passes (``opt_dff -sat``, ``opt -full -purge``) gave the same area
as Brent-Kung alone.

3. Not run
==========

No stage after global route ran with the change, so its slack after
routing and the ECO is not measured, nor the growth from the scan netlist
to the final database that the repair allowance stands for.
