===============================================================================
cotopaxi_unbd mutant survivors
===============================================================================

1. Survivors
============

The mutant check of ``signoff`` (``make mutants``, default draw) was run on
the present RTL, and its ``mutants.csv`` is the draw described here. It
passed its bars, with six mutants left alive by the testbench: one over all
modules (24) and five controls (90, 91, 92, 99 and 101).

Mutant 24 makes the frequency sum of tracker 4 take the carry of the previous
sample's top digit into digit 0. With a falling drift that carry is set in
nearly every sample, so the NCO frequency runs one unit a sample ahead of the
design's and the mixer phase drifts away quadratically. It can change the
outputs, and the tracker bank unit test ``tracker_falling`` now kills it
(section 2.4). It is no longer counted as a survivor.

The five survivors below cannot change an output. Each is argued from the RTL
in sections 4 to 8, and their outputs are compared with the design's in
section 2. Numbers are those of ``mutants/mutants.csv`` of the mutants run.

.. table:: Survivors of the default draw

   ====== ============================================== ==============================================
   Number Register                                       Change
   ====== ============================================== ==============================================
   90     ``u_tracker_bank.u_symbol.turn_sum``           loaded with ``lean_sum`` outside ``LEAN`` too
   91     ``u_peak_allocator.skipped``                   cleared at ``search_start`` in every state
   92     ``event_mid``, ``event_end`` of tracker 0      ``write_done`` into tracker 0 stuck at 1
   99     ``u_peak_allocator.scan_finished``             set instead of cleared at ``search_start``
   101    ``u_history_store.u_history3.read_pending``    set after a write as well as after a read
   ====== ============================================== ==============================================

With the tracker RTL of the full-turn chains (tracker arithmetic, section
7.1.7), the same draw's mutants 90 and 92 are caught as well, 90 by the
``resets`` run and 92 by the ``edges_b`` run of the testbench, so three
survivors are left, 91, 99 and 101 (the mutant check of ``.ci/run`` on
8d50d28). The arguments of sections 4 to 8 and the signatures of section 2
were made on the RTL before that change, and ``make mutant-signatures``,
which expects 90 and 92 to survive, was not run on the present RTL.

Mutants 92, 99 and 101 make the same changes as mutants 91, 97 and 99 of
an earlier draw, whose arguments are kept. Mutant 95 of that draw (the
accumulator clear in ``NORMALIZE``) and mutant 31 of the draw before this
one (``present_bin`` of tracker 5 never reset, section 3) are not in this
draw, and mutant 24 makes the change of that draw's mutant 5.

2. Output signatures
====================

2.1 Method
----------

``make mutant-signatures`` compares the outputs of each survivor with those
of the design. It is not part of CI. It first runs ``make mutants`` and
then ``scripts/mutant_signatures.py``, which works in
``build/mutant_signatures``. The script takes these steps:

1. It reads ``mutants.csv`` of that mutants run and fails unless mutants
   90, 91, 92, 99 and 101 are listed as survived and mutant 102 as caught,
   each with the change text that the script's edit was written from.
2. It copies the RTL of ``design.json`` once for the design and once for
   each mutant, and applies the mutant as an edit of the copy (table below).
   An edit whose original text is not found exactly once fails the run.
3. It builds each copy with the testbench under Verilator, with the kit's
   behavioural SRAM models, and a probe that prints every top-level output
   at the falling edge of its own clock whenever it changes, together with
   that clock's cycle count and the final cycle counts.
4. It runs the 12 bench runs of ``design.json`` on every build, each from
   three starts of the variables that reset does not set (zeros, ones, and
   a random draw with seed 1), and compares the printed lines of each run
   with those of the design.

