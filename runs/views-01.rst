===============================================================================
views-01: hand-off views judged as a hardened block
===============================================================================

1. Run
======

The sign-off command has no view items for a block configuration. It
judges a block's views where a top uses the block as a hardened macro, so
``integration/`` holds a minimal top, ``cotopaxi_shell``, that places the
block from its views, buffers every port, joins the block's TopMetal1
straps from TopMetal2 and routes every signal from the abstract's pins
(``make shell-check``). The groups macros, corners and levels judge the
views, and placement, grid, routing, antenna, parasitics, electrical,
structure and constrained judge the top built from them.

Both runs below used release-09's final database and its block sign-off
report (verdict FAIL on clocks), 4 threads. The views of the second run
were written by ``flow/views.tcl`` of the commit that adds this record, in
its five sessions (slow, typ, fast, func, shift), each run by hand with
the recipe's environment into a scratch folder, because ``make views`` on
a kept run's folder would rebuild its stages.

2. Views as handed off in release-09
====================================

The views of release-09 had no typical-corner Liberty, which the corners
check of a top needs for power and clock slew. Every timing group errored
on it:

.. code-block:: text

   ERROR corners      0 of 1 items passed, 0 s
           error run: corner typ_1p20V_25C: there is no file .../cotopaxi_unbd_typ.lib
   ERROR macros       6 of 7 items passed, 2 s
   PASS  antenna      1 of 1 items passed, 1 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of cotopaxi_unbd
   SIGNOFF FAIL cotopaxi_shell (not signed off): 4 passed; failed: structure, macros, corners,
   parasitics, electrical, constrained, levels

Reading the models and the abstract showed three more faults. The model
was written under the func constraints, whose case analysis left
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` without arcs, so
a SoC could not time scan shift through it. The abstract had no antenna
areas, and the Liberty pins had no ``max_transition`` or
``max_capacitance``, with VDD and VSS as plain input pins.

3. Fix
======

``flow/views.tcl`` now writes a typical model and SPEF in a session of
their own, removes the case analysis on the test ports before the model is
written, gives every pin its limit and the supplies ``pg_pin`` groups, and
writes ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin of
the abstract (hand-off views, flow document section 7). The shell's
constraints give ``scan_out`` an output delay in the func mode and hold the
block's constant output ``m_axis_tdata[31]`` by case analysis.

.. code-block:: text

   views: .../cotopaxi_unbd_slow.lib has arcs on all 18 scan and test ports, limits on 94 pins, pg_pin VDD and VSS at 1.08 V
   views: .../cotopaxi_unbd.lef has antenna data on 94 signal pins, gate area 0.1092 to 2.1762 um2 on inputs
   views: .../cotopaxi_unbd.lef obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 outside the keep-out (2040.96 1273.86 2551.68 1701); supply pins VDD 33, VSS 34 on TopMetal1

   PASS  structure    6 of 6 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 1 s
   PASS  placement    3 of 3 items passed, 1 s
   PASS  parasitics   3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 1 s
   PASS  grid         7 of 7 items passed, 1 s
   PASS  corners      12 of 12 items passed, 1 s
   PASS  constrained  19 of 19 items passed, 2 s
   PASS  routing      6 of 6 items passed, 2 s
   PASS  macros       7 of 7 items passed, 2 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cotopaxi_unbd: .../release9_build/signoff/full/report.json says FAIL

levels fails because the block's own run said FAIL. It needs a block run
that says PASS on the same GDS and RTL.

``scripts/compare_models.py`` compared the old and new model of each
corner. The 74 func pins other than the resets keep their arcs, with a
worst change of 0.016% (slow) and 0.005% (fast). The raw resets take their
test-mode arcs, in which they reach every flop past the reset
synchronizers, and their setup arcs gain a fall table:

.. table:: Setup arcs of the raw resets, rise table, before and after

   ============== ========= ============ ============
   Pin            Corner    release-09   views-01
   ============== ========= ============ ============
   core_rst_n     slow      -3.141 ns    2.043 ns
   fabric_rst_n   slow      -0.910 ns    1.069 ns
   core_rst_n     fast      -1.347 ns    0.678 ns
   fabric_rst_n   fast      -0.419 ns    0.396 ns
   ============== ========= ============ ============

This is pessimistic in the func mode, where the resets are asynchronous
and synchronized inside the block. Keeping the func arcs with only the scan
arcs added would have left the resets optimistic in shift.

4. Not checked
==============

- drc and lvs of the shell and slack, for the reasons in ``integration/shell.mk``.
- The antenna data holds gate and diffusion areas only, with no metal area
  of the block's own wires from the pin to the gate.
- The own check that an output has driver diffusion was not seen to fail.
  The checks that an input reaches a gate and that every scan and test port
  has an arc each stopped a session on a planted fault (a disconnected
  input cell, and the case analysis left in), in scratch copies.
- A SoC-level router other than OpenROAD's has not read the abstract.
