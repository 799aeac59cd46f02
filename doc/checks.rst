===============================================================================
cotopaxi_unbd own checks
===============================================================================

1. Checks
=========

Seven targets of the project are not measured by ``signoff``: scan shift
through the chains, unknown outputs after reset, the share of gated flops, the
power of the idle and partial-load workloads against full load, multiplier
isolation, electromigration of the supply grid and the utilization of the
final database. The project checks them with its own short scripts in
``scripts/``. Each check prints one verdict line, ``PASS`` or ``FAIL``
followed by its name, its figure and its limit, and exits non-zero on a miss.
A check that cannot run (a missing tool, file or report section, a line it
cannot read, a crash or a time-out) fails too, with the verdict ``FAIL NAME
cannot run`` and the reason.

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
   ================= ================================================ ============================ ==========================

2. Running
==========

The targets are in ``scripts/checks.mk``. ``make own-checks`` runs all seven
and counts the passes and failures, and ``make own-checks-test`` plants one
fault for each check and requires that check to fail on it (section 10). Files
are written under ``build/checks/``.

The stage is ``final`` once ``build/flow/final.odb`` exists, else ``place``
(``CHECKS_STAGE`` overrides it). The database is written out as Verilog to
``build/checks/netlist/STAGE.v`` for the netlist checks. The final stage needs
the typical-corner SPEF of the sign-off run
(``build/signoff/*/parasitics/*typ*.spef``, or ``CHECKS_SPEF``), and
check-power fails without it. The placed stage has no routing, so power and
grid currents are computed with placement-estimated parasitics, and every
verdict line names the database and the parasitics it used. check-utilization
reads ``build/flow/final.odb`` at every stage and fails while that database is
missing.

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

10. Planted faults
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
   ================= =================================================== ===============================================
