===============================================================================
cotopaxi_unbd floorplan
===============================================================================

1. Outline
==========

The block is a 1.5:1 rectangle whose size follows from its synthesized area.
Seven SRAMs stand in three rows along the west side, the logic fills the rest
of the core, and the north-east corner is kept free for the SoC. The target is
52% utilization at the end of the flow, measured as standard-cell plus macro
area over the core area less the keep-out.

``flow/floorplan.tcl`` derives the die from the netlist each time it runs.
Buffers from synthesis are removed first, because repair sizes the nets again
after placement. The cell area is then raised by the scan replacement of each
flop and by the repair allowance g, which is the growth of the cell area from
the scan netlist to the final database:

.. math::

   A_{final} = (A_{cells} + N_{flops}\,(A_{scan} - A_{flop}))\,(1 + g)

   \frac{A_{final} + A_{macros}}{A_{core} - A_{keep\text{-}out}} = 0.52

The scan flop sg13g2_sdfrbpq_1 takes 63.50 um2 against 48.99 um2 for
sg13g2_dfrbpq_1. The allowance is the growth measured in run release-07.
The netlist of the frozen RTL holds 750,476 um2 of cells and 7,887 flops at
synthesis (record release-02, section 1), and the scan replacement adds
114,481 um2, a scan netlist of 864,957 um2. The final database of
release-07 holds 1,078,140 um2 of standard cells (cotopaxi_unbd runs,
section 1) once the clock trees, the timing, hold, slew and port buffers and
the antenna diodes are in. The growth is 24.65%, so g = 0.2465 is used.

Release-07 itself was not floorplanned again. It began from the ECO
database of release-06, which had taken the routed databases of release-03
(records release-06 and release-07), so its die was sized by the floorplan
stage of release-03 with g = 0.175, the midpoint of an expected 15 to 20%.
Its final database measured 53.4% utilization, outside the tolerance of
1 point (record release-09, section 4).

With the die 1.5 times as wide as high, the core inset by the margins of
section 2 and the keep-out a fifth of the die width by a quarter of its
height, the equation is solved for the die height. The core height is then
rounded up to whole rows and the core width to the nearest whole number of
sites, and the keep-out is widened to the next site and row edge (section 3).

The planned figures are given in the table below. They were computed with
the die size lines of ``flow/floorplan.tcl``, run in OpenROAD on the netlist
figures of the frozen RTL, and are not measurements.

.. table:: Planned die, g = 0.2465, netlist of the frozen RTL

   ========================= ======================== ===================================
   Quantity                  Value                    Source
   ========================= ======================== ===================================
   Cells, buffers removed    47,300                   Record release-02, synthesis
   Cell area                 750,476 um2              Record release-02, synthesis
   Flops                     7,887                    All sg13g2_dfrbpq_1
   Scan replacement          114,481 um2              7,887 x 14.52 um2
   Cell area with allowance  1,078,169 um2            864,957 um2 x 1.2465
   Macro area                980,334 um2              Six 512x64 and one 512x32
   Core less keep-out needed 3,958,659 um2            Both areas over 0.52
   Core                      2,511.36 x 1,655.64 um   5,232 sites by 438 rows
   Die                       2,551.68 x 1,701.00 um   Ratio 1.5001
   Die area                  4,340,408 um2            Sign-off limit 4,345,000 um2
   Keep-out lower left       2,040.96, 1,273.86 um    Widened to the site and row grid
   Core less keep-out        3,959,496 um2            After rounding to rows and sites
   Planned final utilization 51.99%
   ========================= ======================== ===================================

Note that the rounding to 438 rows leaves only 682 um2 (0.08%) of scan
netlist area before the rule takes a 439th row. That row would give a die of
2,556.96 x 1,704.78 um (4,359,054 um2), over the sign-off limit, so any
growth of the netlist must be checked against the limit before a run.

.. note::

   Measured figures. Runs release-08 and release-09 were built at this die,
   both from a clean checkout, and kept the planned die of 2,551.68 x
   1,701.00 um and core less keep-out of 3,959,496 um2. The figures measured
   on their final databases by check-utilization and by the sign-off command
   are given below (records release-08, sections 3 and 4, and release-09,
   sections 3 and 4).

   .. table:: Measured die, g = 0.2465

      ========================= ================ ================
      Quantity                  release-08       release-09
      ========================= ================ ================
      Die area                  4.3404e+06 um2   4.34041e+06 um2
      Standard-cell area        1,070,783 um2    1,088,254 um2
      Measured utilization      51.80%           52.24%
      ========================= ================ ================

   The coordinates of release-08's outline, keep-out and macros are
   generated into the hand-off tables (cotopaxi_unbd hand-off tables, run
   release-08), which the integration datasheet includes in section 1
   (cotopaxi_unbd integration datasheet, section 1).

