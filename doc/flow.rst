===============================================================================
cotopaxi_unbd implementation flow
===============================================================================

1. Stages
=========

The block is synthesized by OpenROAD-flow-scripts and then carried by the
project's own OpenROAD stages, each of which reads the previous database and
writes its own under ``build/flow/``. A stage reruns when the content of its
inputs changes (``flow/flow.mk`` keeps a checksum stamp for each). The
stages are listed below.

.. table:: Stages

   ========== ========================== ============ ===================================================
   Target     Script                     Database     Work
   ========== ========================== ============ ===================================================
   synth      ``flow/synth.tcl``         synth.v      Yosys with read_slang, clock gates, LANES = 2
   floorplan  ``flow/floorplan.tcl``     floorplan    Die from the 52% rule, keep-out, macros, pins
   pdn        ``flow/pdn.tcl``           pdn          Metal1 rails, Metal5 mesh and SRAM straps, TopMetal1
   scan       ``flow/scan.tcl``          scan         Scan flop replacement
   place      ``flow/place.tcl``         place        Global placement, chains, scan port buffers, repair
   cts        ``flow/cts.tcl``           cts          Clock trees, delay buffer swap, splits, leaf sizes,
                                                      SRAM lead, port register advance
   grt        ``flow/global_route.tcl``  grt          Global route, repair, antenna diodes
   route      ``flow/route.tcl``         route        Detailed route, antenna rounds
   eco        ``flow/eco.tcl``           eco          Repair on corner SPEFs, reroute on kept guides
   post       ``flow/post.tcl``          post         Drive buffers for setup, delay cells for hold
   finish     ``flow/finish.tcl``        final        Fill, DEF, netlist, timing on an extracted SPEF
   gds        ``flow/flow.mk``           final.gds    DEF streamed with the cell and SRAM GDS
   views      ``flow/views.tcl``         build/views  Liberty, SPEF, netlist, LEF, SDC of each mode, GDS
   ========== ========================== ============ ===================================================

``make signoff`` builds every stage from a clean checkout, then runs the
whole sign-off (``signoff run signoff/cotopaxi_unbd.toml``), writes the
views and runs the own checks.

The floorplan stage sizes the die for 52% utilization at the end of the
flow. It raises the scan netlist's cell area by a repair allowance of
24.65%, the growth from the scan netlist to the final database measured in
run release-07 (cotopaxi_unbd floorplan, section 1).

The OpenROAD stages source ``flow/setup.tcl``, which holds the procs that
several stages share. ``buffer_pins`` inserts a buffer through odb and moves
the given pins behind it, for the scan port buffers at placement and the
drive buffers of the post stage. ``append_timing_report`` appends the named
timing sections to a stage report, in the global route, ECO, post and
finishing stages.

2. Clock tree
=============

Both trees are built in one call with sg13g2_buf_16 at the roots and
sg13g2_buf_2 to 8 below. Liberty's fanout limit of 8 binds clock nets too, so
sink clusters hold at most 8 sinks within 60 um, with 100 um between
buffers. A clock net that still has more than 8 loads is split by position,
each group behind a buffer of its own. A leaf net whose registers lie more
than 200 um from its buffer gets a sg13g2_buf_4 for each group of at most
8 such registers, placed at the group's centre: in run release-02 one
gated leaf net of the drift search spanned 830 um and gave 325.76 ps of
clock-pin slew at typical, against 150 ps.

A clock buffer that drives at least one register over a net of more than
150 um half-perimeter is then given the next size (sg13g2_buf_2 to
sg13g2_buf_4, sg13g2_buf_4 to sg13g2_buf_8, sg13g2_buf_8 to sg13g2_buf_16).
In run release-08 the leaf of the core reset synchronizer, an sg13g2_buf_8
with five sinks on a long net, gave 152.56 ps of clock-pin slew at typical,
against 150 ps (record release-08, section 3), and release-09 gave
152.72 ps on the same tree (record release-09, section 3). The SDC is read
again once the tree is built, so that the port budgets count from the
propagated clock arrival.

The tree builder also takes the root buffer for its latency-balancing delay
chains, so every ``delaybuf_*`` instance is swapped to sg13g2_buf_8 once the
trees are built (commit 3536e16). In run release-07, 125 such
sg13g2_buf_16 on the free-running clock drew 2.58 mW of the 3.69 mW idle
power (record cts-03). A chain of equal buffers has about the same delay at
any drive strength. At the tree stage the swap lowered the idle share from
11.0% to 7.7% of full load, with setup and hold within 45 ps of the tree
without it (record cts-03). On the final database of run release-08 the
delay buffers drew 0.992 mW above the clock gates and 0.391 mW elsewhere,
against 1.616 and 0.966 mW in release-07, and the idle share was 9.0% of
full load (record release-08, section 4). Release-09 measured 8.9% (record
release-09, section 4).

