===============================================================================
cotopaxi_unbd design review
===============================================================================

1. Findings
===========

The findings below were raised against the plan before design work. Each
came with a failing case, and the specification carries each fix. The last
column names the testbench run (``+test=NAME``), the unit test or the flow
run that covers the finding.

.. table:: Review findings

   ===== ======== ================================================ =============================================================================== ===============================
   ID    Severity Failing case                                     Fix                                                                             Covered by
   ===== ======== ================================================ =============================================================================== ===============================
   DR-1  serious  A seed a bin off locks at a half-turn a symbol   Seed advanced by the line's drift; acquisition with a                           acquisition, sustained
                  and every bit comes out inverted                 frequency loop on Im(h2 h1*) of the half-symbol sums
   DR-2  serious  Symbol timing 256 samples off takes up to 256    Coarse timing search from arming: one move, of 128 samples for a phase change   acquisition, tracker bank
                  symbols to acquire                               inside the window or 256 samples later for one at its middle, then moves by     unit test (section 3)
                                                                   the imbalance measured across the window start (8 to 127 samples), and in
                                                                   track by one sample (specification, section 7.1.7)
   DR-3  serious  With samples back to back a report leaves        Frame side of a hop started just in time for its transform to end with the      sustained (FIGURE
                  0.82 ms after the frame's last sample            previous search; the ring takes new samples only in the slots before that       report_latency_cycles)
   DR-4  serious  Output FIFO pointers break after a reset of one  Two-way reset handshake, write pointer published at record                      resets
                  side, and a presented word is withdrawn          ends, presented word held until accepted
   DR-5  serious  After a core reset mid-packet, data words are    Two-bit TUSER with a header mark, discard to the next header                    resets, config
                  taken as headers
   DR-6  moderate An ended burst is detected again from the        Recent sum over the newest four rows with its own threshold                     ended
                  history and seeds a tracker
   DR-7  moderate Reports dropped under 0.2 us of backpressure     Records wait for room, backpressure reaches the input                           backpressure
   DR-8  moderate A coefficient packet straddles the start of a    No load starts between a coefficient header and its end; config
                  load, so a hop uses a half-new window            hops due meanwhile are skipped
   DR-9  moderate Twelve multipliers and about 36,000 cells do not Six shared multipliers; die derived from the measured area                      first synthesis and placement
                  fit the outline                                                                                                                  records in runs/
   DR-10 minor    LANES = 3 gives 22,528 search cycles, not        Search cycles stated as 64 x ceil(32/LANES) x 32                                sustained (FIGURE hop_cycles)
                  65,536/3
   ===== ======== ================================================ =============================================================================== ===============================

2. Cases from a second reading
==============================

A second reading of the plan against the requirements gave the cases below.
Each held for the plan as first written, and the specification now settles
it.

.. table:: Second reading

   ==== ======== ================================================ ============================================================== ===============================
   Case Severity Failing case                                     Fix                                                            Covered by
   ==== ======== ================================================ ============================================================== ===============================
   R-1  serious  A sample inside an open coefficient packet       A hop that falls due while a packet is open is skipped as an   config
                 makes a hop due, the load waits for TLAST and    empty row and its sample accepted; a header closes an open
                 TLAST waits behind the sample, so the input      packet as malformed
                 hangs
   R-2  serious  A core reset during a coefficient write can      A core reset clears both tables' loaded flags, and no hop is   resets
                 corrupt a twiddle that the user believes good    computed until both are loaded again
   R-3  serious  After a core reset the reader sees a cleared     The write pointer passes one more fabric register than the     resets
                 write pointer before the reset and sends a       reset indication, and no record starts while it is set
                 stale record
   R-4  moderate Timing acquisition spends its large steps on     The coarse move is made only at a window that shows a phase    acquisition, tracker bank
                 symbols without a phase change                   change, and that window's frequency correction is left out.    unit test (section 3)
                                                                  Decisions are sent once pull-in has lasted ``TRACK_ACQUIRE``
                                                                  symbols and the coarse search has ended
   R-5  moderate A reused tracker's records can be attached to    A tracker stays busy until its last bits and end of burst are  backpressure, sustained
                 the wrong burst under backpressure               in the FIFO, and starts only once its burst report is there
   ==== ======== ================================================ ============================================================== ===============================

3. Symbol timing
================

DR-2 and R-4 are answered by the coarse timing search of the tracker
arithmetic, section 7.1.7. It gathers the unit turns of up to eight windows,
can end early once the inner and edge sums agree, moves the window by a
half symbol, by 128 samples on its lean or not at all, and starts again on
opposed sums of a run of ones. Gated timing steps with half-turn votes
follow it. An earlier search, which moved on the imbalance of a single pair
of halves, followed the noise and decoded bursts well above it with bit
errors (record tracker-model-01).

The search is covered by the bench runs of the cases ``timing_clean`` (four
clean bursts at four symbol phases, every decoded bit checked) and
``timing_noisy`` (three bursts at about 10.7 dB Es/N0), by
``+test=acquisition`` (eight bursts at symbol phases 0 to 384), and by the
tracker bank unit test (``tests/unit/tracker/run_bank.py``), which compares
the RTL with the model record for record with stimulus seeds 5 and 7, the
aligned plan and a corrupted model record that must fail. The model's
figures are in the tracker arithmetic, sections 7.1.10 and 7.1.11.

4. Outline of release 1.2
=========================

The change of outline for release 1.2 (the die sized again by the floorplan
rule with the repair allowance measured in run release-11) was read against
the flow, the checks and the integration notes before the work began. The
cases below were found by that reading; each held for the repository of
release 1.1.

.. table:: Outline change

   ==== ======== ================================================ ============================================================== ===================================
   Case Severity Failing case                                     Fix                                                            Covered by
   ==== ======== ================================================ ============================================================== ===================================
   O-1  serious  The repair allowance was written in the          The targets and the allowance are written once, in             CI floorplan check on the die of
                 floorplan stage and in the floorplan check. With ``flow/floorplan.plan``, which the floorplan stage, the        release 1.2 (``make ci-flow``);
                 the new allowance in the flow alone, the check   floorplan check and the utilization check read; a bad plan     unit tests ``plan_*`` (both readers
                 scales the placed cells by the old 24.65% and    stops each reader                                              on five bad plans)
                 reads 53.4%, so CI fails on every landing
   O-2  serious  The keep-out follows the die: about 34 um west   The integration notes give the outline, keep-out, macros and   Comparison table of the hand-off
                 and 23 um south of release 1.1's, so a PLL       pins of release 1.2 beside release 1.1's and say that the      tables (``make handoff-tables``
                 placed on the published keep-out of release 1.1  SoC must take the new outline; the sentences on the straps     with the release-1.1 database)
                 overlaps the new block                           below the keep-out are generated from the grid
   O-3  moderate The planned die and the band of final cell area  The planned-die table is generated from the rule's own lines   Planned-die table of the floorplan
                 within which the measured figure stays in        (``size_die``, ``make planned-die``), marked as a plan, with   document; unit tests
                 52% +- 1 point were worked out by hand, and a    the band and the headroom to the next row; the generator       ``planned_die_*``
                 hand-made table can drift from the rule          stops when a run's die is not the rule's
   ==== ======== ================================================ ============================================================== ===================================

5. Band power registers of release 1.3
======================================

The plan of ECO 1 (the band power registers at 0x14 and 0x15, made on the
database of release 1.2) was read against the quantizer, the parser, the
testbench and the interface specification before the work began. The cases
below were found by that reading.

.. table:: Band power ECO

   ==== ======== ================================================ ============================================================== ===================================
   Case Severity Failing case                                     Fix                                                            Covered by
   ==== ======== ================================================ ============================================================== ===================================
   E-1  serious  A tap on each ``mean`` bit loads the quantizer's The only new load on a ``mean`` net is one sg13g2_buf_4 beside Slack of the ``mean`` paths before
                 trial subtractors, whose paths were among the    its flop, which drives the long wire; a net that would pass    and after in the ECO stage's
                 worst before repair (-0.78 to -0.93 ns at global the fanout limit hands its scan-chain load to the tap; every   report; setup and hold slack of the
                 route, record tree-02). A 1 mm branch adds about path through a touched net is repaired before the              ECO's sign-off run
                 0.24 pF and 1 ns at the slow corner              incremental route
   E-2  moderate ``M`` is not 0 when ``CONTROL`` is written but   The interface specification (section 3) and the                Enable test of the patched
                 only at the end of the enable flush, so a hop    specification (sections 5.4 and 6) say that the flush clears   testbench
                 already due can change it once more              ``M`` and that a hop already due can change it before
   E-3  moderate ``M`` was described as a noise floor from which  The register table calls ``M`` the mean bin power of the last  Register table of the interface
                 to set the detection threshold, but the codes    computed row with any signals in it, and says that the         specification
                 are relative to ``M`` already and ``M`` includes thresholds are not set from it
                 signal power
   E-4  moderate The testbench's register-read check expects 0 at The patched config run expects ``M`` from the model at 0x14    Config run of the patched testbench
                 0x14 after a computed hop, so the ECO's bench    and 0x15, and accepts either value only where a quantize can
                 fails on a correct design                        end before the read
   E-5  minor    HIGH, LOW, HIGH accepts a torn value when ``M``  The read rule repeats the sequence while the high halves       Read rule of the interface
                 changes twice, falling and rising, between the   differ or the sequence took longer than one search, since two  specification; HIGH-LOW-HIGH test
                 two reads of the high half                       changes are at least one search apart                          under backpressure in the patched
                                                                                                                                 testbench
   ==== ======== ================================================ ============================================================== ===================================

6. Tracker loops of the symbol timing mend
==========================================

The new timing search and frequency loops (tracker arithmetic, sections
7.1.2 to 7.1.11) were worked through with the model and the bank test after
the RTL had been brought to the model. The RTL matched the model in every
case compared (the bank test with seeds 5, 3 and 7, staggered and aligned,
and 60 plans with register settings at their extremes, bursts of all ones
and all zeros, releases during the search and held engines). The cases
below were found in the model. T-4 is mended in the tracker arithmetic,
T-3 in the RTL, the model and the tracker arithmetic, T-7 in part, and the
others are open. T-7 came from a study of narrower state widths that
measured the unchanged model on more bursts than section 7.1.10 had.

.. table:: Tracker loop review

   ==== ======== ================================================ ================================================= ==================================
   Case Severity Failing case                                     Fix                                               Covered by
   ==== ======== ================================================ ================================================= ==================================
   T-1  moderate A burst that opens with 16 ones, seed 0.5 bins   Open. At a restart, apply the drift estimate      Open; bursts that open with 8 to
                 above and its drift 1,024 units off: the search  when its products agree, then clear the drift     16 ones in the burst matrix
                 restarts with an agreeing drift estimate unused, sums (in the model, that burst then decodes
                 restarts again, and the tracker locks 4.1 bins   47 bits without error)
                 off (7 errors in 35 bits); with 12 ones and a
                 drift 256 units off, 17 errors in 46 bits
   T-2  moderate Past about one bin the first correction, taken   Open. A full correction of the sign of the cross  Open; the burst matrix, with its
                 as the tangent of the mean turn, shrinks: a      product when the chosen sum's dot product is      pass count raised (688 of 720 in
                 mean turn of 160 degrees moves the NCO 0.19      negative                                          the model with the fix)
                 bins, and the burst decodes 6 errors in 22 bits
   T-3  minor    ``TRACK_MAX_SYMBOLS`` lowered to 20 while a      Release when the count is at or above a limit     Case max_lowered of the patched
                 tracker has decided 39 symbols: the count never  other than 0, in the RTL and the model, for the   testbench (``ended`` run)
                 equals the limit again, and the tracker runs     ``TRACK_LOSS`` count too (tracker arithmetic
                 until the release of the flush (82 symbols)      7.1.8)
   T-4  minor    Two sections numbered 7.1.3, three widths of     Heading, widths (13, 2 and 3 bits) and the run    Tracker arithmetic
                 section 7.1.2 unlike the RTL's, and the 911-     named in the tracker arithmetic
                 cycle figure without its run
   T-5  minor    ``TRACK_ACQUIRE`` below 9 leaves no pull-in      Open. State the least usable value in section     Open; a sweep of ``TRACK_ACQUIRE``
                 after a full search: at 1, a seed 1.25 bins off  7.1.1, or count pull-in from the search's end     in the burst matrix
                 locks falsely (30 errors in 55 bits)
   T-6  minor    The loss floor is an absolute level: a burst of  Open. State the input scaling that the reset      Open; a level sweep in the burst
                 amplitude 200 in noise of 100 (33 dB Es/N0) is   floor assumes, or make the floor relative         matrix
                 released for loss after 8 symbols
   T-7  serious  At 12 dB Es/N0, 1,000 bursts seeded on the       In part. The halved drift step of rule 4 needs    Bank tests ``tracker_noisy_sign``
                 carrier: 42 errors in 102,872 bits (4.1e-4),     the sign of the first correction, and in track a  and ``tracker_noisy_fold``; case
                 with one burst lost; half a bin and one row      decided error at the quotient limit gives way to  noisy_drift (a listed miss); open
                 off, 6 lost (2.4e-3)                             a pair error of the other sign (tracker           for the rest, tracker arithmetic
                                                                  arithmetic 7.1.5 and 7.1.7). Open for             7.1.10, 1,000 bursts a point
                                                                  acquisitions that lag in the pull-in (8.3e-4
                                                                  half a bin and one row off)
   ==== ======== ================================================ ================================================= ==================================