2. Grid
=======

The core is inset by 20.16 um east and west and 22.68 um north and south.
Across, 20.16 um is 42 sites of 0.48 um and 48 track pitches of 0.42 um. Up,
22.68 um is six rows of 3.78 um and 54 track pitches. Rows, tracks, macros
and pins therefore share one grid counted from the die origin. The tracks of
Metal1 to Metal5 follow the cells' grid, 0.48 um apart across and 0.42 um
apart up.

3. Keep-out
===========

The north-east corner, a fifth of the die width by a quarter of its height,
is reserved for the SoC. Its lower-left corner is moved outward to the next
site and row edge. No cell, wire, via or pin may lie there, so the keep-out
carries a placement blockage and a routing blockage on every routing and
cut layer (Metal1 to TopMetal2, Cont, Via1 to Via4, TopVia1 and TopVia2). A
halo of at least 20 um to the west and south of it is kept free of cells by
a second placement blockage, and rows are cut short at the halo so that fill
cannot be placed there later. The power grid stops at the keep-out.

The planned corner for the present die is given in section 1. The keep-out
and halo that a run has built are generated from its final database into
the outline table of the hand-off tables, whose title names the run
(cotopaxi_unbd hand-off tables, run release-08). The integration datasheet
includes that table in section 1 (cotopaxi_unbd integration datasheet,
section 1).

4. Macros
=========

The SRAM pins lie on the lower edge of their LEF abstract, on Metal2. In R0
they face south, in MX they face north. Each row turns its pins toward the
logic that drives it: the bottom row and the middle history row face north
into the core, and the top history row faces south into the channel between
the two history rows, which holds the drift search datapath.

Column 0 stands on the core's west edge, and each further column follows at
the macro width plus a 40 um channel (two 20 um halos), snapped up to the
site grid. The bottom row sits on the core's
lower edge, and the top row is placed as high as the core allows, snapped
down to the row grid. The middle row is 101 rows (381.78 um) below the top
row, which leaves 190.44 um clear for the search channel. A larger die
therefore widens only the space between the bottom row and the middle row,
where the frame side and the trackers sit. The macros are listed below by
column and row.

.. table:: Macro placement

   ============ ================================= ====== ====== ====== ========
   Instance     Macro                             Column Row    Orient Pins
   ============ ================================= ====== ====== ====== ========
   u_ring       RM_IHPSG13_1P_512x64_c2_bm_bist   0      Bottom MX     North
   u_frame      RM_IHPSG13_1P_512x64_c2_bm_bist   1      Bottom MX     North
   u_twiddle    RM_IHPSG13_1P_512x32_c2_bm_bist   2      Bottom MX     North
   u_history2   RM_IHPSG13_1P_512x64_c2_bm_bist   0      Middle MX     North
   u_history3   RM_IHPSG13_1P_512x64_c2_bm_bist   1      Middle MX     North
   u_history0   RM_IHPSG13_1P_512x64_c2_bm_bist   0      Top    R0     South
   u_history1   RM_IHPSG13_1P_512x64_c2_bm_bist   1      Top    R0     South
   ============ ================================= ====== ====== ====== ========

The coordinates that a run gives each macro are generated from its final
database into the macro table of the hand-off tables, whose title names the
run (cotopaxi_unbd hand-off tables, run release-08). The integration
datasheet includes that table in section 1 (cotopaxi_unbd integration
datasheet, section 1).

The macros are found by master and instance name pattern, placed FIRM on the
placement grid, and rows are cut 20 um around each of them.

5. Pins
=======

Signal pins are spread evenly within their edge's range, at most 10 um apart,
and snapped to the tracks of their layer. The ranges are given below.

.. table:: Pin ranges

   ====== ======= ================================================ ==========================================
   Edge   Layer   Range                                            Ports, in order
   ====== ======= ================================================ ==========================================
   West   Metal3  20 um above u_ring to 20 um below u_history2     s_axis_tdata[15:0], core_clk, core_rst_n,
                                                                   s_axis_tdata[31:16], s_axis_tuser,
                                                                   s_axis_tlast, s_axis_tvalid, s_axis_tready
   South  Metal2  20 um east of u_twiddle to the core's east edge  fabric_clk, fabric_rst_n, m_axis_tdata,
                                                                   m_axis_tlast, m_axis_tvalid,
                                                                   m_axis_tready, scan_en, test_mode,
                                                                   scan_in, scan_out
   ====== ======= ================================================ ==========================================

Buses are placed from bit 0 upward, west pins from south to north and south
pins from west to east.

6. Power grid
=============

The grid is built by ``flow/pdn.tcl`` on the nets VDD and VSS. The SRAMs'
VDD! and VDDARRAY! pins join VDD and VSS! joins VSS. The layers are listed
below.