Mutant 102 (the quantizer's buffer never written, caught by the bench) is
built and run in the same way, and its signatures must differ from the
design's. This shows on every run of the target that the comparison can see
a change. Mutant 27 (``decision_bit`` stuck at 1), the control of the
earlier draw, is not used, because it now stops the simulation at the
assertion "decision during the coarse search" of ``tracker.sv``, and the
script takes a run that stops as an error.

The RTL edits are given in the table below.

.. table:: RTL edits of the mutants

   ====== ======================= ===============================================================
   Number File                    Edit
   ====== ======================= ===============================================================
   90     ``tracker_symbol.sv``   ``turn_sum <= 13'(lean_sum)`` under ``1'b1`` instead of
                                  ``state == LEAN``
   91     ``peak_allocator.sv``   ``skipped <= 1'b0`` on ``search_start`` after the state case
   92     ``tracker_bank.sv``     ``.write_done`` of each tracker connected to
                                  ``write_done | (t == 0)``
   99     ``peak_allocator.sv``   ``scan_finished <= 1'b1`` in the ``search_start`` branch
   101    ``sram_512x64.sv``,     Parameter ``WRITE_STUCK``, set in ``u_history3`` only, with
          ``history_store.sv``    ``read_pending <= enable & ~(write & ~WRITE_STUCK)``
   102    ``quantizer.sv``        Buffer write under ``1'b0`` instead of ``lane == 4'(index)``
   ====== ======================= ===============================================================

The probe also counts two figures for each survivor, at the clock of the
mutated register. "Reached" counts the cycles in which the mutated term
differs from the design's. "Would change" counts those of them in which the
mutant would load another value into its register than the design does,
from the design's state. The counts are summed over the 36 runs of the unmutated design.

2.2 Result
----------

``scripts/mutant_signatures.py`` was run directly on the ``mutants.csv`` of
the mutants run of CI's bench step in ``build/signoff/ci_bench``, without
running ``make mutants`` again, at commit 502081b, whose RTL is that of the
mutants run. It passed::

    mutant 90 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 5858268 cycles, and would load another value in 2794341
    mutant 91 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 644319 cycles, and would load another value in 0
    mutant 92 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 1091286 cycles, and would load another value in 35937
    mutant 99 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 279 cycles, and would load another value in 279
    mutant 101 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 2880 cycles, and would load another value in 2880
    mutant 102 (caught): signatures identical in 6 of 36 runs, different in 30, bench failed in 30
    PASS mutant-signatures 6 mutants, 12 bench runs from 3 starts, 618927 signature lines of the design

The results for each mutant are given in the table below.

.. table:: Signatures of mutant_signatures.py on the present draw

   ====== ==================== =================== ============== ==================
   Number Signatures identical Bench runs failed   Reached        Would change
   ====== ==================== =================== ============== ==================
   90     36 of 36             0                   5,858,268      2,794,341
   91     36 of 36             0                   644,319        0
   92     36 of 36             0                   1,091,286      35,937
   99     36 of 36             0                   279            279
   101    36 of 36             0                   2,880          2,880
   102    6 of 36              30                  not counted    not counted
   ====== ==================== =================== ============== ==================

For mutant 90 "would change" counts every cycle in which ``turn_sum``
differs from ``lean_sum``, almost all of them outside ``BOOK`` where no
reader uses the register.

With ``--survivors 102`` and a copy of ``mutants.csv`` in which mutant 102
is marked survived, the script failed as it should::

    FAIL mutant-signatures 1 mutants, 12 bench runs from 3 starts, 618927 signature lines of the design

with the signatures of mutant 102 different in 30 of 36 runs.

2.3 Limits
----------

The comparison covers only the 12 bench runs from three starts. It shows
that the five survivors leave every output unchanged in those runs, not for
every input, and so it does not replace the arguments of sections 4 to 8.
Several points were not checked:

- Each edit is a reading of the change that ``signoff`` prints. The script
  checks the text of that change, but not that the edit equals the mutation
  that ``signoff`` makes in its own netlist.
- The builds use the kit's behavioural SRAM models, as the own checks do,
  and not the models of the ``signoff`` bench.
- Outputs are sampled once a cycle of their clock, so a change within a
  cycle that is gone by the falling edge is not seen.

2.4 Mutant 24 and the falling-drift test
----------------------------------------

``tests/unit/tracker/run_bank.py`` now compares the NCO frequency word of
every tracker that is active in both the bank and ``model/tracker.py`` every
2,048 samples, after the slots of the samples sent have ended. Its option
``--falling`` runs the staggered plan with every line above 16, so that each
burst has a falling drift, and ``--rtl`` builds the bank from another copy of
the sources. ``tests/unit/run.sh`` runs it as ``tracker_falling``.

Mutant 24 was applied to a copy of ``rtl/`` in ``build/scratch/m24`` as
``((slot_digit == 3'd0) & (NUMBER != 3'd4)) ? 2'd0 : frequency_carry``. The
results are given in the table below.

.. table:: run_bank.py --seed 5 --falling

   ========== ============================ ================== ===========
   RTL        NCO words compared           NCO mismatches     Verdict
   ========== ============================ ================== ===========
   design     228                          0                  PASS
   mutant 24  228                          27, all tracker 4  FAIL
   ========== ============================ ================== ===========

The first mismatch of the mutant was
``tracker 4: NCO frequency 43b1e298 at sample 4096, model 43b1dc5d``, 1,595
units after the arming at sample 2500, one unit a sample. The records of the
mutant still matched the model in this run, so the NCO check is what kills
it.

3. ``present_bin`` of tracker 5 without reset (31 of the earlier draw)
======================================================================

This mutant is not in the present draw, and its argument is kept for a
draw that holds it. The mutant leaves ``present_bin`` of tracker 5 at its
power-up value, or at the bin it held before a core reset, where the design
clears it to 0.

``present_bin`` reaches only the allocator, as ``tracker_bin``, where it is
read in the near check. ``near_now`` is ``occupied[tracker_index]`` AND the
distance test, and ``occupied`` is ``busy | assigned``. Reset clears
``active``, ``releasing`` and ``assigned``. ``active`` is set only by
``arm``, ``releasing`` only from an active tracker, and ``assigned[5]`` only
in ``REPORT_TAIL`` of an arming of tracker 5, in the same cycle as
``arm_valid``. The bank passes ``arm_valid`` to the tracker without a
register, so ``present_bin`` is loaded with ``arm_bin`` on the same edge in
both versions. After that edge it follows ``arm_bin`` and ``next_bin``
alike, and ``next_bin`` does not depend on it. Tracker 5 is therefore
occupied only after an arming since the last reset, and from that arming on
the two versions hold the same bin. While it is not occupied the distance is
masked, also for an unknown bin in a four-state simulator.

4. ``turn_sum`` outside ``LEAN`` (90)
=====================================

The mutant loads ``turn_sum`` with ``lean_sum`` in every cycle that is not a
turn result, where the design loads it only in ``LEAN``. A turn result still
takes priority in both versions.

``turn_sum`` is read in two places:

- As ``write_search_value`` in the cycle after a turn result
  (``turn_pending``), when neither ``edge_write`` nor ``fine_write`` is set.
  In that cycle both versions hold the sum loaded by the turn result.
- As ``lean_next`` in ``lean_value``, which reaches the tracker only at
  ``BOOK`` of an end event while the coarse search gathers (``lean_write``
  without ``loop_book``). For the first end event after arming, and on a
  restart, the value written is 0 in both versions.

Every other end event that reaches ``BOOK`` while gathering passes
``DIVIDED`` with ``divide_error`` clear, and that state goes to ``LEAN``.
The design's ``turn_sum`` at ``BOOK`` is therefore ``lean_sum`` of the
``LEAN`` cycle, since no turn result follows ``LEAN`` in the same event (the
``lean_held`` assertion checks this). The mutant's is ``lean_sum`` of the
cycle before ``BOOK``, which is ``STORE``. ``lean_sum`` is formed from
``selected_lean``, ``power_positive`` and ``inner``, and none of them
changes between ``LEAN`` and ``BOOK``:

- ``selected_lean`` is part of the selected tracker's ``loop_high``, which is
  written only at ``BOOK``, and the selected tracker stays the same until
  ``IDLE``.
- ``power_positive`` is written only at the result of ``GROUP_DIFFERENCE``,
  which does not come after ``LEAN``.
- ``inner`` is written in ``LOAD``, at the result of ``GROUP_DIFFERENCE``,
  and in ``DIVIDE`` when neither ``divide_error`` nor ``divide_drift`` is
  set. The divisions after ``LEAN`` (coarse cross and drift) set one of the
  two first.

Both versions therefore write the same lean, and nothing else reads
``turn_sum``.

5. ``skipped`` cleared at any ``search_start`` (91)
===================================================

The mutant clears ``skipped`` on ``search_start`` in every allocator state,
where the design clears it only in ``IDLE``. The two differ only if
``search_start`` is set while the allocator is not in ``IDLE``.

``search_start`` is the registered ``search_go``, which needs ``alloc_busy``
low, and ``alloc_busy`` is set on the edge that registers ``search_start`` or
``row_skip``. It falls on the edge after ``alloc_done``, which is the
allocator's ``DONE`` state, and that edge takes the allocator to ``IDLE``.
The allocator leaves ``IDLE`` only on ``search_start`` or ``row_skip``, so
it is out of ``IDLE`` only while ``alloc_busy`` is set. A ``search_go`` in a
cycle with ``alloc_busy`` low therefore finds the allocator in ``IDLE``, with
no ``search_start`` or ``row_skip`` pending, and it is still in ``IDLE`` in
the next cycle, when ``search_start`` is seen. Both blocks are reset by
``core_reset_n``. The assertion "hop started while the allocator is busy"
checks the same condition in every simulation.

6. Event flags of tracker 0 (92)
================================

A tracker loads ``event_mid`` and ``event_end`` from ``at_mid`` and
``at_end`` when it is armed, at the middle or end of a window, while it is
inactive, and when the symbol engine is in ``DONE`` with this tracker
selected. With ``write_done`` stuck at 1, tracker 0 loads them in every cycle
in which ``engine_tracker`` is 0, so a flag of tracker 0 that is set while the
engine works on tracker 0 drops a cycle later instead of at ``DONE``.

The symbol engine reads the flags only in ``IDLE``, where it takes the lowest
tracker with a flag set and stores its number and ``is_end``. The tracker
itself reads them in ``urgent``, which is treated at the end of this
section.
``engine_tracker`` changes only there. The flags of the two versions agree in
every cycle in which the engine is in ``IDLE``:

- While ``engine_tracker`` is not 0, tracker 0 loads under the same
  conditions in both versions.
- While the engine works on tracker 0, the versions may differ, but at
  ``DONE`` both load ``at_mid`` and ``at_end`` of that cycle. An event that
  comes up during the work is lost in both, the design overwriting it at
  ``DONE``.
- In ``IDLE`` with ``engine_tracker`` at 0, a set flag of tracker 0 is taken
  in the cycle in which it is seen, since tracker 0 is the lowest number. A
  clear flag is set by ``at_mid`` or ``at_end`` in both versions, as both
  terms load the flags, and otherwise stays clear.

Everything else that the engine does follows from its stored tracker number
and ``is_end``, so the trackers and the records are the same in both
versions.

``urgent`` of tracker 0 holds the input while a flag is set and the window
position is 110 to 112 after an end event, or 509 to 511 after a middle
event. The flags differ only while the engine works on tracker 0, and
tracker 0, the lowest number, is taken at the first ``IDLE`` after its flag
is set. Its result is therefore written within the rest of one pass and its
own pass. A sample takes at least one slot of the bank, and 110 samples take
about 1,130 cycles at the fastest sample rate (tracker document, section
7.1.6), while the longest event of the bank tests took 153 cycles. The
position cannot reach 110 before ``DONE`` in the block, so ``urgent`` is 0 in
both versions in those cycles. This rests on that timing bound and not on a
proof. The unit test that holds the engine off its multiplier for 3,000
cycles can reach the difference, but a hold of that length cannot occur in
the block, where only the mixer products of the four pairs deny the
multiplier. In the runs of section 2 the mutant would have loaded other flag
values than the design in 35,049 cycles, and no output changed.

7. ``scan_finished`` at the start of a search (99)
==================================================

The mutant sets ``scan_finished`` at ``search_start`` instead of clearing it.
The first scan stop, at the end of the sixteen positions of group 0, writes
``scan_position == 1025``, which is 0 there, so the flag is wrong only from
``search_start`` to that stop.

The allocator reads ``scan_finished`` in two places:

- ``SEARCH`` ends on ``search_ended``, ``scan_finished``, an empty queue and
  no insertion. ``search_ended`` is cleared on entry to ``SEARCH`` and set
  only by ``search_done``, which the drift search gives with the results of
  group 63, 32,774 cycles after ``search_start`` (specification, section 6.1).
  The results of group 0 come after one group's sixteen passes of 32 rows,
  and its scan ends sixteen positions later. No ``search_done`` of an earlier
  search is still to come, since a search starts only once the allocator has
  sent every record of the hop before (specification, section 6, rule 4), and
  the allocator leaves ``SEARCH`` only after ``search_done``.
- ``scan_finished`` in ``SEARCH`` opens the allocator's clock gate. The extra
  cycles fall in ``SEARCH`` before group 0, with no group, no scan, an empty
  queue and no insertion. Every register of the allocator then keeps its
  value, ``queue_valid`` included, since nothing is found.

In the runs of section 2 the mutated term was reached at all 279 search
starts, and no output changed.

8. ``read_pending`` of history macro 3 (101)
============================================

The mutant sets ``read_pending`` of ``u_history3`` after a write as well as
after a read, so ``read_data`` takes the macro output in the cycle after a
write, where the design keeps the word of the last read.

The history store uses a macro's ``read_data`` only at ``high_capture``, into
``high_hold``, and at ``low_capture``, into ``window_data``. Each comes two
cycles after the read of that word, on the macro that ``capture_macro`` or
``output_macro`` names. That read is a cycle with the macro enabled and
``write`` low, since no history write meets a window read: a quantize waits
for the search before it (specification, section 6, rule 3). ``read_pending``
is therefore set in the cycle between in both versions, and ``read_data`` is
loaded from the same macro output. At every use both versions hold the same
word, and between uses ``read_data`` reaches no output. In the runs of
section 2 the mutant would load ``read_pending`` differently after each of
the 2,880 writes to the macro, and no output changed.

The ``signoff`` rule that sets aside changes of a RAM's idle pins and of
unused reads does not apply, because the change is in the capture register
after the macro, not at its pins.
