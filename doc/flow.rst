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
   cts        ``flow/cts.tcl``           cts          Clock trees without balancing, splits, leaf sizes,
                                                      SRAM lead, port register alignment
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
flow. It raises the scan netlist's cell area by the repair allowance of
``flow/floorplan.plan``, 17.53% in release 1.2, the growth from the scan
netlist to the final database measured in run release-11 (cotopaxi_unbd
floorplan, section 1). Release 1.0 and 1.1 used 24.65%, measured in run
release-07 with release 1.0's trees.

After its repair the place stage removes every buffer whose output net has
no load, with that net. In release-14 one such buffer, left by that repair,
reached the final database, and its net, without a wire and so without
parasitics, stopped the flat timing check.

The OpenROAD stages source ``flow/setup.tcl``, which holds the procs that
several stages share. ``buffer_pins`` inserts a buffer through odb and moves
the given pins behind it, for the scan port buffers at placement and the
drive buffers of the post stage. ``append_timing_report`` appends the named
timing sections to a stage report, in the global route, ECO, post and
finishing stages.

2. Clock tree
=============

2.1 Structure
-------------

core_clk enters on the west edge and feeds a trunk to the module clock
gates, the SRAMs and the ungated registers. Most registers lie behind two
gates (a module gate and an inferred enable gate), and each tracker behind
its own gate and one of thirteen enable gates. Each gated net gets a tree
of its own, and the gates stay sinks of their parent net.

Release 1.0 balanced every branch against the deepest one, the tracker
branches at about 3.07 ns of their own depth, with 542 delay buffers. They
drew 3.47 mW of the 11.20 mW clock group and put 1.07 ns into the mean
register's 3.47 ns at the slow corner (record diag-01). Most paths stay
inside one gated branch, so that balance is not needed for timing. The tree
of release 1.1 is therefore built without latency balancing
(``-no_insertion_delay``), and each branch keeps the depth that its gates
and its own fanout give.

The trunk is the tree builder's own, from the west port: sg13g2_buf_8
buffers up to 300 um apart over the whole core, down to the gates, the
SRAMs and the ungated registers (section 2.2). The clock gates stay where
the global placer put them, beside their enable logic, and are not cloned.
Without balancing, a branch's depth matters only where a path crosses
between branches, and the paths that the skew then breaks are few and lie
in the quantizer (section 2.6), so neither a hand-built H-tree to the gates
nor gates moved to the centre of their registers was taken: both serve to
equalize branches, which the timing no longer asks for.

A clock gate (sg13g2_slgcp_1, the kit's only gate with scan enable, in one
size) drives only the root buffer of its own tree, placed beside it. In
release 1.1 the FFT engine's branch was the deepest (3.06 ns mean, record
release-11b) because the twiddle SRAM's clock walk (section 2.4) had moved
a reach buffer 630 um away onto the FFT gate's output, and the weak gate
drove that wire for all 595 registers behind it. From release 1.2 a clock
pin moves up only onto a net that a clock buffer drives. On the new die this
brought the FFT gates' clock pins 0.6 ns earlier at the tree stage, and
the FFT branch is no longer the deepest, so the gate was neither moved nor
cloned (record tree-02, section 3.4). The deepest branch is then the peak
allocator's inferred gate, whose 480 registers spread over 1,675 x 340 um;
cloning it by region was not tried.

2.2 Tree builder settings
-------------------------

The settings below come from the tree trials of record diag-01.

.. table:: Tree builder settings

   ================================ ================= ==============================================
   Setting                          Value             Reason
   ================================ ================= ==============================================
   Latency balancing                off               see 2.1
   Root buffer                      sg13g2_buf_8      the builder uses it for most levels of a net
   Buffers                          sg13g2_buf_2 to 8 -
   Sink cluster size                8                 Liberty's fanout limit binds clock nets
   Sink cluster diameter            200 um            fewer levels in wide gated nets
   Clustering levels                1                 -
   Distance between buffers         300 um            fewer repeaters on the trunk
   Tree buffer                      not set           see below
   Dummy loads                      used              see below
   ================================ ================= ==============================================