.. table:: Power grid

   ========== ========== ============ ========================================= ===========================
   Layer      Direction  Width        Pitch and placement                       Connects to
   ========== ========== ============ ========================================= ===========================
   Metal1     Horizontal 0.44 um      On every row edge                         TopMetal1, by via stacks
   Metal5     Horizontal 2.0 um       52.92 um, pairs centred on rails          TopMetal1
   Metal5     Horizontal 2.0 um       15 um over each SRAM, 2.0 um apart        SRAM Metal4 pins, TopMetal1
   TopMetal1  Vertical   2.2 um       75.6 um, offset 13.6 um, 2.2 um apart     Block supply pins
   ========== ========== ============ ========================================= ===========================

The TopMetal1 straps are the block's supply pins, which the SoC reaches from
TopMetal2. Nothing of the block is drawn on TopMetal2, and the straps stop
short of the keep-out. The SRAMs' VDD! pins span only the 39 um next to
their pin edge, so the Metal5 pitch over the SRAMs is 15 um to cross them at
least twice.

The core's Metal5 straps tie the TopMetal1 straps together between the SoC's
feed points. They form a grid of their own (``mesh``) that joins TopMetal1
only. In the grid that holds the rails, each strap pair blocked the Metal1
to TopMetal1 via stacks of the rails within about 10 um of it, and pdngen
stopped with PDN-0179 for every pitch and alignment tried. A VSS strap is
centred on every fourteenth row edge, which carries a VSS rail, and a VDD
strap on the next row edge up. The rail stacks beneath a strap therefore
pass through metal of their own net, and every rail keeps its stacks. The
pitch of 52.92 um is fourteen rows, and the first pair stands on the second
and third row edges (offset 7.56 um). A pair on the core's lower edge was
cut in half there, and its TopVia1 cuts broke TV1.a (run route-01).

7. Routing layers
=================

Signals use Metal2 to Metal5 for routing, with Metal1 for pin access and the
rails. The block records Metal5 as its highest routing layer, matching the
specification's limit, and TopMetal1 carries only supply.

8. Scan
=======

Every flop becomes sg13g2_sdfrbpq_1 in ``flow/scan.tcl``, under its own name,
and every clock gate's SCE is tied to ``scan_en``. After global placement,
``flow/chains.tcl`` stitches eight chains balanced to within one flop. The
flops of each clock are ordered along horizontal bands 50 um high, alternately
west to east and east to west, core_clk first, so that at most one chain
passes from one clock to the other. A sg13g2_dllrq_1 lockup latch, open while
the launching clock is low, sits at that point. A flop whose output feeds only
the D pin of one flop of its own clock is followed by that flop, so
synchronizer stages stay together and no chain ends on a first stage. Each
``scan_out`` is driven by an AND of the chain's last flop and ``scan_en``, so
it stays low in functional mode.

9. Checks
=========

``scripts/check_floorplan.py`` reads the placed database and fails on any of
the items below. ``make floorplan-check-test`` plants a rotated macro and a
cell in the keep-out, using ``tests/cases/bad_floorplan.py``, and requires the
check to fail on each.

.. table:: Floorplan checks

   ===================== ==========================================================================
   Item                  Passes when
   ===================== ==========================================================================
   outline               Die width over height is 1.5 within 0.5%
   utilization           Cells other than buffers, raised by 24.65%, plus macros over the core less
                         the keep-out are 52% within 1 point, and placement's buffers fit within
                         the 24.65%
   keepout_*             The keep-out has a routing blockage on every routing and cut layer and a
                         placement blockage, and holds no instance, wire, via or pin
   keepout_halo          No cell lies within 20 um of the keep-out
   macro *               Each macro is found once, in its planned orientation, FIRM, inside the
                         core and on the placement grid
   macro_halos           Macros are at least 40 um apart
   pin_edges             Each signal port is on its planned edge
   signal_top_layer      The block's highest routing layer is Metal5
   signal_layers         Signal pins and wires lie on Metal1 to Metal5
   grid_layers           VDD and VSS wires lie on Metal1, Metal5 and TopMetal1 only, nothing on
                         TopMetal2
   supply_pins           VDD and VSS pins are on TopMetal1
   scan_flops            Every register is a scan flop
   scan_chains           Eight stitched chains from scan_in to scan_out hold every scan flop, and
                         their lengths differ by one flop at most
   ===================== ==========================================================================

The utilization tolerance allows about 0.2 points for each point by which a
run's growth differs from the 24.65% of release-07, and at most 0.3 points
for the rounding of the die to rows and sites. The placed database behind
release-07 was that of release-03, sized with g = 0.175 (section 1). No run
record gives what the utilization item projects on it. Its final database
measured 53.4% (record release-09, section 4).

The utilization of the final database is measured by check-utilization of
the own checks (cotopaxi_unbd own checks, section 9), with the same rule and
tolerance.