The SRAMs are clocked about 0.4 ns ahead of the registers within 300 um of
them. The read path from an SRAM output binds the cycle, and its inputs have
several nanoseconds of setup slack to pay for the hold buffers. The tree
builder gives each SRAM a chain of delay buffers, and the chain is shortened
from the SRAM end until the lead is reached. Placement estimates put the
register tree about 1 ns later than extraction does, so the ECO stage judges
the lead again on extracted parasitics and moves an SRAM that leads by less
than 0.25 ns further up its chain.

The ungated registers hang below a delay chain that balances them with the
latest gated branch. In run release-08 the input skid register
(``u_stream_parser.skid_valid``), below a 25-stage chain, the ungated
register tree and a reach buffer, was clocked 0.612 ns after the mean of the
core_clk port registers at the slow corner, against the sign-off limit of
0.5 ns (record release-08, section 3). Release-09 gave 0.618 ns (record
release-09, section 3). The port registers are those reached from
``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` and those that
launch the paths to ``s_axis_tready``, and the stage stops with an error
when it finds none. After the SRAM lead, the latest port register's clock
path is traced up to the first ``delaybuf_*`` buffer, and the branch below
it is moved one level up the chain with the step used for the SRAMs. This is
repeated on placement estimates until the latest port register lies within
0.20 ns of the mean, at most 12 times. When no chain is left to shorten, the
loop ends with a message and the tree is kept as it is.

The leaf sizing and the port register advance came with commit 5c1dc22.
Release-09 was built from the commit before it, so its clock misses are
those of release-08. Run exp10 built the new tree on the placed database of
release-08 and routed it, and the clocks group of the sign-off command
passed 16 of 16 items on the routed database, with a port skew of
0.26893 ns and a clock-pin slew of 91.672 ps at typical in the func mode
(record release-09, section 3). In the clean run release-10 the stage
shortened the chain by three levels and sized 273 leaf buffers up, and the
sign-off clocks group passed 16 of 16 items with a port skew of 0.270 ns
and a clock-pin slew of 92.73 ps (record release-10, section 3).

3. Routing
==========

Signals and clocks are routed on Metal2 to Metal5. Global routing keeps
65% of the Metal2 tracks, 50% of Metal3 and 15% of Metal4 and Metal5 in
reserve, since a crowded Metal2 slows the detailed router most. Slew and
capacitance are repaired at global route with a 20% margin, and antenna
diodes are inserted there and again after detailed routing, at most twice.

4. ECO
======

The ECO stage extracts the routed design (section 6) and judges the SRAM
leads on those parasitics. It repairs slew to 1.75 ns, 70% of the library's
limit, and capacitance with a 15% margin, and gives every net that still
misses a sg13g2_buf_4 at its driver, as well as every SRAM output whose
farthest load is more than 180 um away. Both kinds are inserted by
``drive_buffer`` of ``flow/eco.tcl``. Setup is then repaired with a 0.10 ns
margin and hold with 0.12 ns, without giving up setup. Cells that kept
their master and place are locked during legalization, so only new and
resized cells move.

The hold margin was 0.08 ns until commit aca080f. In run release-08 the ECO
repaired hold to +0.080 ns on its estimates, and the reroute left one input
ring ``A_DIN`` path at -0.003 ns (record release-08, section 2). With the
margin of 0.12 ns the ECO of release-09 added 1,320 hold buffers, against
280 in release-08, and one ``A_DIN`` pin still read -0.001 ns after the
reroute (record release-09, section 2). The post stage mends such pins
(section 5).

Global routing runs incrementally over the repair, so the nets that it did
not change keep the guides of the routing stage. Every signal wire is then
removed and detailed routing runs again on those guides, with at most two
antenna rounds. Runs release-03 to release-05 made a new global route
instead, and their worst setup path moved by up to 0.6 ns between repair
and sign-off. Run release-02 had rerouted only the touched nets, and its
detailed router began at 427,072 violations.

5. Last repair
==============

On the routed ECO database ``repair_timing`` stops on RSZ-0074, a net whose
global route reaches only one of its pins, so the post stage mends the last
setup misses and the last hold misses directly. On each failing setup path,
a logic gate whose stage takes more than 0.6 ns gets a sg13g2_buf_4 at its
output. An endpoint whose hold slack at the fast corner is under 0.02 ns
gets a sg13g2_dlygate4sd1_1 in front of its pin, placed at the pin, when
its setup slack is more than 1 ns or unconstrained. An endpoint without that
setup room is only reported, and port endpoints are skipped. The hold path
ends are read out before any other timing query, which would free them.

Both kinds of cell are inserted by ``buffer_pins``. The new cells are
legalized with every other cell locked, global routing renews the guides of
the changed nets incrementally, and the design is routed again on the kept
guides.

In run release-07 one sg13g2_nand3_1 (0.982 ns into a tracker clock gate's
enable) got a buffer, and setup went from -0.114 to +0.101 ns (record
release-07, section 1). In run release-09 one delay cell was placed in
front of the input ring ``A_DIN`` pin left at -0.001 ns, and the stage
ended at +0.032 ns setup and +0.019 ns hold (record release-09, section 2).

6. Extraction
=============

``flow/extract.tcl`` writes the stage's database to a temporary file and
extracts it in an OpenROAD session of its own (``flow/extract_spef.tcl``)
that reads only the database, sets the kit's cut resistances (Cont 22 ohms,
Via1 to Via4 20, TopVia1 4, TopVia2 2.2) and extracts with the platform's
rules, as sign-off's parasitics check does. The stage then reads the SPEF.
Until commit eb4fb89 the ECO and finishing stages called
``extract_parasitics`` in the stage session and read no SPEF, so their
timing ran on wire-load models (runs release-01 and release-02, and the
probe eco-01). The finishing stage writes ``final.spef`` the same way, and
each corner session of the views extracts ``final.odb`` again in the same
way (section 7).

7. Hand-off views
=================

``make views`` writes the hand-off views into ``build/views/`` from
``build/flow/final.odb``. It first removes the views of an earlier run, then
runs ``flow/views.tcl`` in the five OpenROAD sessions below, in this order,
and stops on an error or on a message that stops a flow stage. The GDS is
copied from ``build/flow/final.gds`` last.

.. table:: View sessions

   ============ ========================= =======================================================
   Session      Libraries loaded          Views written
   ============ ========================= =======================================================
   slow         Slow corner only          ``cotopaxi_unbd_slow.lib``, ``cotopaxi_unbd_slow.spef``,
                                          ``cotopaxi_unbd.v``, ``cotopaxi_unbd.lef``
   typ          Typical corner only       ``cotopaxi_unbd_typ.lib``, ``cotopaxi_unbd_typ.spef``
   fast         Fast corner only          ``cotopaxi_unbd_fast.lib``, ``cotopaxi_unbd_fast.spef``
   func         Slow and fast corners     ``cotopaxi_unbd_func.sdc``
   shift        Slow and fast corners     ``cotopaxi_unbd_shift.sdc``
   ============ ========================= =======================================================

Each corner is loaded alone in its session, because with more loaded the
fast model would take the slow corner's clock-to-output and hide hold misses
at the SoC. A corner session reads ``func.sdc`` without its driving cells,
extracts the database with the kit's nominal rules, scales the SPEF's
capacitance to the corner (1.12 slow, 1 typical, 0.88 fast) and writes the
timing model with zero source latency. The case analysis on ``scan_en``,
``test_mode`` and ``scan_in`` is removed before the model is written, so the
model holds the arcs of both modes and the SoC can time scan shift through
it. The raw resets then take their test-mode arcs, in which they reach every
flop past the reset synchronizers. On the database of release-09 (record
views-01) this raises the slow corner's
setup arc of ``core_rst_n`` from -3.141 ns to 2.043 ns, which is
pessimistic in the func mode, where the reset is asynchronous.

The session then edits the written model. Every input gets the lowest
``max_transition`` of the cell inputs on its net at that corner, every output
its driver's ``max_capacitance`` less the net's own extracted load, and VDD
and VSS become ``pg_pin`` groups with the corner's voltage. The session
stops if a scan or test port has no arc, or if an edit does not find its
text exactly once. The slow session also writes the netlist, without fill
cells, and the abstract. A mode session reads the slow and fast SPEFs,
fails when either is missing, reads that mode's constraints and writes them
with ``write_sdc``.

The abstract is written without the keep-out's obstruction, which is
removed in that session only, because left in it would obstruct TopMetal2
over the whole block. Each layer that the block occupies is then obstructed
outside the keep-out, with a gap of one spacing around each pin. The session
fails when the block draws on TopMetal2, when a pin or an obstruction lies
in the keep-out, or when a supply pin is not on TopMetal1. Each signal pin
carries ``ANTENNAGATEAREA`` (the gate area of the kit cell inputs on its net)
and ``ANTENNADIFFAREA`` (its drivers and diodes), from the kit's cell LEF,
so that the SoC's antenna check sees the block's inputs. The session stops
when an input reaches no gate or an output has no driver diffusion.

``make shell-check`` places the block from these views in a minimal top,
``cotopaxi_shell`` (``integration/``), and runs the sign-off command on it.
The top has a port buffer on every port, a TopMetal1 and TopMetal2 grid
that joins the block's TopMetal1 straps from TopMetal2, and routes every
signal from the abstract's pins. The sign-off command then judges the views
as those of a hardened block (macros, corners, levels) and the top's
layout (placement, grid, routing, antenna, parasitics, electrical,
structure, constrained). Slack is left out, because the top has no
registers: its port budgets count from its clock ports, while the block's
Liberty arcs hold the block's clock insertion delay, which a SoC's tree
must allow for. ``make signoff`` runs it after the views.