With sg13g2_buf_16 as the root buffer, 1,831 of the 2,891 buffers below the
gates of release 1.0 were sg13g2_buf_16, most driving two buffer inputs
(record diag-01). The builder's ``-tree_buf`` option does not give a strong
root with lighter levels: on the die of release 1.2, ``-tree_buf
sg13g2_buf_4`` took sg13g2_buf_4 for 277 of 2,320 tree buffers, the
branching buffers of the H-trees, and left the root buffer on 1,690
(1,917 with sg13g2_buf_16 as the root). The mean register came 0.27 to
0.33 ns later, the tree stage added 262 to 423 more hold buffers, and
global route ended with negative hold (record tree-02, section 3.3), so the
option is not set.

The builder adds dummy loads to even out the load of sibling branches, 411
cells and 2,743 um2 on the die of release 1.2. Without them the tree
stage's skew, mean and hold were the same, but in two pairs of trials
global route ended worse after repair in hold (-0.022 and -0.092 ns
against +0.015 and +0.022 ns) and in setup (record tree-02, section 3.2),
so they are kept. On release-10's placed database the settings above gave a
mean register arrival of 2.56 ns on placement estimates, against 3.71 ns
for the tree of release 1.0, and 2,295 clock buffers against 3,412.

2.3 Repairs of the tree
-----------------------

A clock net that still has more than 8 loads is split by position, each
group behind a buffer of its own. A leaf net whose registers lie more than
200 um from its buffer gets a sg13g2_buf_4 for each group of at most 8 such
registers, placed at the group's centre: in run release-02 one gated leaf
net of the drift search spanned 830 um and gave 325.76 ps of clock-pin slew
at typical, against 150 ps. A clock buffer that drives a register over a
net of more than 150 um half-perimeter is given the next size, because in
run release-08 such a leaf gave 152.56 ps of clock-pin slew at typical
(record release-08, section 3). The SDC is read again once the tree is
built, so that the port budgets count from the propagated clock arrival.

2.4 SRAMs
---------

The SRAMs should be clocked at least 0.4 ns ahead of the registers within
300 um of them, because the read path from an SRAM output binds the cycle
and the inputs have several nanoseconds of setup slack. Without balancing,
the SRAMs sit on the trunk and are mostly 0.5 to 0.9 ns ahead already. An
SRAM that leads by less is moved up its clock path one level at a time, and
the walk stops once a level up comes later, or when the level above is
driven by a clock gate or the port rather than a clock buffer (section
2.1). The ECO stage judges the lead again on extracted parasitics.

2.5 Port registers
------------------

The port budgets count from the mean register arrival of each clock, and
the sign-off command holds every register on a port path within 500 ps of
that mean at every corner. The registers reached from the ``s_axis``,
``m_axis`` and scan ports are collected, and the stage stops with an error
when it finds none. Each is aligned at the highest buffer of its branch that
drives registers only, so that the registers around it move with it and no
gate or SRAM does. A clock gate on a port path is aligned at its own clock
pin. A branch whose port registers lie more than 0.20 ns before the mean
(slow corner, placement estimates) gets a delay of sg13g2_dlygate4sd3_1 and
sg13g2_buf_4 cells in front of its top buffer, only as far as its latest
port register allows. A port register that lies early on a net shared with
clock gates or SRAMs has no such branch, and the delay goes in front of its
own clock pin (in run trial-15, ``u_stream_parser.head_valid``, 1.2 ns
before the mean). A branch that lies later moves one level up where the
fanout limit allows. The alignment is measured again after each round, at
most 8 rounds. Without it, the ungated port registers lay 1.1 ns before the
mean on placement estimates. In run release-11b the alignment inserted 8
delays of 25 cells and moved 4 branches one level up; the core_clk port
registers then lay from 0.384 ns before to 0.365 ns after their mean, and
those of fabric_clk up to 0.378 ns after theirs (tree stage log, placement
estimates). The sign-off command measures the result at every corner
(section 2.7).

2.6 Setup skew
--------------

