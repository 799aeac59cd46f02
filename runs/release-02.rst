===============================================================================
release-02: make signoff from a clean clone of the frozen RTL
===============================================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit 2014e86 (frozen
RTL, LANES = 2), with ``build/`` linked to an empty folder. The clone was
brought to 707d994 before the ECO stage, to 177c3d6 after the ECO stopped
on DRT-1010, and to ce6eea4 to finish from the routed database. None of
these commits touched an input of synthesis, floorplan, grid, scan,
placement, tree, global route or detailed route, whose databases were
kept. The last part ran as ``make signoff THREADS=8 FLOW_FINISH_FROM=route
SIGNOFF_ARGS=--record``.

.. table:: Size at synthesis (floorplan report)

   ============================== ==================
   Figure                         Value
   ============================== ==================
   Cells without buffers          47,300
   Standard-cell area             750,476 um2
   Flops                          7,887
   Die from the 52% rule          2,517.60 x 1,678.32 um
   Planned final utilization      51.8%
   ============================== ==================

.. table:: Results by stage

   ========= ==================== ============ ============ =========== ===========
   Stage     Parasitics           Setup WNS    Setup TNS    Hold, fast  Hold, slow
   ========= ==================== ============ ============ =========== ===========
   place     placement            +0.170       0.000        -0.253      -
   cts       placement            -0.084       -0.096       +0.022      +0.020
   grt       global route, before -0.797       -70.970      -0.192      -
   grt       global route, after  -0.529       -3.397       -0.031      +0.041
   route     none (section 4)     +1.437       0.000        -0.478      -1.096
   ========= ==================== ============ ============ =========== ===========

Setup and hold are in ns, from the flow's own constraints (both modes' paths
together). Synthesis took 2 minutes, synthesis through placement 9, the tree
10, global routing 19 and detailed routing 43 with two antenna rounds, while
a CI run shared the machine for part of it. Global routing left no
overflow (21.70% of the tracks used, 4,444,696 um of wire), and detailed
routing ended with no violation.

The parser's clock-gate path of release-01 is gone: at global route the
worst path ends in the quantizer (``u_quantizer.sum_low[31]``, -0.53 ns),
and the ECO stage's figure of +1.437 ns is on wire-load models (section 4).

2. ECO
======

The ECO stage measured the SRAM leads on wire-load models (section 4) and moved
u_history2, which led by 0.162 ns, two levels up its chain::

    eco: u_history_store.u_history2.u_macro   registers  368 at 2.592  pin 2.430  ahead 0.162  levels 2

Repair found no setup violation, inserted 2 fanout buffers and 714 hold
buffers for 955 hold endpoints, and rerouted 1,429 nets. The detailed
router then stopped on wires of nets on SRAM pins and ports that it read
back as non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1006.435, 213.89) end=(1006.08, 215.88), layer Metal2 on net net359

Commit 177c3d6 reroutes those nets too (3,607 nets). The router then began
at 427,072 violations and was still at 422,238 after its second pass, so
the stage was stopped. The cause is not known yet. The design was finished
from the routed database instead, without the hold repair on extracted
parasitics, so the hold misses of the last row above remain.

3. Sign-off
===========

``signoff run signoff/cotopaxi_unbd.toml --record --out build/signoff/full``
started at 19:07 on final.gds. When this record was committed, 23 checks
had passed (design, size, bench, placement, structure, antenna, grid,
parasitics, corners, crossings, macros, equiv, coverage, exceptions,
constrained, sdc, routing, power, gatesim, mutants, ir, rtl, lvs), lock,
frozen and rebuilt were N/A (the clone has no copy of the locked limits),
and drc, goals and record had not ended. Three checks failed::

    fail setup/func/slow_1p08V_125C: -0.29675 ns (at least 0), u_peak_allocator.list[465]$_DFFE_PN0P_/Q to u_peak_allocator.list[26]$_DFFE_PN0P_/D; 4 of 16625 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.10502 ns (at least 0), u_quantizer.hist_data[25]$_DFFE_PN0P_/Q to u_history_store.u_history3.u_macro/A_DIN[25]; 50 of 16609 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_history_store.u_history1.u_macro/A_DOUT[44] 79.44 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_drift_search.window[6]$_DFFE_PN0P_/D 2.863 ns (at most 2.507)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[5], scan_in[7], scan_out[0], scan_out[1], scan_out[2] and 3 more
    fail slew/func/typ_1p20V_25C: 325.76 ps (at most 150), u_drift_search.window_read$_DFF_PN0_/CLK; 8 of 7889 pins over

Every failing item is listed in ``signoff/pending``. Against route-01 the
TV1.a markers, the clock fanout of 16, the gatesim and rtl failures and the
unmeasured power and IR drop are gone: gatesim passed 24 of 24 items from
random starts, and power and ir passed. The views and the own checks,
which ``make signoff`` runs after the sign-off run, had not run yet. An own
check run started by hand beside it was stopped, because without
``FLOW_FINISH_FROM=route`` it began to rebuild the ECO stage.

.. figure:: img/release-02.png

   Final database of release-02 with fill: SRAMs in yellow.

4. Correction: the ECO figures carry no wire parasitics
=======================================================

The ECO row above is not on extracted parasitics. The ECO
stage of this run called ``extract_parasitics``, which fills the database's
RC network, but timing reads parasitics only from a SPEF or from
estimates: after ``extract_parasitics`` alone every net has zero wire
capacitance (probe eco-01 in this folder), so setup, hold and the SRAM
leads of that row were computed with pin loads only. With sign-off's slow-corner SPEF of this run
read into OpenROAD with the flow's constraints, the final database gave
setup -0.297 ns (as sign-off), hold -0.048 ns fast and -0.096 ns slow, and
the slew and capacitance misses that sign-off lists. Repair on that SPEF
(``repair_design``, then ``repair_timing -setup``, two probes on this run's
final database) found 13 slew, 17 capacitance and 2 fanout misses and
brought setup from -0.297 ns to +0.069 ns, and to +0.101 ns when placement
estimates were made before the SPEF was read. The logs of these probes were
on a build folder that did not survive a restart of the machine; the
figures were noted when they ran.

The incremental reroute was also examined: the run's route.odb, read afresh
and routed again with no change, began detailed routing at 2,566 violations
(2,250 Metal1 and 315 Metal2 spacing) against 427,072 after the ECO's
incremental global route. Commit 241826d therefore removes every signal
wire in the ECO and routes the design again; a trial of that on this run's
routed database was at 3,657 violations after the first iteration (the
routing stage had 13,000) when it was stopped to free the machine.
Commit eb4fb89 writes the extraction to a SPEF and
reads it back (section ECO of the flow description).
