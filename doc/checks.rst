===============================================================================
cotopaxi_unbd own checks
===============================================================================

1. Checks
=========

Eight targets of the project are not measured by ``signoff``: scan shift
through the chains, unknown outputs after reset, the share of gated flops, the
power of the idle and partial-load workloads against full load, multiplier
isolation, electromigration of the supply grid, the utilization of the final
database and the antenna ratios of the GDS with a diode or driver counted only
from the metal that joins it. The project checks them with its own short scripts in
``scripts/``. Each check prints one verdict line, ``PASS`` or ``FAIL``
followed by its name, its figure and its limit, and exits non-zero on a miss.
A check that cannot run (a missing tool, file or report section, a line it
cannot read, a crash or a time-out) fails too, with the verdict ``FAIL NAME
cannot run`` and the reason.

A further check, flat-check, compares the block's timing models with its
netlist in the integration shell (section 10). It reads the hand-off views
and the shell's build rather than a stage of the flow, so it is run from
``integration/shell.mk`` and not by ``make own-checks``.

The checks and their limits are listed below.

.. table:: Checks

   ================= ================================================ ============================ ==========================
   Target            Measures                                         Limit                        Reads
   ================= ================================================ ============================ ==========================
   check-scan        Chains that shift a pattern in exactly their     8 of 8                       Stage netlist
                     traced length
   check-xprop       Unknown samples of the control outputs after     0                            RTL
                     reset, inputs idle
   check-gating      Flip-flops whose clock comes from a clock gate   at least 90%                 Stage netlist
   check-power       Idle and partial-load standard-cell power as a   12% idle, 25% partial        Stage netlist, database,
                     share of full load                                                            parasitics
   check-isolation   Multiplier operand changes without valid data    0                            RTL
   check-em          Worst DC current density of the supply grid,     100%                         Stage database, full-load
                     as a share of the technology LEF's limit                                      activity
   check-utilization Standard-cell and SRAM area over the core less   52% within 1 point           Final database
                     the keep-out
   check-antenna     Cumulative metal antenna ratio of each gate, a   200, up to 220 standing;     Final GDS
                     diode or driver counted from the metal that      no item of another rule
                     joins it, SRAM contents included
   flat-check        Setup, hold and clock-to-output at each shell    Allowance of section 10      Views, shell build
                     port, timing model less flat netlist
   ================= ================================================ ============================ ==========================

2. Running
==========

The targets are in ``scripts/checks.mk``. ``make own-checks`` runs all eight
and counts the passes and failures, and ``make own-checks-test`` plants one
fault for each check and requires that check to fail on it (section 11). Files
are written under ``build/checks/``. ``make flat-check`` and ``make
flat-check-test`` are run on their own and write under ``build/flat/``.