Without balancing, some paths run from a late branch into an early one. The
tree stage lists the setup misses at the slow corner (placement estimates)
whose launch clock arrives at least 0.1 ns after the capture clock, and
delays the register branch that captures them. The delay is the least of
the worst miss plus 0.05 ns, the least skew of those paths, and the worst
slack of the paths that leave the branch less 0.15 ns; a delay under
0.1 ns is not inserted, and a branch that holds port registers is left as
the alignment of 2.5 put it. In run release-11b the step delayed six
branches of the quantizer by 0.164 to 0.430 ns with 12 cells, and left two
branches with port registers (tree stage log, ``cts: setup skew``).

2.7 The trees of release 1.1
----------------------------

The table below compares the trees of release 1.0, release 1.1 and
release 1.2 at sign-off (runs release-10, release-11 and release-12;
sign-off figures unless named). Release 1.2's tree is release 1.1's with
the guard of section 2.1, on the smaller die.

.. table:: Clock trees at sign-off

   ============================================ ============ ============ ============
   Figure                                       release-10   release-11   release-12
   ============================================ ============ ============ ============
   Clock power of the power group (mW)          11.20        5.70         5.81
   core_clk mean arrival, slow (ns)             3.305        2.198        2.251
   core_clk mean arrival, typical (ns)          2.081        1.376        1.421
   core_clk mean arrival, fast (ns)             1.395        0.910        0.947
   fabric_clk mean arrival, slow (ns)           1.367        0.972        0.946
   Port skew, func slow, core_clk (ns)          0.270        0.283        0.275
   Clock-pin slew at typical (ps)               92.73        61.90        115.19
   clock_skew_ns                                1.411        2.194        2.019
   ECO hold buffers                             865          608          315
   ============================================ ============ ============ ============

``make clock-diagnosis`` on the final database of run release-11b (the same
sign-off figures as release-11) sorts the 5.70 mW of the clock group as
follows: 4.54 mW in 2,400 buffers below the gates (1,921 of them
sg13g2_buf_8 and 395 sg13g2_buf_16), 0.57 mW in the trunk and the ungated
tree (27 buffers), 0.33 mW in 293 clock gates, 0.12 mW in the 37 alignment
and setup-skew delay cells, 0.09 mW in 407 dummy loads of the tree builder
and 0.06 mW in the port buffer and the roots. No balancing chain is left.
The FFT engine's branch is now the deepest (3.06 ns mean, 3.31 ns latest at
the slow corner), and the other gated branches lie between 1.9 and 2.4 ns.
On release-12's final database the same diagnosis puts 5.81 mW in the clock
group, 4.68 mW of it in 2,432 buffers below the gates; the FFT engine's
branch reads 2.545 ns mean and 2.701 ns latest, and the deepest is the peak
allocator's (976 registers, 2.659 ns mean, 3.218 ns latest; record
release-12, section 4.1).

3. Routing
==========

Signals and clocks are routed on Metal2 to Metal5. Global routing keeps
65% of the Metal2 tracks, 50% of Metal3 and 15% of Metal4 and Metal5 in
reserve, since a crowded Metal2 slows the detailed router most. Slew and
capacitance are repaired at global route with a 20% margin, and antenna
diodes are inserted there and again after detailed routing, at most twice.

``check_antennas`` reads each SRAM as its LEF abstract, without the metal and
the gates inside the macro, and the kit's antenna deck counts a driver as
protecting a gate even where only a higher metal joins it. After the repair at global route,
``flow/diodes.tcl`` therefore puts a ``sg13g2_antennanp`` beside each SRAM
input, just outside the macro halo on the edge nearest the pin (within 45 um
of the pin, unless the tie cell that drives the pin is that near), and one
beside each gate input on a net that an SRAM output drives (within 20 um).
The cells are legalized and routed inside an incremental global route. The
ECO and post stages call the same procedure before they legalize, so that
buffers that they add on those nets get their diodes; it adds only what is
missing. The own check check-antenna measures the GDS with a diode or driver
counted only from the metal that joins it (cotopaxi_unbd own checks, section
13).

4. ECO
======