7. Acquisition of strong and far-drifting bursts
================================================

The two cases below were found at the ports of the top level after the
tracker loops of section 6 were in the RTL. Run acquisition-01 records the
studies. A-2 is mended in the tracker arithmetic (section 7.1.7, the drift
learned during the coarse search) but for one burst of the second burst
matrix (section 7.1.11), and A-1 is
open. Run acquisition-02 studied a further tracker change and plateau and
drift-line rules on development branches, and runs acquisition-03 to
acquisition-05 more variants of the tracker loops and of the peak and
drift-line rules. Of these the sign test of rule 4, the pair error in track
(T-7) and the full-turn chains of the coarse search (A-2) are in this
design.

.. table:: Acquisition review

   ==== ======== ================================================ ================================================= ==================================
   Case Severity Failing case                                     Fix                                               Covered by
   ==== ======== ================================================ ================================================= ==================================
   A-1  serious  Two bursts 20 dB above the noise, drifting       Open. The middle of the plateau decodes these     Case plateau_seed of the patched
                 2,048 units: the codes saturate over bins 70 to  bursts but loses more bursts of random drift       testbench (``acquisition`` run),
                 77, the best sums form a plateau from bin 72,    (32 of 96 against 26 at 20 dB), because line 0     a listed miss; run acquisition-01
                 and the lowest bin seeds the tracker 2.8 bins    seeds 2,048 units on early hops and the lowest
                 below the carrier (2 errors in 19 bits)          bin partly offsets it
   A-2  serious  Clean bursts without drift found at hop 1,       The drift learned during the coarse search from   Cases tied_drift (``enable`` run)
                 where every line ties and line 0 arms each       runs of full-turn products, with the run-up of    and tied_drift_far (``edges_b``
                 tracker 2,048 units off: a burst is released     the learned step left out when the carrier        run) of the patched testbench;
                 for loss after 22 symbols without a bit          already turns the other way (tracker arithmetic   bank tests ``tracker_drift_off``,
                                                                  7.1.7): seed_drift_far.py 0 of 400 lost and the   ``tracker_drift_learned``; unit
                                                                  burst matrix 720 and 719 of 720 (run              test ``model_bursts``
                                                                  acquisition-05)
   ==== ======== ================================================ ================================================= ==================================
