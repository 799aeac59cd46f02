===============================================================================
release-01: make signoff from a clean clone, stopped in the ECO stage
===============================================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit de955b1 (RTL of
0c3dbc8, LANES = 2), with ``build/`` linked to an empty folder. The clone
was brought to 261a68c and ced3dca while it ran (ECO stage and bench only,
no input of an earlier stage). Synthesis through placement took 10 minutes,
the tree 13, global routing 13 and detailed routing 39, while a CI run
shared the machine.

.. table:: Results by stage

   ========= ==================== ============ ============ =========== ===========
   Stage     Parasitics           Setup WNS    Setup TNS    Hold, fast  Hold, slow
   ========= ==================== ============ ============ =========== ===========
   place     placement            +0.070       0.000        -0.188      -
   cts       placement            -0.290       -0.290       +0.025      +0.021
   grt       global route, before -0.754       -82.294      -0.108      -
   grt       global route, after  -1.249       -4.195       -0.000      +0.100
   route     none (section 4)     +1.019       0.000        -0.431      -0.992
   ========= ==================== ============ ============ =========== ===========

Times are in ns at the slow corner for setup. Global routing left no
overflow (21.47% of the tracks used), and detailed routing ended with no
violation after one antenna round.

2. Clock gate of the stream parser
==================================

After repair at global route the worst path ran from ``s_axis_tuser[0]``
through a hold delay cell on the port net and the parser's due-hold logic
to the enable of the parser's clock gate::

    3.500    7.443 v input external delay
    1.111    8.739 v hold25900/X (sg13g2_dlygate4sd3_1)
    0.002   11.018 v u_stream_parser.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
    1.648   10.343   clock network delay (propagated)
            -1.249   slack (VIOLATED)

The gate is clocked 2.3 ns ahead of the registers, so an enable that
follows the port has 2.3 ns less than the port's budget allows. The RTL of
commit 2014e86 puts the skid buffer and tready on the free clock and opens
the gate only for a word in the head register or a read. On extracted
parasitics this path had slack again, but it depends on where hold repair
puts its delay cells, so the fix stands.

3. ECO
======

On what the stage took for extracted parasitics (section 4) every SRAM led its registers by 0.25 to 0.44 ns, so
no SRAM clock moved::

    eco: u_history_store.u_history0.u_macro   registers  176 at 2.688  pin 2.436  ahead 0.252  levels 0
    eco: u_input_ring.u_ring.u_macro          registers  261 at 2.704  pin 2.431  ahead 0.273  levels 0

Repair inserted 2 fanout buffers and 502 hold buffers, and found no setup
violation. The stage then reported ``58831 nets rerouted``: the SRAM loop
reused the variable that held the snapshot of cells before the repair, so
no cell was locked during legalization and every net lost its wires.
Commit 707d994 renames it. The run was stopped during that full reroute, to
leave the cores to run release-02. Not run: fill, GDS, views, the sign-off
run and the own checks.

4. Correction: the ECO figures carry no wire parasitics
=======================================================

The ECO row above is not on extracted parasitics. The ECO
stage of this run called ``extract_parasitics``, which fills the database's
RC network, but timing reads parasitics only from a SPEF or from
estimates: after ``extract_parasitics`` alone every net has zero wire
capacitance (probe eco-01 in this folder), so setup, hold and the SRAM
leads of that row were computed with pin loads only. Commit eb4fb89 writes the extraction to a SPEF and
reads it back (section ECO of the flow description).