The ECO stage extracts the routed design (section 6) and judges the SRAM
leads on those parasitics. It repairs slew to 1.75 ns, 70% of the library's
limit, and capacitance with a 15% margin, and gives every net that still
misses a sg13g2_buf_4 at its driver, as well as every SRAM output whose
farthest load is more than 180 um away. Both kinds are inserted by
``drive_buffer`` of ``flow/eco.tcl``. Setup is then repaired with a 0.20 ns
margin and hold with 0.12 ns, without giving up setup. The setup margin was
0.10 ns until run bandpower-01, whose routed design stood at +0.118 ns, so
nothing was repaired, and whose reroute ended at +0.096 ns, under the
sign-off goal of +0.10 ns (record bandpower-01). Cells that kept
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
setup misses and the last hold misses directly. Its setup paths are found
with ``scan_en`` and ``test_mode`` held low, as in the func mode of
sign-off, since the flow's own SDC leaves them free and in run release-14
hundreds of scan-enable paths, which no sign-off mode times, came ahead of
the functional ones. On each setup path under +0.15 ns, a logic gate whose
stage takes more than 0.6 ns gets a sg13g2_buf_4 at its output, and every
run of four or more ``rebuffer`` cells in series is taken out, its loads
moved to its input net. The global-route repair of release-14 had left 32
sg13g2_buf_1 in series (3.4 ns) on an FFT product bit, which stood at
+0.00 ns after the ECO. ``remove_buffers`` stops on GRT-0703 inside the
incremental global route of a routed design, so the cells are taken out
with odb calls. Every net whose slew exceeds 80% of the library's limit of
2.507 ns gets a sg13g2_buf_4 at its driver: in release-14 a drift-search
net at 2.49 ns on the ECO database, driven by a sg13g2_o21ai_1 round the
middle SRAM row, read 2.735 ns at sign-off after the reroute and its
antenna rounds. The bound of +0.15 ns leaves 0.05 ns above the
sign-off goal for the reroute that follows. An SRAM input whose slew at the
slow corner exceeds 0.50 ns, against the 0.5952 ns limit of the SRAM views,
gets a sg13g2_buf_4 at the pin (run bandpower-01 ended with one input ring
``A_DIN`` pin at 0.5986 ns). An endpoint whose hold slack at the fast corner is under 0.02 ns
gets a sg13g2_dlygate4sd1_1 in front of its pin, placed at the pin, when
its setup slack is more than 1 ns or unconstrained. An endpoint without that
setup room is only reported, and port endpoints are skipped. The hold path
ends are read out before any other timing query, which would free them.

Every such cell is inserted by ``buffer_pins``. The new cells are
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

8. ECO 1, band power registers
==============================

ECO 1 was set aside before its routing closed, and the band power registers
are now in the RTL for a run from it. The stage below is outside the build
and CI (``eco/eco1/eco.mk`` is not included by the Makefile) and runs as
described at commit d337519.

Release 1.3 was to be release 1.2's final database with ECO 1, which adds the
read-only registers ``BAND_POWER_LOW`` and ``BAND_POWER_HIGH`` (interface
specification, section 3). The RTL and the scripts of release 1.2 stay as
they are, so that make rebuilds release 1.2's database, which is the ECO's
start (``build/flow/final.odb``). The RTL, model and testbench changes are
patches in ``eco/eco1/``. ``make eco1-sources`` applies them to a copy of
the sources in ``build/eco1/src``, generates the copy's test cases again and
writes ``build/eco1/design.json``, and ``make eco1-synth`` synthesizes the
copy with the frozen synthesis script. That netlist is the reference of the
ECO's equivalence check. The ECO's own steps are listed below.

.. table:: Steps of ECO 1

   =========== ======================== =========== ==================================================
   Target      Script                   Database    Work
   =========== ======================== =========== ==================================================
   eco1-edit   ``eco/eco1/edit.tcl``    edit        Netlist edit, placement into freed fill sites,
                                                    repair of the touched nets, incremental global
                                                    route
   eco1-route  ``eco/eco1/route.tcl``   routed      Detailed route of the touched nets with every
                                                    other wire held, antenna rounds
   eco1-finish ``eco/eco1/finish.tcl``  final       Fill back, DEF, netlist, timing on an extracted
                                                    SPEF
   eco1-gds    ``eco/eco1/eco.mk``      final.gds   DEF streamed with the cell and SRAM GDS
   =========== ======================== =========== ==================================================

