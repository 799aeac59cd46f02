===============================================================================
cotopaxi_unbd mutant survivors
===============================================================================

1. Survivors
============

The mutant check of ``signoff`` (``make mutants``, default draw) catches 30 of
30 mutants over all modules and 16 of 20 control mutants, against bars of 26
and 14. The four control mutants below survive every run of the testbench.
The proof that ``signoff`` tries on each survivor is undecided within its time
limit, because each argument rests on an invariant of a state machine or of
other units, or on states thousands of cycles deep. The four stay listed as
survivors. No test is added for them, since sections 3 to 6 argue from the
RTL that none of them changes an output.

The survivors are listed in the table below, numbered as in
``mutants/mutants.csv`` of the mutants run.

.. table:: Survivors of the default draw

   ====== ============================================== ==============================================
   Number Register                                       Change
   ====== ============================================== ==============================================
   91     ``event_mid``, ``event_end`` of tracker 0      ``write_done`` into tracker 0 stuck at 1
   95     ``u_tracker_bank.u_symbol.accumulator``        ``fits`` inverted in the ``NORMALIZE`` clear
   97     ``u_peak_allocator.scan_finished``             set instead of cleared at ``search_start``
   99     ``u_history_store.u_history3.read_pending``    set after a write as well as after a read
   ====== ============================================== ==============================================

2. Output signatures
====================

2.1 Method
----------

``make mutant-signatures`` compares the outputs of each survivor with those
of the design. It is not part of CI. It first runs ``make mutants`` and
then ``scripts/mutant_signatures.py``, which works in
``build/mutant_signatures``. The script takes these steps:

1. It reads ``mutants.csv`` of that mutants run and fails unless mutants 91,
   95, 97 and 99 are listed as survived and mutant 31 as caught, each with
   the change text that the script's edit was written from.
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

Mutant 31 (``decision_bit`` stuck at 1, caught by the bench) is built and run
in the same way, and its signatures must differ from the design's. This
shows on every run of the target that the comparison can see a change.

The RTL edits are given in the table below.

.. table:: RTL edits of the mutants

   ====== ======================= ===============================================================
   Number File                    Edit
   ====== ======================= ===============================================================
   91     ``tracker_bank.sv``     ``.write_done`` of each tracker connected to
                                  ``write_done | (t == 0)``
   95     ``tracker_symbol.sv``   In ``NORMALIZE``, the two accumulator clears moved under
                                  ``!fits && (after_difference || (is_end && decided &&
                                  !pulling))``, the other assignments left as they are
   97     ``peak_allocator.sv``   ``scan_finished <= 1'b1`` in the ``search_start`` branch
   99     ``sram_512x64.sv``,     Parameter ``WRITE_STUCK``, set in ``u_history3`` only, with
          ``history_store.sv``    ``read_pending <= enable & ~(write & ~WRITE_STUCK)``
   31     ``tracker_symbol.sv``   ``write_bit`` taken as ``(state == BOOK) & 1'b1``
   ====== ======================= ===============================================================

The probe also counts two figures for each survivor, at the clock of the
mutated register. "Reached" counts the cycles in which the mutated term
differs from the design's. "Would change" counts those of them in which the
mutant would load another value into its register than the design does,
from the design's state. The counts are summed over the 36 runs of the
unmutated design.

2.2 Result
----------

``make mutant-signatures`` was run at commit 5a1d41d. The working tree held
uncommitted edits in ``flow/``, ``doc/``, ``scripts/checks.mk``,
``scripts/check_floorplan.py`` and ``signoff/cotopaxi_unbd.limits.toml``,
together with the new target and script themselves. ``rtl/``, ``tb/``,
``tests/cases/`` and ``design.json`` held no uncommitted edits, and the RTL
files, the bench top file and ``design.json`` had the hashes of the inputs of
the release-07 sign-off run. The mutants run (``signoff`` 1.6d) gave every
mutant the same verdict as release-07, and the target passed after
6 min 32 s::

    mutant 91 (survivor): signatures identical in 36 of 36 runs, different in 0, bench failed in 0
      in the design's runs the mutated term is reached in 1432131 cycles, and would load another value in 35049
    mutant 31 (caught): signatures identical in 24 of 36 runs, different in 12, bench failed in 12
      +test=sustained from zeros, line 27713: SIGNATURE core 436973 1 / SIGNATURE fabric 189993 1d00d800 1 1 00
    PASS mutant-signatures 5 mutants, 12 bench runs from 3 starts, 618903 signature lines of the design

