===============================================================================
cotopaxi_unbd integration datasheet
===============================================================================

cotopaxi_unbd is hardened flat as one block on IHP SG13G2, with seven SRAM
macros and two asynchronous clock domains. Signals are routed on Metal2 to
Metal5 (Metal1 for pin access only), the supplies reach TopMetal1, and
TopMetal2 is left to the SoC over the whole block.

This datasheet describes release 1.5. Its figures are those of run
release-15, one uninterrupted ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on a clean clone of commit 24143f5 with an empty ``build/``. The same
``make signoff`` ran the sign-off run, wrote the views, built and judged the
integration shell, and ran the flat timing check and the own checks on that
build. The sign-off run ended with the verdict
``SIGNOFF PASS cotopaxi_unbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
The tables of sections 1 to 3 are generated from release-15's final database
by ``make handoff-tables RUN=NAME`` and included here.

Release 1.5 differs from release 1.4 (run release-14) in its RTL. The
trackers' timing and frequency loops are those of the tracker arithmetic,
section 7.1.7, which settle on the symbol boundaries in noise and take up
both an evident drift and the drift learned in the coarse search. A tracker
is released once its count is at or above a non-zero ``TRACK_MAX_SYMBOLS``
or ``TRACK_LOSS`` (tracker arithmetic, section 7.1.8), no tracker takes a
sample from the clearing of ``enable`` until its release (specification,
section 6, rule 6), and the input waits while a result of the symbol engine
is due (tracker arithmetic, section 7.1.6). The
die of 2,551.68 x 1,701.00 um is sized by the floorplan rule for the new
netlist, so the outline, keep-out, pins and feed points differ from
release 1.4's (section 1).

Release 1.6 (run release-16, one uninterrupted ``make signoff`` of commit
ecec71c, ``SIGNOFF PASS cotopaxi_unbd: 29 passed``) keeps release 1.5's
outline, keep-out, macros, pins, straps and feed points: the hand-off tables
generated from its final database equal those below apart from the run's
name, and the comparison with release 1.4 was not generated from it
(record release-16, section 2). It adds an antenna diode beside each
SRAM input and beside each gate that an SRAM output drives, and the tracker
change of tracker arithmetic, section 7.1.7 (the sign test of the halved
drift step). Its views passed the integration shell (11 of 11 groups) and
the flat timing check (91 of 91 ports). The timing, power and drop figures
of this datasheet are release-15's and were not generated again from
release-16; release-16's sign-off figures are in its record.

1. Outline and keep-out
=======================

.. include:: handoff_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The outline is not release 1.4's. The die is 39.84 um wider and 26.46 um
higher (4,340,408 um2 against 4,206,177 um2), and the keep-out's lower-left
corner lies 31.68 um east and 18.90 um north of release 1.4's. The top two
SRAM rows (the four history macros) moved 26.46 um up with the upper edge,
and the bottom row stayed. The signal pins keep their edge, layer and order,
but the south pins moved 0.48 to 38.88 um east and the west pins 13.02 to
13.44 um north. A SoC floorplan made for release 1.4 must therefore take the
outline, keep-out and pins again. Both releases are compared below. The
release-14 side was read from release-14's final database.

.. include:: handoff_tables.rst
   :start-after: .. begin comparison
   :end-before: .. end comparison

The keep-out is the north-east corner of the die, a fifth of its width by a
quarter of its height. The floorplan places a routing obstruction over it on
every routing and cut layer, and the abstract has nothing in it (section 8).
The SoC may place cells, macros and wires on every layer up to the
keep-out's edge.

The halo is part of the block and holds no block cell, so no cell of the
block stands within 20 um of anything the SoC places in the keep-out. The
SoC must place nothing in the halo. Signal wires of the block may cross it
on Metal2 to Metal5. The halo's south band holds the upper ends of the
TopMetal1 straps that stop below the keep-out (section 3.1), with their via
stacks down to Metal5.