8.1 Netlist change
------------------

In release 1.2 each ``reply_value`` flop of the parser is clocked through the
parser's clock gate and takes the register read data on its D pin, and the
read logic gives 0 at 0x14 and 0x15. The edit step finds by name the 16
``reply_value`` flops and their D nets, the 32 ``mean`` flops of the
quantizer and the low eight bits of the parser's address register (named
``coef_address`` in the netlist, after the output that synthesis kept), and
stops unless each bus is complete and made of flops. It then adds the cells
below, 72 in all.

.. table:: Cells of the edit

   ============================== ===== ===============================================================
   Cell                           Count Function
   ============================== ===== ===============================================================
   sg13g2_buf_4                   32    Tap beside each ``mean`` flop, which drives the long wire
   sg13g2_nor4_1, sg13g2_nor2b_1, 3     Address bits 7 to 1 equal to 0001010
   sg13g2_and3_1
   sg13g2_buf_1                   1     Copy of address bit 0, so that bit 0 gets one load
   sg13g2_nor2b_1, sg13g2_and2_1  4     Two copies of each select (0x14, 0x15), eight terms each
   sg13g2_a22oi_1                 16    Inverted term, select 0x14 with ``mean[n]`` or select 0x15
                                        with ``mean[n + 16]``
   sg13g2_nand2b_1                16    New D of ``reply_value[n]``: the old D or the term
   ============================== ===== ===============================================================

The only new load on a ``mean`` net is its tap, because those nets also
drive the quantizer's trial subtractors (design review, case E-1). A
``mean`` net that already drives eight inputs would pass the fanout limit
of 8 with the tap, so it hands its scan-chain load (the next flop's SCD) to
the tap. The edit step counts its plan before it edits: 72 cells and 128
touched nets (32 ``mean`` bits, eight address bits, 16 old D nets and 72 new
nets). The goals of the ECO's sign-off configuration are set from that plan.

8.2 Placement and repair
------------------------

The fill cells are taken out and their names and places kept. Each new cell
starts at the flop it serves (the decode at the address register) and is
legalized by ``detailed_placement`` with every start cell locked, so no
cell of release 1.2 moves. The touched nets lose their wires and the design
is extracted again, so that the touched nets are timed on placement
estimates and every other net on extracted parasitics. Every start cell and
every untouched net is then marked dont-touch, and ``repair_design`` and
``repair_timing`` (setup margin 0.10 ns, hold margin 0.12 ns at the fast
corner) can change only the touched nets. The marks are taken off again.
Global routing runs incrementally over the edit. The report
``eco1_edit.rpt`` gives the slack of the ``mean`` paths and of the reply
paths before the edit, after it and after the repair.

8.3 Routing and fill
--------------------

Detailed routing of the database as it stands reads 4,690 violations on
release 1.2's own wires (4,247 of them Metal1 spacing, which the sign-off
deck does not find) and reroutes about 880 nets that the ECO does not touch
(record eco1-01). The routing step therefore holds every wire that has no
shape within 10 um of a cell on a touched net: the wire is detached from its
net and its shapes stand as fixed special wiring, so that the router routes
only the touched nets and the wires near the edit. The pin access that the
earlier routing stored is cleared first, because the router stopped on a
stored point that it had not made. At the end every held wire goes back to
its net. This step has not yet reached a routed database: its passes came
down to 39 violations and stayed there (record eco1-02).

Fill goes back after routing, as in the flow's finishing stage, so that
antenna repair still finds free sites. Each fill cell of release 1.2 that
no new cell or diode covers is placed again under its own name, and the
freed sites that are left get new fill cells, widest first.
``filler_placement`` cannot be used for that, since it does not see fill
cells that are already placed.
