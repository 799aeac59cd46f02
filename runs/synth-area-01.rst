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
area, flops, rows) and ``make place`` (``reports/place_summary.rpt`` and
the design area of ``reports/place.rpt``) on a copy of afd25fc, with and
without the change. The Kogge-Stone placement is that of run release-17.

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
   ================================ ================ ================

The change saves 11,616 um2 of synthesized cells, so about 16,600 um2 of
scan-netlist area is left before row 439, and costs 0.043 ns of setup slack
at placement. The Sklansky and Han-Carlson maps were also synthesized and
placed on copies: Sklansky saved 15,700 um2 but placed at -0.121 ns (tracker
7's ``frequency[31]``), and Han-Carlson saved 12,255 um2 at +0.071 ns. Two
further passes (``opt_dff -sat``, ``opt -full -purge``) gave the same area
as Brent-Kung alone.

3. Not run
==========

No stage after placement ran with the change, so its slack after the clock
tree, routing and the ECO is not measured, nor the growth from the scan
netlist to the final database that the repair allowance stands for.