The stage is ``final`` once ``build/flow/final.odb`` exists, else ``place``
(``CHECKS_STAGE`` overrides it). The database is written out as Verilog to
``build/checks/netlist/STAGE.v`` for the netlist checks. The final stage needs
the typical-corner SPEF of the sign-off run
(``build/signoff/*/parasitics/*typ*.spef``, or ``CHECKS_SPEF``), and
check-power fails without it. The placed stage has no routing, so power and
grid currents are computed with placement-estimated parasitics, and every
verdict line names the database and the parasitics it used. check-utilization
reads ``build/flow/final.odb`` at every stage and fails while that database is
missing, and check-antenna reads ``build/flow/final.gds`` (``CHECKS_GDS``) in
the same way.

Another build of the block is checked by pointing the variables at its own
files. ``CHECKS_DESIGN`` names the design file that gives the RTL, the bench
and the clock period of the simulations (``design.json`` by default),
``CHECKS_SIGNOFF`` the sign-off run whose typical-corner SPEF is read
(``build/signoff/*`` by default), ``CHECKS_FLOW`` the folder of the databases
and ``CHECKS_BUILD`` the output folder. check-xprop takes only the RTL from the
design file, since it has its own bench. Every check that simulates prints the
folders of the design file's sources that it read, for example
``build/eco1/design.json: sources in build/eco1/src/rtl, build/eco1/src/tb``.

``make eco1-own-checks`` (``eco/eco1/eco.mk``, which runs at commit d337519)
runs the own checks on ECO 1 with the settings below (check-antenna reads
``build/eco1/flow/final.gds``). The patched sources and their design file are written by ``make
eco1-sources``, and the bench of the copy reads its cases from the copy.

.. table:: Settings of ECO 1

   ================ ==========================
   Variable         Value
   ================ ==========================
   CHECKS_DESIGN    build/eco1/design.json
   CHECKS_FLOW      build/eco1/flow
   CHECKS_SIGNOFF   build/eco1/signoff/full
   CHECKS_BUILD     build/eco1/checks
   CHECKS_STAGE     final
   ================ ==========================

The stage is fixed because the ECO has no placed database. The planted faults
of check-xprop, check-isolation and check-power (section 11) always use the
sources of ``design.json``.

3. Scan shift
=============

The chains are traced in the netlist from ``scan_in[i]`` through the ``SCD``
pins of the scan flops, the ``D`` pins of the lockup latches, and any buffer or
inverter between them, to ``scan_out[i]`` through the output gate. A chain that
forks, meets a flop twice or does not reach its own ``scan_out`` fails the
check, and so does a scan flop that is on no chain.

Verilator then simulates the netlist in shift mode. ``scan_en`` and
``test_mode`` are 1, both resets are held inactive, and ``core_clk`` and
``fabric_clk`` are driven from one 40 ns source. Each chain is given a
pseudo-random pattern for its length plus 256 cycles, and its output must
equal its input delayed by exactly the traced flop count, with no wrong bit.
Cells are simulated from their Liberty functions (Yosys ``read_liberty``),
except ``sg13g2_slgcp_1`` and ``sg13g2_dllrq_1``, whose models are in
``scripts/cell_models.v``. The SRAMs use the kit's behavioural models.

The check does not cover capture, fault coverage, or shift timing, since the
simulation has no delays.

4. Unknown outputs after reset
==============================

Icarus Verilog simulates the RTL in four states. Icarus reads neither the
concurrent assertions nor the arrays of packed structures in the RTL, so Yosys
first elaborates it (``read_slang`` with assertions ignored, ``proc``) into
flops and multiplexers without mapping or optimisation. The kit's Verilog
models are used for the clock gate and the SRAMs.

Both resets are asserted at 0.5 ns and held for 16 fabric clock cycles, then
released, and the block runs 2,000 core clock cycles with every input idle
(``s_axis_tvalid`` low, ``m_axis_tready`` high, ``scan_en`` and ``test_mode``
low). From the assertion on, ``s_axis_tready`` and ``scan_out`` are sampled at
each falling edge of ``core_clk``, and ``m_axis_tvalid`` and ``m_axis_tlast``
at each falling edge of ``fabric_clk``. Any X or Z fails the check.

Note that a multiplexer with an unknown select gives an unknown output in the
elaborated form, where an ``if`` in the RTL takes its else branch, so the
check is more pessimistic than RTL simulation. Other outputs, unknown inputs
and states reached only through traffic are not covered.

5. Clock gating
===============

Every flip-flop of the netlist (a Liberty cell with an ``ff`` group) is traced
from its clock pin back through buffers and inverters. It is gated when the
trace ends at an integrated clock gate (``clock_gating_integrated_cell``), and
ungated when it ends at a clock port or any other cell. The figure is the
gated share of all flip-flops, and the ungated ones are listed in
``build/checks/gating/STAGE_ungated.txt``. Lockup latches, clock gates and
SRAMs are not counted. Whether the gates close is judged by check-power.

6. Power
========

Power is computed by OpenROAD's ``report_power`` at the typical corner (1.20 V,
25 C) with the kit's typical Liberty files. check-power, check-em and
``make power-classes`` read the design through one script,
``scripts/read_typical.tcl``. The standard-cell power is the
total less the ``Macro`` and ``Pad`` groups, so the SRAMs are left out. The
workloads are the bench runs below.

.. table:: Workloads

   ==================== ======== ==========================================================
   Run                  Load     Window
   ==================== ======== ==========================================================
   +test=sustained      Full     Four hop intervals, between the hop status records six and
                                 two before the run's last
   +test=idle           Idle     The bench's power window (FIGURE window_start_ns and
                                 window_end_ns), 40,000 core clock cycles
   +test=partial_load   Partial  The bench's power window, 40,000 core clock cycles
   ==================== ======== ==========================================================

The last hop of the full-load run has no frame side after it, so its interval
is left out of the window.

The bench is built with Verilator on the stage netlist, together with
``scripts/activity_probe.sv``, a wrapper that instantiates the bench and writes
a SAIF file of the design from the window's start to its end. The bench itself
writes no file. Each workload is run twice from the same seed: the first run
gives the window, the second traces it. Verilator's SAIF writer counts time
from 0, so ``DURATION`` and ``T0`` are taken back to the window before
OpenROAD reads the file. It also counts one rise for every bit that is high
when the trace opens, at most one toggle a pin in 40,000 cycles, which makes
each window's power a slight overestimate. At least 95% of the pins must be
annotated from the SAIF file.

The figures are the idle and partial-load standard-cell power, each over the
full-load figure. Glitches are not counted, since the simulation has no
delays. The placed stage has no clock tree, so its clock power is that of the
ideal clock nets alone.

7. Multiplier isolation
=======================

The bench runs on the RTL with the same wrapper, in ``+test=idle`` and
``+test=partial_load``. ``scripts/isolation_tap.sv`` is bound into every
``mult_iso`` instance and names it in the run's output, and a VCD of the
wrappers' signals (``valid``, ``held_a``, ``held_b``) is written. Within each
40,000-cycle window, a change of ``held_a`` or ``held_b`` counts as a miss
when ``valid`` was not 1 before the clock edge that made it. The check fails on
any miss, and on any named instance whose signals are missing from the VCD.

The counts are given for each of the six instances (``u_fft_engine.u_mult0``,
``u_mult1``, and ``u_tracker_bank.g_pair[0..3].u_mult``). The netlist is not
checked, and neither are the multipliers' internal nodes, which synthesis may
share with other logic.

8. Electromigration
===================

OpenROAD's ``analyze_power_grid -enable_em`` gives the current of every
resistor of the VDD and VSS grids, at the typical corner, with the instance
power of the full-load window of check-power. Each resistor is matched to the
database shape it lies in (``scripts/grid_shapes.py``): a wire, a supply pin of
a cell or SRAM, or a via. A wire's density is its current over the width of
the widest shape under its midpoint, across the direction of the current. A
via's density is its current over its number of cuts, and the analysis places
via nodes up to a few microns off the via, so the nearest via of the cut layer
within 3 um is taken. A resistor with no shape fails the check.

Each density is compared with the ``DCCURRENTDENSITY AVERAGE`` of its layer in
the platform's technology LEF, in mA per um of width for metal and taken as
mA per cut for cut layers. The figure is the worst ratio over both nets.

The limits are applied as the LEF gives them, with no temperature or duty
derating. RMS and peak currents, and the currents of signal wires, are not
checked. The SAIF file must be newer than the database, so check-power is run
first.

9. Utilization
==============

The figure is the standard-cell area plus the SRAM area over the core area
less the keep-out, all read from ``final.odb``. It must be 52% within 1 point,
the target and tolerance of the floorplan (cotopaxi_unbd floorplan, sections 1
and 9). The keep-out is the box that is blocked on every routing and cut layer
and reaches the die's north-east corner, as the floorplan draws it, and its
overlap with the core is subtracted. Areas are those of the LEF abstracts.

Every instance of LEF class CORE counts, which takes in logic, flops, clock
gates, buffers, delay cells and tie cells, and so does every antenna diode
(CORE ANTENNACELL). Fill and decap cells (CORE SPACER in this kit) and any
well tap are not counted, because the die was sized without them. The diodes
count because the repair allowance was measured on a final cell area that
holds them. Exactly seven macros must be found, and an instance of any other
class, a missing keep-out or an unreadable database fails the check as
``cannot run``. The counted and uncounted classes are listed above the verdict
line.

On the final database of release-07 the check counted 59,371 CORE instances
(1,077,485 um2) and 120 antenna diodes (653 um2), and left out 145,455 fill
cells (1,581,502 um2). The sum, 1,078,138 um2, agrees with the standard-cell
area of 1,078,140 um2 that the run table gives for release-07 (cotopaxi_unbd
runs, section 1). With 980,334 um2 of SRAMs over 3,853,454 um2 of core less
keep-out, the check failed::

    FAIL utilization 53.42%, target 52% +- 1 point (cells 1,078,138 um2 in 59,491 instances, macros 980,334 um2 in 7, core less keep-out 3,853,454 um2) [final.odb]

The check was added after release-07 had run, and this run of it has no record
in ``runs/``. Record release-09 gives release-07's measured utilization as
53.4% (section 4). On the final databases of release-08 and release-09 the
check passed at 51.80% and 52.24% (records release-08 and release-09, section
4). Note that ``runs/signoff.csv`` holds the main figures of the last recorded
clean run only, so it is not a source for the figures of an earlier run.

10. Flat timing of the integration shell
========================================

flat-check times the integration shell (cotopaxi_unbd integration
datasheet, section 8.4) twice at the slow and at the fast corner, in one
OpenSTA session for each view and corner (``scripts/flat_timing.tcl``). In
the flat view the shell's netlist is linked with the block's netlist
``cotopaxi_unbd.v``, and the block's SPEF of the corner is read under
``u_unbd``. In the model view the block is its timing model of the corner.
Both views read the shell's own parasitics, which ``flow/extract_spef.tcl``
extracts from ``shell.odb`` with the kit's rules and which are scaled to the
corner as the block's SPEF files are. A session stops when a driver other
than a clock tree's dummy load or a supply has no parasitics.

Both views take the clocks of the views' functional SDC on the shell's clock
ports, propagated and asynchronous to each other, with sg13g2_buf_4 driving
every input and 20 fF on every output. The scan and test ports are left
free, as they were when the models were written, so the arcs of both modes
are compared. No derate and no clock uncertainty is set, because
write_timing_model sets the derates aside while it builds a model, and an
uncertainty would be added alike to both views. The resets are timed as
synchronous inputs with no hold check, since the model's reset arcs are
setup arcs from the clock pin with the clock insertion delay taken off.

Each figure is taken at a port buffer's pin on the block side and counted
from the rising clock at the output of the clock port's buffer, so the port
buffers' own delays are left out. The four figures are given below.

.. table:: Figures of flat-check

   ====== ======= =================================================================
   Figure Ports   Value
   ====== ======= =================================================================
   setup  Inputs  Time before the clock edge by which the data must reach the pin
   hold   Inputs  Time after the clock edge for which the data must stay at the pin
   late   Outputs Latest arrival at the pin
   early  Outputs Earliest arrival at the pin
   ====== ======= =================================================================

The difference is the model's figure less the flat one. The model was
written with ideal transitions at the block's pins and its arcs do not
depend on the transition, while every pin in the shell has its port
buffer's transition. A slower input transition delays the first kit cells
behind the block's pins by at most 0.53 ns per ns (sg13g2_dlygate4sd3_1
falling, slow Liberty, transitions of 0.02 to 0.33 ns), so the flat timing
may be later than the model by 0.55 times the transition at each pin. A slow
data pin raises the flat setup and lowers the flat hold. A slow clock pin
lowers the flat setup, raises the flat hold and delays every output. Each
limit also holds 30 ps for the wires from the port buffers to the data and
clock pins, which the model sees as a lumped pin capacitance (at most 12 ps
each at the slow corner on the views of release-12), and for the
interpolation of the model's clock-to-output tables between load points.
The limits are given below, with the transitions of the flat view at the
port buffers' outputs.

.. table:: Allowed difference of flat-check, model less flat, in ns

   ====== ====================================== ======================================
   Figure Lower limit                            Upper limit
   ====== ====================================== ======================================
   setup  -(0.030 + 0.55 x data pin transition)  0.030 + 0.55 x clock pin transition
   hold   -(0.030 + 0.55 x clock pin transition) 0.030 + 0.55 x data pin transition
   late   -(0.030 + 0.55 x clock pin transition) 0.030
   early  -(0.030 + 0.55 x clock pin transition) 0.030
   ====== ====================================== ======================================

``scripts/flat_timing.py`` compares the records of the two sessions and
prints every figure and the verdict. The check fails on a figure outside its
limits, on a port or figure that one view lacks, on a port without any
figure unless it is named constant (``m_axis_tdata[31]``, which the block
ties low), on a record line it cannot read and on a record without its
closing line. ``make flat-check RUN=NAME`` also writes the tables into
``doc/flat_timing.rst``, which the integration datasheet includes.
``VIEWS``, ``SHELL_BUILD`` and ``FLAT_BUILD`` name the views, the shell's
build and the output folder.

On the views and shell of release-12 the check passed::

    PASS flat-check 91 of 91 compared ports within their allowance (slow 184 figures, worst -0.1493 ns (setup scan_en); fast 184 figures, worst -0.0433 ns (setup scan_en))

The largest difference lies within its limit of -0.290 ns, because the port
buffer of scan_en drives the 0.29 pF of the block's net with a transition of
0.473 ns. The figures closest to a limit were the early arrivals of
``scan_out`` at the slow corner, -0.108 ns against -0.131 ns. The model's
outputs come 0.05 to 0.11 ns earlier than the flat ones at the slow corner,
because of the transitions of 0.184 ns at the core_clk pin and 0.116 ns at
the fabric_clk pin.

Two sessions with a constraint changed were run on the same views at the
slow corner. With the block's derates (5% early and late on cells and nets)
set in both views, the model was optimistic by up to 0.336 ns in setup
(scan_en) and 0.307 ns in hold (test_mode), and 49 of 91 ports failed, while
its clock-to-output arcs, which are derated as cell delays, stayed within
their limits. With the block's reset constraint, a maximum delay from the
port that ignores clock latency, the model's setup of core_rst_n was
1.028 ns and that of fabric_rst_n 0.305 ns shorter than the flat one. A SoC
that times the block through its models must therefore cover the block's
own derates in its margins and time the resets against the block's clock
pins. These sessions, like the run above, have no record in ``runs/``.

The typical corner, the models' combinational arcs (``scan_en`` to
``scan_out``), their clock insertion arcs, transitions and pin limits are
not compared.

11. Planted faults
==================

Each check must fail on the fault below, planted by a script in
``tests/cases/check_NAME/`` into a copy under ``build/checks/tests/``. The
faults of check-power and check-em were first run on the placed database of
run release-03 (``make -f scripts/checks.mk check-power check-power-test
check-em check-em-test CHECKS_STAGE=place``, commit f917619): the power
check passed on the design (idle 1.5%, partial load 5.5%) and failed on the
bypassed gates (idle 80.2%, partial load 98.9%); the EM check passed on the
design (worst 8.6% of the limit) and failed on the scaled activity (128.1%
on Metal1, 14 of 606,367 segments and vias over).

The fault of check-utilization was run on the final database of release-07
(``make check-utilization-test`` with ``CHECKS_FLOW`` set to that run's flow
folder, work tree of commit 5a1d41d). The check failed at 63.59% with
1,470,049 um2 of cells, which is the 1,078,138 um2 of the database plus the
flops' 391,910 um2 to within 1 um2, so the 217,728 um2 of planted fill and
decap were not counted. The same target runs the check on a database that does
not exist, and it failed as ``cannot run``. The runs of planted faults
described in this section have no record in ``runs/``.

The check of ``flow/views.tcl`` that every output port has driver diffusion
in the abstract is tested by ``make views-diffusion-test``. The target runs
the slow corner session on ``CHECKS_FLOW/final.odb`` with
``FLOW_VIEWS_DROP_DRIVER`` set to one output (``CHECKS_DROPPED_OUTPUT``,
``m_axis_tvalid`` by default), whose driver is then left out of the antenna
sums, and writes its views under ``build/checks/tests/views/``. The session
must stop on ``views: output m_axis_tvalid has no kit cell driver``. On a copy
of the final database of release-10 it stopped there. Named with an input
(``m_axis_tready``), the variable stopped the session before the check and the
target failed. The views written from the same copy without the variable were
identical to those of release-10 apart from the SPEF date lines. These runs
have no record in ``runs/`` either.

``make flat-check-test`` shifts both delay tables of the clock-to-output arc
of ``m_axis_tvalid`` by 0.2 ns in a copy of the slow model
(``scripts/shift_arc.py``) and compares it with a flat session of its own.
On the views of release-12 the unchanged model passed first. The shifted
copy failed on ``m_axis_tvalid`` alone, with the late figure 0.138 ns above
its limit of 0.030 ns. A model record cut before its closing line failed as
``cannot run``. These runs have no record in ``runs/``.

The views comparison (section 12) is tested by ``make views-compare-test``,
which compares ``OLD_VIEWS`` with itself and with a copy in which the first
shape of one pin (``CHECKS_MOVED_PIN``, ``fabric_clk`` by default) is moved
0.48 um along x. The first comparison must pass with no arc moved, the second
must fail on that pin alone. On the views of release-12 both did, and the
second printed::

    LEF pin fabric_clk: shapes only in old Metal2 RECT 2112.84 0 2113.08 1.2, only in new Metal2 RECT 2113.32 0 2113.56 1.2
    FAIL views 1 LEF differences in outline, 96 pins and obstruction layers, limit 0; 0 of 408 slow arc tables moved, 0 of 408 fast arc tables moved [build/checks/tests/views_compare/moved.rst]

This run has no record in ``runs/``.

.. table:: Planted faults

   ================= =================================================== ===============================================
   Check             Fault                                               Expected failure
   ================= =================================================== ===============================================
   check-scan        A flop of chain 3 with ``SCE`` tied low             7 of 8 chains, chain 3 broken
   check-xprop       Reset of ``m_axis_tlast`` removed from the RTL      ``m_axis_tlast`` unknown after reset
   check-gating      Every clock gate bypassed                           Gated share below 90%
   check-power       Every clock gate bypassed                           Idle share above 12%
   check-isolation   ``mult_iso`` operands loaded in every cycle         Operand changes without valid data
   check-em          Full-load activity scaled up                        Densities over the limit
   check-utilization 8,000 unplaced flops, and 8,000 each of fill and    Fails, with the cell area raised by the flops'
                     decap cells                                         area alone
   views             Driver of ``m_axis_tvalid`` left out of the         Slow corner session stops on that output
                     antenna sums
   flat-check        Clock-to-output of ``m_axis_tvalid`` 0.2 ns later   Fails on ``m_axis_tvalid`` alone
                     in a copy of the slow model
   views comparison  First shape of ``fabric_clk`` moved 0.48 um in a    One LEF difference, on ``fabric_clk``
                     copy of the LEF
   check-antenna     A bare gate, and one whose diode only Metal3 joins, Both over 220; a gate at 206.8 listed as
                     each with 120 um2 of Metal2, in a GDS of its own    standing; a GDS that does not exist fails as
                                                                         ``cannot run``
   ================= =================================================== ===============================================

check-antenna's planted GDS is written by
``tests/cases/check_antenna/make_gds.py`` (section 13), and the test is also
unit test ``check_antenna`` of ``tests/unit/run.sh``.

12. Views comparison
====================

``make eco1-views-compare`` (``eco/eco1/eco.mk``, at commit d337519)
compares the views of two builds of the block,
``OLD_VIEWS`` (``build/views`` by default) and ``NEW_VIEWS``
(``build/eco1/views``), with ``scripts/compare_views.py``. A functional ECO
must leave the abstract as it was, so the comparison fails on any difference
of the LEF macro's outline (``SIZE`` and ``ORIGIN``), of its pins (names,
directions, uses and port shapes with their layers), or of its set of
obstruction layers. Antenna figures and obstruction shapes are not compared.
A missing or unreadable LEF or Liberty file fails as ``cannot run``.

The timing arcs of the slow and fast Liberty models are listed, not limited.
Each table of an arc (pin, related pin, timing type and table name) is
represented by its entry that moved most, and the moves are written largest
first, up to 15 for each model, as RST tables in ``VIEWS_COMPARE``
(``build/eco1/views_compare.rst``) for a run record to include. A table found
in one model only is listed first. The verdict line counts the LEF differences
and the arc tables that moved. The views of release-12 compared with
themselves (section 11) gave::

    PASS views 0 LEF differences in outline, 96 pins and obstruction layers, limit 0; 0 of 408 slow arc tables moved, 0 of 408 fast arc tables moved [build/checks/tests/views_compare/same.rst]

13. Antenna ratios
==================

The kit's antenna deck takes a gate as protected when a diode or a driver lies
anywhere on its net, even where only a higher metal joins it, and
``check_antennas`` of the flow reads each SRAM as its LEF abstract, without the
metal and the gates inside it. ``scripts/check_antenna.py`` writes a copy of the
kit's deck (``antenna.drc`` of the kit's KLayout rule decks) into
``build/checks/antenna/strict.drc`` with three changes: no gate is taken as
protected, and each layer's ratio counts as 0 on a gate that a diode or driver
already joins at that layer. The cumulative metal ratio of a gate is then the
sum, over the layers below the first one that joins a diffusion, of metal area
over gate area. The limits are the kit's: 200 for the cumulative metal ratio
(Ant.b) and 20 for the cumulative via ratio (Ant.d). Each of the three changes,
and the deck's folder, must match the kit's text exactly once, or the check
fails as ``cannot run``, so that a changed deck is not run with a change
missing. The copy is not kept in the repository.

KLayout runs the copy on ``build/flow/final.gds`` with the top cell
``cotopaxi_unbd`` (``CHECKS_THREADS`` threads, 4 by default, ``THREADS`` when
given), and the check reads its report. Each gate is listed once, with its
largest cumulative metal ratio and the layer where it was reached. A gate
from 200 to 220 stands, since the SoC's note on this copy of the deck allows
ratios up to 220; a gate over 220, or an item of any other rule of the deck,
fails the check. A KLayout exit other than 0, a run over 5,400 s, a log without
the deck's last rule, a missing report or an item without its ratio fails as
``cannot run``. The run can take over half an hour on the block's GDS.

The flow puts a diode beside each SRAM input and beside each gate input on a
net that an SRAM output drives (cotopaxi_unbd flow, section 3), since these are
the gates that ``check_antennas`` cannot judge.

``make check-antenna-test`` writes a GDS of four bare gates of 0.2 um2, each
with a contacted poly and a Metal2 strip 0.4 um wide: ``bare`` (300 um, no
diode), ``high`` (300 um, a diode that only Metal3 joins), ``near`` (103 um, no
diode, ratio 206.8) and ``low`` (300 um, a diode that Metal1 joins). The check
must fail on it with ``bare`` and ``high`` over 220 and ``near`` standing, pass
on a GDS of ``low`` alone, and fail as ``cannot run`` on a GDS that does not
exist. At commit ecec71c it did::

    FAIL antenna 2 gates over 220, 1 from 200 to 220 standing, 0 items of other rules; worst 600.8 [build/checks/tests/antenna/planted.gds]
    PASS antenna 0 gates over 220, 0 from 200 to 220 standing, 0 items of other rules; no gate at 200 or more [build/checks/tests/antenna/clean.gds]
    FAIL antenna cannot run: build/checks/tests/antenna/missing.gds not found

The kit's deck, run by hand on the same planted GDS, reported ``bare`` and
``near`` and not ``high``. These runs have no record in ``runs/``.