The results for each mutant are given in the table below.

.. table:: Signatures of make mutant-signatures at 5a1d41d

   ====== ==================== =================== ============== ==================
   Number Signatures identical Bench runs failed   Reached        Would change
   ====== ==================== =================== ============== ==================
   91     36 of 36             0                   1,432,131      35,049
   95     36 of 36             0                   8,583          0
   97     36 of 36             0                   279            279
   99     36 of 36             0                   2,880          2,880
   31     24 of 36             12                  not counted    not counted
   ====== ==================== =================== ============== ==================

Mutant 31 changed the outputs in the acquisition, backpressure, ended and
sustained runs from every start, and the bench failed in those 12 runs.

With ``--survivors 31`` and a copy of the release-07 ``mutants.csv`` in which
mutant 31 was marked survived, the script failed as it should, with the
signatures of mutant 31 different in 12 of 36 runs.

2.3 Limits
----------

The comparison covers only the 12 bench runs from three starts. It shows
that the four survivors leave every output unchanged in those runs, not for
every input, and so it does not replace the arguments of sections 3 to 6.
Several points were not checked:

- Each edit is a reading of the change that ``signoff`` prints. The script
  checks the text of that change, but not that the edit equals the mutation
  that ``signoff`` makes in its own netlist.
- The builds use the kit's behavioural SRAM models, as the own checks do,
  and not the models of the ``signoff`` bench.
- Outputs are sampled once a cycle of their clock, so a change within a
  cycle that is gone by the falling edge is not seen.

3. Event flags of tracker 0 (91)
================================

A tracker loads ``event_mid`` and ``event_end`` from ``at_mid`` and
``at_end`` when it is armed, at the middle or end of a window, while it is
inactive, and when the symbol engine is in ``DONE`` with this tracker
selected. With ``write_done`` stuck at 1, tracker 0 loads them in every cycle
in which ``engine_tracker`` is 0, so a flag of tracker 0 that is set while the
engine works on tracker 0 drops a cycle later instead of at ``DONE``.

The symbol engine reads the flags only in ``IDLE``, where it takes the lowest
tracker with a flag set and stores its number and ``is_end``.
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
versions. In the runs of section 2 the mutant would have loaded other flag
values than the design in 35,049 cycles, and no output changed.

4. Accumulator clear in ``NORMALIZE`` (95)
==========================================

The mutant inverts ``fits`` for the accumulator alone. In ``NORMALIZE`` it
clears the accumulator while the working values do not fit, and leaves it as
it is on the way to ``PRODUCTS``, where the design clears it.

The accumulator is zero in every state except ``PRODUCTS``, ``RESULT``,
``DIVIDE`` and ``DIVIDED``. Reset clears it. ``RESULT`` clears it unless it
goes on to ``DIVIDE`` or ``DIVIDED``, ``DIVIDED`` clears it, ``ALIGN`` clears
it as it leaves, and ``IDLE``, ``LOAD``, ``NORMALIZE``, ``KEEP``,
``ALIGN_LOAD``, ``DIFFERENCE``, ``STORE``, ``BOOK`` and ``DONE`` do not write
it. Both ways into ``NORMALIZE``, from ``LOAD`` and from ``DIFFERENCE``,
therefore start with zero, and every clear in ``NORMALIZE`` writes the zero
that is already there. The accumulator holds the same value in both versions
in every cycle. In the runs of section 2 the accumulator was zero in every
one of the 8,583 cycles in which the mutated clear was reached.

5. ``scan_finished`` at the start of a search (97)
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

6. ``read_pending`` of history macro 3 (99)
===========================================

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