Cells and macros of release-15 cover 52.37% of the core less the keep-out
(own utilization check, 1,093,064 um2 of cells and 980,334 um2 of macros in
3,959,496 um2), against a target of 52% within one point. The die area
(4,340,408 um2) is that of the floorplan rule, within the bounds of
4,345,000 um2 and 4,341,000 um2 (goals group of release-15's sign-off). The
macros are placed as given below.

.. include:: handoff_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

2. Pins
=======

Signal pins are 0.24 um wide and 1.2 um deep at the die's edge, on Metal3 on
the west edge and on Metal2 on the south edge (abstract of release-15). The
function of each port is given in the interface specification, section 1.

.. include:: handoff_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

3. Supplies
===========

3.1 Supply pins
---------------

The block has one supply (VDD) and one ground (VSS). The SRAMs' VDD! and
VDDARRAY! join VDD and their VSS! joins VSS inside the block. The
paragraphs below are generated from the grid with the tables that follow
them (hand-off tables).

.. include:: handoff_tables.rst
   :start-after: .. begin strap_notes
   :end-before: .. end strap_notes

.. include:: handoff_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

3.2 Feed from the SoC
---------------------

The SoC is expected to cross the block with horizontal TopMetal2 straps, VDD
and VSS in pairs every 75.6 um, the first VDD strap 37.8 um above the core's
lower edge and each VSS strap 4.4 um above its VDD strap. It must place
TopVia2 wherever a strap crosses a TopMetal1 strap of its own net. The
static drop of section 3.4 is computed with an ideal source at each of these
crossings, as given below.

.. table:: Feed points for the static drop, grid of release-15

   ====== ================================================ ============
   Net    TopMetal2 strap centres (y)                      Feed points
   ====== ================================================ ============
   VDD    60.48 um + k x 75.6 um, k = 0 to 21              696
   VSS    64.88 um + k x 75.6 um, k = 0 to 21              706
   ====== ================================================ ============

The number of crossings of each strap is given in section 3.1. The straps
that stop below the keep-out end at 1,272.22 um, above the VDD strap at
k = 16 (1,270.08 um) but below the VSS strap at k = 16 (1,274.48 um), so
they take 17 feed points on VDD and 16 on VSS.

The points are generated by ``scripts/power_sources.py`` from the grid
(``make power-sources``) into ``signoff/cotopaxi_unbd.sources.toml``, and
``make signoff`` fails when that file no longer matches the grid. In
release-15 the check reported a match (696 VDD and 706 VSS points). The ir
group used the same 696 VDD and 706 VSS points. A coarser TopMetal2 pitch,
or a missing via at a crossing, raises the drop.

3.3 Power
---------

The own power check (``make own-checks``) ran on the final database, with
the typical corner and the typical SPEF of the sign-off run. Its
results for the three workloads of the testbench in release-15 are given
below. The shares count the standard cells only, against their power at
full load, and the limits are 12% idle and 25% at partial load. Release-14
gave shares of 4.5% and 12.6% of 20.60 mW.

.. table:: Power at 1.20 V, typical corner, run release-15

   ============ ============== ======== ==================
   Workload     Standard cells SRAMs    Share of full load
   ============ ============== ======== ==================
   idle         0.933 mW       0.003 mW 4.3%
   partial_load 2.988 mW       0.004 mW 13.7%
   sustained    21.890 mW      0.213 mW 100%
   ============ ============== ======== ==================

The check measures each workload over a window of the testbench run. The
power group of the sign-off run averages the whole sustained run and found
17.26 mW in the functional mode at the typical corner (release-15), of
which 6.48 mW in the clock network (release-14: 16.50 and 5.85 mW).

3.4 Static drop and electromigration
------------------------------------

The limit of the specification is a static drop of 3% on each rail. The
block's share was measured by the ir group of release-15's sign-off at
1.20 V, with the power of its power group (17.26 mW) and the feed points of
section 3.2. The rest of the limit is left to the SoC's grid and its
TopVia2, as given below. Release-14 dropped 0.047% on VDD and 0.050% on
VSS.

.. table:: Static drop of the block, run release-15

   ==== ====== ======== ======================================== ===============
   Rail Drop   Drop     Worst instance, location (um)            Left to the SoC
   ==== ====== ======== ======================================== ===============
   VDD  0.050% 0.604 mV clkbuf_3_2_0_core_clk (890.64, 1077.81)  2.95% (35.4 mV)
   VSS  0.050% 0.602 mV clkbuf_3_3_0_core_clk (963.60, 1080.69)  2.95% (35.4 mV)
   ==== ====== ======== ======================================== ===============

The own EM check of release-15 (typical corner, full load) found the
grid's worst current at 16.5% of its limit, on Metal1 of VSS at
(1847.78, 816.48) um, with none of 796,398 segments and vias over it
(release-14: 13.8%).

4. Clocks and resets
====================

4.1 Clocks
----------

The two clocks enter as ports and are buffered inside the block. They are
asynchronous in the functional mode and come from one tester source in the
shift mode, as given below.

.. table:: Clocks

   =========== ========= ========== ============ ============= ============
   Clock       Pin edge  func       shift        Setup         Hold
                         period     period       uncertainty   uncertainty
   =========== ========= ========== ============ ============= ============
   core_clk    West      8.695 ns   40 ns        0.26 ns       0.05 ns
   fabric_clk  South     20.0 ns    40 ns        0.60 ns       0.05 ns
   =========== ========= ========== ============ ============= ============

In the functional mode the fabric_clk period must lie between 20 ns, the
period that the block is timed at, and 75 ns. The upper limit is set by the
output FIFO's reset handshake (specification, section 8). The core raises its
reset indication for at least 9 core cycles (78.3 ns), which the fabric side
must sample at least once, and then waits 32 core cycles (278 ns) for the
answer, which takes up to three fabric periods and three core cycles. Both
hold up to 75 ns. With a longer period the handshake can fail to complete.
In RTL simulation (run fabric-reset-01) it did not complete within 100,000
core cycles, at some release phases, at every period tried from 97.5 ns to
120 ns and at 15 of the 90 periods tried from 130 ns to 1 us.

The port budgets of section 5 count from the mean clock arrival at the
registers of the clock. The SoC must therefore take the latencies below as
the block's clock insertion delay when it balances its clock tree. The slow
and fast figures were printed by the func session of ``make views`` on
release-15's final database with the extracted parasitics, and the shift
session printed the same. They equal the sign-off figures of release-15. The
typical figures come from the clocks group of release-15's sign-off. Release
1.4's were 2.225, 1.396 and 0.924 ns on core_clk and 0.892, 0.559 and 0.370
ns on fabric_clk (release-14).

.. table:: Mean register arrival from the clock port, release-15

   ========== =========== ============== ===========
   Clock      Slow corner Typical corner Fast corner
   ========== =========== ============== ===========
   core_clk   2.232 ns    1.399 ns       0.928 ns
   fabric_clk 0.884 ns    0.556 ns       0.370 ns
   ========== =========== ============== ===========

The registers inside the block are not balanced to one arrival. The core_clk
arrivals spread over 1.509 ns at the slow corner (``clock_skew_ns`` of
release-15), and the timing of the block is closed with that spread. In the
functional mode the registers on port paths are held within 0.5 ns of the
mean on core_clk and 0.6 ns on fabric_clk (0.309 ns and 0.287 ns at the slow
corner in release-15), so the budgets of section 5 hold from the mean.

Every path between the two clocks lies inside the output FIFO and passes a
synchronizer or is qualified by one, as listed in the specification, section
8. The SoC needs no phase relation between the clocks in the functional mode.

4.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its domain. Either reset may be
applied alone, with the behaviour given below. No port accepts a transfer
while the logic behind it is in reset.

.. table:: Resets

   ============= =========== ======================================================== ==============================================================
   Reset         Domain      Clears                                                   Ports while in reset
   ============= =========== ======================================================== ==============================================================
   core_rst_n    core_clk    Core registers, coefficient table flags, trackers        s_axis_tready low until the third core_clk edge after release
   fabric_rst_n  fabric_clk  FIFO read side, output registers                         m_axis_tvalid low until the FIFO's clear handshake completes
   ============= =========== ======================================================== ==============================================================

After a core reset the parser discards configuration words up to the next
header, so a configuration packet cut by the reset must be sent again. The
SRAM contents survive a core reset, but a write in progress can be
corrupted, so both coefficient tables must be loaded again before a hop is
computed. While the fabric side is in reset the core keeps running, and the
records it finishes are dropped and counted in the first hop status after
the fabric side is back. A reset of either side empties the output FIFO by
the handshake of the specification, section 8, and the first word on
``m_axis`` afterwards starts a record.

Records finished after a release but before that handshake has completed
either wait or are dropped and counted. The longest times over the range of
fabric_clk periods (section 4.1) are given below, in core cycles from the
release. They were measured in RTL simulation (run fabric-reset-01), with
16 release phases at each period from 20 ns to 75 ns in steps of 2.5 ns,
256 more at 20 ns, and grids of 4,920 phases or more for a fabric reset at
20 ns and 75 ns and for power-up at 75 ns. At 30 ns some power-up release
phases drop records, so the power-up row names 27.5 ns.

.. table:: Records after a reset release, fabric_clk 20 ns to 75 ns

   ====================== ======================================= ======================
   Reset released         Records dropped                         Handshake complete
   ====================== ======================================= ======================
   Both (power-up)        None up to 27.5 ns, beyond it those     81 core cycles
                          finished up to 80 core cycles
   fabric_rst_n alone     Those finished up to 85 core cycles     86 core cycles
   core_rst_n alone       None, records wait                      40 core cycles
   ====================== ======================================= ======================

The reset ports are bounded to 8.695 ns from the port in both modes, with no
hold check. With ``test_mode`` high the synchronizers are bypassed.

5. Port timing
==============

Every input, clocks and resets included, is timed as driven by
sg13g2_buf_4, and every output as loaded with 20 fF. The SoC's share of each
path is given below as the external delay, counted from the mean register
arrival of section 4.1. Minimum delays are 0 ns, and the timing derates are
5% early and late on cells and nets.

.. table:: Port budgets by mode

   ======================== =========== ===================== ===================== ============================
   Ports                    Clock       func, in / out        shift, in / out       Note
   ======================== =========== ===================== ===================== ============================
   s_axis_*                 core_clk    3.5 ns / 3.5 ns       3.5 ns / 3.5 ns
   m_axis_*                 fabric_clk  10.0 ns / 10.0 ns     10.0 ns / 10.0 ns
   scan_in, scan_out        core_clk    held low / none       10.0 ns / 10.0 ns     scan_out is low in func
   core_rst_n, fabric_rst_n none        8.695 ns at most      8.695 ns at most      Asynchronous, no hold check
   scan_en, test_mode       static      0, case analysis      1, case analysis      Set before a mode starts
   ======================== =========== ===================== ===================== ============================

In the written SDC each budget carries ``-reference_pin`` to a clock pin of a
register inside the block. That pin exists only in the block's netlist, so the
SDC is read with ``cotopaxi_unbd.v`` and not with the timing models.

5.1 Band power registers
------------------------

Release 1.4 added two read-only registers for the SoC's firmware, and
release 1.5 keeps them unchanged. They are given below (interface
specification, section 3). The firmware reads the
quantizer's mean bin power ``M`` there for telemetry and the front end's
gain setting, and reads a consistent 32-bit value by the read rule of that
section. Release 1.2 returns 0 at both addresses.

.. table:: Registers added in release 1.4

   ======= ================ ==== ======== ============================
   Address Name             Type Reset    Fields
   ======= ================ ==== ======== ============================
   0x14    BAND_POWER_LOW   RO   0x0000   Bits 15:0 of ``M``
   0x15    BAND_POWER_HIGH  RO   0x0000   Bits 31:16 of ``M``
   ======= ================ ==== ======== ============================

6. Test
=======

Scan uses eight chains of sg13g2_sdfrbpq_1, stitched by placement. Every
chain starts and ends on a core_clk flop. The fabric_clk flops sit in the
middle of chain 0, with a lockup latch (sg13g2_dllrq_1) where the chain passes
into fabric_clk and another where it returns. ``scan_out`` is gated by
``scan_en``, so it is low in the functional mode. The chains of release-15
are given below, from its placement log and its own scan check.

.. table:: Scan chains, release-15

   ========= ======================== ========== ===============
   Chain     Ports                    Flops      Lockup latches
   ========= ======================== ========== ===============
   0         scan_in[0], scan_out[0]  1,048      2
   1 to 7    scan_in[i], scan_out[i]  1,047 each 0
   ========= ======================== ========== ===============

The tester must set the block up as follows while shifting:

- ``scan_en`` and ``test_mode`` high before the first shift clock.
- ``core_clk`` and ``fabric_clk`` driven from one 25 MHz source, in phase.
- ``core_rst_n`` and ``fabric_rst_n`` held high (inactive), since
  ``test_mode`` connects them to every flop's reset directly.
- ``scan_in`` and ``scan_out`` timed to core_clk with the shift budgets of
  section 5.

In the functional mode ``scan_en``, ``test_mode`` and every ``scan_in`` must be
held low. The own scan check of release-15 shifted a pseudo-random pattern
through all eight chains in the simulation of the final netlist, and each
chain returned it after exactly its length with no wrong bit. It covers
neither capture nor fault coverage.

7. SRAM pins tied in the block
==============================

The macros' test and timing pins are tied inside the wrappers
``sram_512x64`` and ``sram_512x32`` and are not reachable from the SoC, as
given below.

.. table:: Tied SRAM pins

   ==================== ====== ======================================================================
   Pin                  Tie    Reason
   ==================== ====== ======================================================================
   A_DLY                1      Recommended setting in the kit's SRAM datasheet (pin description)
   A_BIST_EN            0      The functional pins (A_ADDR, A_DIN, A_MEN and the others) are used
   Other A_BIST_* pins  0      Not read while A_BIST_EN is low, and the block has no BIST port
   ==================== ====== ======================================================================

The arrays are therefore covered neither by scan nor by BIST.

8. Views
========

8.1 Files
---------

``make views`` writes the views into ``build/views/`` from
``build/flow/final.odb``, in one OpenROAD session for each corner and one
for each mode. None of them is committed. Every view below was written from
release-15's final database by ``flow/views.tcl`` of commit 24143f5
(``make views`` within the ``make signoff`` of run release-15).

.. table:: Views

   =================================== ==================================== ================================= ==========
   File                                Content                              Corner or mode                    Run
   =================================== ==================================== ================================= ==========
   build/views/cotopaxi_unbd.gds       Layout with fill cells                                                 release-15
   build/views/cotopaxi_unbd.lef       Abstract                                                               release-15
   build/views/cotopaxi_unbd.v         Netlist, fill cells removed                                            release-15
   build/views/cotopaxi_unbd_slow.lib  Timing model                         Slow, 1.08 V, 125 C               release-15
   build/views/cotopaxi_unbd_typ.lib   Timing model                         Typical, 1.20 V, 25 C             release-15
   build/views/cotopaxi_unbd_fast.lib  Timing model                         Fast, 1.32 V, -40 C (SRAMs -55 C) release-15
   build/views/cotopaxi_unbd_slow.spef Parasitics, capacitance times 1.12   Slow                              release-15
   build/views/cotopaxi_unbd_typ.spef  Parasitics, capacitance times 1      Typical                           release-15
   build/views/cotopaxi_unbd_fast.spef Parasitics, capacitance times 0.88   Fast                              release-15
   build/views/cotopaxi_unbd_func.sdc  Constraints, as written by write_sdc func                              release-15
   build/views/cotopaxi_unbd_shift.sdc Constraints, as written by write_sdc shift                             release-15
   =================================== ==================================== ================================= ==========

The GDS is a copy of ``build/flow/final.gds``, the layout that sign-off
checked. Each corner session extracts the final database with the kit's
nominal rules and keeps only its copy, whose ``*C_UNIT`` line scales
capacitance as the sign-off run does. In release-15 the three SPEF files
differ only in their ``*DATE`` and ``*C_UNIT`` lines (compared with those
lines left out).

8.2 Timing models
-----------------

Each timing model was written in a session with its corner alone and that
corner's SPEF, and without the ports' driving cell, which
write_timing_model would otherwise count into every arc. The SDC files keep
the driving cell and load of section 5. Each model holds the arcs of both
modes, and all 18 scan and test ports have an arc in each model of
release-15. All 94 signal pins carry a limit (``max_transition`` on inputs,
``max_capacitance`` on outputs), and VDD and VSS are ``pg_pin`` groups at
the corner's voltage (1.08 V, 1.20 V and 1.32 V).

The raw resets take their test-mode arcs, in which they reach every flop
past the reset synchronizers. This is pessimistic in the functional mode,
where the resets are asynchronous and synchronized inside the block. Their
setup arcs in the models of release-15 are given below (release-14:
2.928 ns for core_rst_n rising at the slow corner).

.. table:: Setup arcs of the raw resets, release-15

   ============== ========== ============ ============ ============
   Pin            Clock      Corner       Rise         Fall
   ============== ========== ============ ============ ============
   core_rst_n     core_clk   slow         3.211 ns     2.393 ns
   fabric_rst_n   fabric_clk slow         2.141 ns     1.221 ns
   core_rst_n     core_clk   fast         1.179 ns     0.900 ns
   fabric_rst_n   fabric_clk fast         0.822 ns     0.457 ns
   ============== ========== ============ ============ ============

8.3 Abstract
------------

In the abstract, Metal1 to Metal5 and TopMetal1 are obstructed outside the
keep-out, except for a gap of one spacing around each pin, so that the SoC's
wires and vias can reach the pins. TopMetal2 is not obstructed. ``make
views`` fails when a pin or obstruction lies in the keep-out, when a supply
pin is not on TopMetal1, or when the block draws on TopMetal2. The abstract
of release-15 has 33 VDD and 34 VSS pins on TopMetal1.

Every signal pin of the abstract carries antenna data from the kit's cell
LEF. Inputs carry ``ANTENNAGATEAREA``, the gate area of the kit cell inputs
on their net, and outputs ``ANTENNADIFFAREA``, that of their drivers and
diodes. In the abstract of release-15 the gate areas of the inputs range
from 0.1092 to 0.9178 um2 and the diffusion areas of the outputs from
0.2992 to 0.7086 um2. Four inputs (``core_rst_n``, ``s_axis_tdata[18]``,
``s_axis_tdata[26]`` and ``scan_en``) also carry ``ANTENNADIFFAREA`` from
the antenna diodes on their nets, 2.0154 um2 on each of the first three and
6.0462 um2 on ``scan_en``.

8.4 Integration shell
---------------------

``make shell-check`` places the block from these views in a minimal top,
``cotopaxi_shell``, with a buffer on every port and a TopMetal2 grid over
the block's straps, routes every signal to the abstract's pins and runs the
sign-off command on the result. The shell was built on the views of
release-15 (``make shell``, a die of 2,712.96 x 1,882.44 um) and judged by
``make shell-check`` after the block's sign-off run, and every group that it
runs passed, as given below.

.. table:: Integration shell on the views of release-15

   =========== ============ ====================================================================
   Group       Items passed Judges
   =========== ============ ====================================================================
   structure   6 of 6       Latches, loops, constant outputs and undriven nets of the shell
   placement   3 of 3       Placement of the block and the port buffers
   macros      7 of 7       Placement and supplies of the block, its LEF, Liberty and model
   grid        7 of 7       Supply nets fed and connected through the block's straps
   routing     6 of 6       Opens, shorts and rule violations to the abstract's pins
   antenna     1 of 1       Antenna rules with the abstract's pin areas
   corners     12 of 12     Slow, typical and fast models and SPEFs
   parasitics  3 of 3       Parasitics on every loaded net at each corner
   electrical  19 of 19     Slew, capacitance and fanout against the models' pin limits
   constrained 19 of 19     Budgets, clocks and endpoints of the shell's constraints
   levels      1 of 1       The block's own sign-off report says PASS
   =========== ============ ====================================================================

At the slow corner the electrical group's worst items in release-15 were
a slew of 0.5596 ns at the input of the port buffer that ``s_axis_tready``
drives (limit 2.507 ns) and a load of 88.34 fF on ``s_axis_tready`` (limit
218.6 fF, from the slow model). None of the shell's 188 loaded signal nets
lacked parasitics. The verdict was ``SIGNOFF PARTIAL cotopaxi_shell (not
signed off): 11 passed``, which is the verdict of any run limited to some
groups. drc, lvs and slack are left out (section 9).

8.5 Flat timing against the models
----------------------------------

The own flat timing check (``make flat-check``, checks document section 10)
times the integration shell twice, once with the block's netlist and SPEF
and once with the block's timing model, and compares every port at the slow
and fast corners. Each difference must lie within the allowance that the
checks document derives. In release-15 every one of the 91 compared ports
lay within its allowance, with 184 figures at each corner. The largest
difference was -0.1318 ns at the slow corner and -0.0360 ns at the fast
corner, both on the late output figure of ``scan_out[7]``. The tables
below were generated from the sessions of a second run of the check on
release-15's views and shell (``make flat-check RUN=release-15``), which
printed the same verdict.

.. include:: flat_timing.rst
   :start-after: .. begin slow
   :end-before: .. end slow

.. include:: flat_timing.rst
   :start-after: .. begin fast
   :end-before: .. end fast

The models carry no on-chip variation. The SoC's timing must apply its own
derates to the block's arcs, since with the block's 5% derates the flat
timing on the views of release-12 was up to 0.336 ns worse than the model on
setup and 0.307 ns on hold (checks document, section 10).

9. Known limits and open items
==============================

The sign-off run of release 1.5 (release-15) ended with the verdict
``SIGNOFF PASS cotopaxi_unbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
No release-bars run (``signoff run --release``) was made on its build. The
own checks of release-15 ended with ``own checks: 6 passed, 1 failed``, the
failure being the X-propagation check, so ``make signoff`` of release-15
exited with an error. The limits and open items below remain.

- The own X-propagation check could not run in release-15 and counts as
  failed. Its Yosys session (``read_slang``) refused ``rtl/tracker_symbol.sv``
  of commit 24143f5, where a signal is used before its declaration. Commit
  8eaaba6 moves that assignment, its synthesis gives the same netlist apart
  from source attributes, and the check passes on it with 0 unknown samples
  of 5,842. That commit has had no ``make signoff`` of its own.
- The outline, keep-out and pins moved from release 1.4's (section 1), so a
  SoC floorplan made for release 1.4 must take them again.
- The SRAMs were checked as black boxes in drc and lvs, and drc ran without
  a density check (release-15).
- The integration shell runs neither drc nor lvs, since its GDS holds the
  whole block again and the block's own run judges that layout (4,839 s and
  2,138 s in the sign-off run of release-15).
- The shell's slack is left out, because the shell has no registers. Its
  port budgets count from its clock ports, while the block's Liberty arcs
  hold the block's clock insertion delay (section 4.1, 2.232 ns on core_clk
  at the slow corner in release-15), which a SoC's tree must allow for.
- The antenna data of the abstract holds gate and diffusion areas only, with
  no metal area of the block's own wires from the pin to the gate.
- The block's GDS of release-16 was measured with a copy of the kit's
  antenna deck that counts a diode or driver only from the metal that joins
  it, with the SRAMs' contents (own check check-antenna): no gate reached a
  ratio of 200. The GDS of release-15 was not measured so.
- No SoC router other than OpenROAD's has read the abstract. The flat timing
  check compared the timing models of release-15 at the slow and fast
  corners only, without derates, and not at the typical corner.
- The raw resets' arcs in the models are pessimistic in the functional mode
  (section 8.2, 3.211 ns on core_rst_n at the slow corner in release-15).
- The keep-out of the GDS has not been searched for shapes. The
  floorplan's obstruction covers it in the final database, and the abstract
  check of ``make views`` passed (release-15).
- The SRAM arrays are covered by neither scan nor BIST (section 7), and the
  own scan check covers shift only (section 6).
