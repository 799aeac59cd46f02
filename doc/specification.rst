===============================================================================
cotopaxi_unbd specification
===============================================================================

1. Design
=========

cotopaxi_unbd is an ultra-narrowband burst detector and tracker for the
receive SoC of a satellite IoT payload. The SoC's digital front end feeds it a
complex band of 51.2 kS/s. The block finds drifting 100 bps DBPSK bursts under
100 Hz wide and demodulates up to eight of them at once. It is hardened flat on
IHP SG13G2 as one level, ``cotopaxi_unbd``, with seven SRAM macros, at 115 MHz
at the slow corner (1.08 V, 125 C).

The main sizes follow from the sample rate. A bin of the 1,024-point transform
is 50 Hz wide, a hop is 512 samples (10 ms), and a symbol is also 512 samples,
so one symbol lasts one hop. A line of the drift search spans 32 hops and
shifts by at most 8 bins, which covers drifts up to about 1.25 kHz/s.

The data flow is a two-stage hop pipeline followed by the trackers:

1. The stream parser splits the input stream into samples and configuration
   packets.
2. The frame side loads the newest 1,024 samples from the input ring, applies
   the window and runs the transform in the frame memory.
3. The history side quantizes the spectrum into a row of four-bit codes,
   stores it in the history, runs the drift search over the newest 32 rows and
   hands the strongest peaks to free trackers.
4. Eight trackers mix, integrate and decide each burst symbol by symbol.
5. Records (decoded bits, burst reports, end of burst, hop status, register
   read data) leave through an asynchronous FIFO on the fabric clock.

The ports, registers, packets and records are specified in the interface
specification. The bit-exact reference model in ``model/`` implements every
numeric rule of section 5 and section 6.

2. Clocks, resets and modes
===========================

The block has two clocks, each from its own port. They are asynchronous in
functional mode and come from one tester source in shift mode.

.. table:: Clocks

   ============ =========== ============ ============ ================= ================
   Clock        Port        func period  shift period Setup uncertainty Hold uncertainty
   ============ =========== ============ ============ ================= ================
   core_clk     core_clk    8.695 ns     40 ns        260 ps            50 ps
   fabric_clk   fabric_clk  20 ns        40 ns        600 ps            50 ps
   ============ =========== ============ ============ ================= ================

Each domain has an active-low reset port, ``core_rst_n`` and
``fabric_rst_n``. A reset is asserted asynchronously and released through a
two-stage reset synchronizer (``reset_sync``) in its own domain. With
``test_mode`` high the synchronizer is bypassed, so the tester drives the
reset directly.

Two modes are timed. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 25 MHz. Every constraint file sets
5% OCV derates on cells and nets, early and late.

2.1 Reset of one domain
-----------------------

A core reset alone clears every core register, both coefficient tables'
loaded flags, the row valid bits and the trackers. The exceptions are the
read data registers of ``sram_512x64`` and ``sram_512x32``, which load only
after a read, and the FIFO storage (section 8). ``s_axis_tready`` is low from
the assertion of ``core_rst_n`` and rises at the third core clock edge after
its release, two edges for the reset synchronizer and one for the
``s_axis_tready`` register. The SRAM contents are not cleared. Because a
reset can arrive at any cycle, a write in progress to any macro can be
corrupted, so after a core reset both coefficient tables must be loaded again
before a hop is computed (interface specification, section 2.3).

A fabric reset alone clears the read side of the output FIFO and the output
port registers, and holds ``m_axis_tvalid`` low. The core keeps processing
samples. Records finished while the fabric side is in reset, and until the
FIFO handshake that follows its release has completed, are dropped and
counted. With ``fabric_clk`` at 50 MHz these are the records finished at most
56 core cycles after ``fabric_rst_n`` is released (RTL simulation, run
fabric-reset-01). The count is reported in the first hop status after the
fabric side is back.

The output FIFO is cleared by a two-way handshake, described in section 8.

3. Units
========

The RTL is one module per file, with the top ``cotopaxi_unbd``. ``LANES`` (2
to 4) is the only sizing parameter.

.. table:: Units

   ================= ======================================================= ================================
   Unit              Function                                                Main resources
   ================= ======================================================= ================================
   stream_parser     Input skid buffer, samples, configuration packets
   control_registers Register file, shadows loaded at each search start
   input_ring        Ring of 1,024 samples, hop due detection, sample index  u_ring
   frame_loader      Windowed load of the newest 1,024 samples               u_twiddle (window half)
   fft_engine        Ten radix-2 passes in place                             u_frame, u_twiddle, two mult_iso
   quantizer         Power, mean, four-bit codes, history words              fft_engine multipliers
   history_store     Four history macros, row slots, row valid bits          u_history0 to u_history3
   drift_search      Window register, LANES drift_lane instances, best line
   drift_lane        Aligns one line's window and accumulates 16 bins
   peak_allocator    Local peaks, top 16, tracker allocation, hop status
   tracker_bank      Eight tracker instances, sine table, four mult_iso
   tracker           NCO, mixer, integrate-and-dump, decision buffer
   tracker_symbol    Shared symbol engine: normalization, decisions, loops   tracker_bank multipliers
   output_arbiter    Record merging, drop counting during fabric reset
   output_fifo       Asynchronous FIFO, 16 words in flops, reset handshake
   hop_sequencer     Starts each stage, overlap rules of section 6
   ================= ======================================================= ================================

SRAMs, clock gates, synchronizers, reset synchronizers and multipliers are
used only through the wrappers ``sram_512x64``, ``sram_512x32``,
``clock_gate`` (sg13g2_slgcp_1 as instance ``u_cell``, test enable on
``scan_en``), ``sync_2ff`` and ``reset_sync`` (first stage register ``meta``,
second ``sync``) and ``mult_iso``. ``mult_iso`` registers its two 16-bit
signed operands only in a cycle with valid data and registers the 32-bit
product one cycle later, so its multiplier inputs never toggle without valid
data.

4. Memories
===========

The seven macros are the kit's single-port SRAMs. ``A_BIST_EN`` is tied low
and ``A_DLY`` high. Every read data bus is registered by flops placed at the
macro's pin edge with no logic in between, because the access time at the
slow corner takes most of the period. ``A_MEN`` is low when a macro is not
accessed.

.. table:: Macros

   ================ ================================== ==================================================
   Instance         Macro                              Contents
   ================ ================================== ==================================================
   u_ring           RM_IHPSG13_1P_512x64_c2_bm_bist    1,024 input samples, two a word
   u_frame          RM_IHPSG13_1P_512x64_c2_bm_bist    1,024 complex points of the transform, two a word
   u_twiddle        RM_IHPSG13_1P_512x32_c2_bm_bist    Words 0 to 255 twiddles, 256 to 511 window
   u_history0 to 3  RM_IHPSG13_1P_512x64_c2_bm_bist    32 rows of 1,024 four-bit codes, eight rows each
   ================ ================================== ==================================================

Sample ``n`` is held in ring word ``(n mod 1024) div 2``, in bits 31:0 for an
even ``n`` and 63:32 for an odd one, with I in the low 16 bits of the half.
A write uses the bit mask of its half.

Frame position ``p`` is held in frame word ``p div 2``, even positions in bits
31:0, with the real part in the low 16 bits.

Twiddle word ``k`` (0 to 255) holds C[k] in bits 15:0 and S[k] in bits 31:16,
the cosine and the negated sine of 2πk/1024 in Q1.15. Word ``256 + m`` (m = 0
to 255) holds window coefficients w[2m] in bits 15:0 and w[2m+1] in bits
31:16, Q1.15.

Row slot ``s`` (0 to 31) lives in history macro ``s mod 4`` at addresses
``(s div 4) x 64`` to ``(s div 4) x 64 + 63``, so that consecutive rows are in
different macros. Word ``w`` of a row holds bins ``16w`` to ``16w + 15``, bin
``16w + i`` in bits ``4i + 3`` to ``4i``.

5. Signal processing
====================

Every rule below is bit-exact. ``sat16`` clamps to -32,768 .. 32,767. ``>>`` is
an arithmetic shift (floor). Bin arithmetic is modulo 1,024.

5.1 Samples and frames
----------------------

Samples are numbered from 0 in the order they are written to the ring, from
the moment the ``enable`` bit is set. Hop ``h`` uses the frame of samples
``512h`` to ``512h + 1023``, so its last sample is ``E(h) = 512h + 1023``.
Hop ``h`` falls due when sample ``E(h)`` is taken into the ring (interface
specification, section 2.1).

5.2 Window
----------

The window is symmetric, ``w[1023 - m] = w[m]``. Frame position ``m`` (0 to
1,023) holds the windowed sample ``x[E(h) - 1023 + m]``, each of I and Q
computed as ``sat16((x * w + 2^14) >> 15)``.

5.3 Transform
-------------

The transform is a radix-2 decimation in frequency in place on the frame
``a[0..1023]``, in ten passes ``s = 0`` to ``9``. In pass ``s`` the half size
is ``h = 512 >> s``, and every position ``p`` with ``p & h = 0`` forms a
butterfly with ``p + h``. With ``A = a[p]`` and ``B = a[p + h]``, componentwise:

- in an even pass (s = 0, 2, 4, 6, 8), ``U = sat16(A + B)`` and
  ``D = sat16(A - B)``;
- in an odd pass (s = 1, 3, 5, 7, 9), ``U = sat16((A + B + 1) >> 1)`` and
  ``D = sat16((A - B + 1) >> 1)``, which halves with rounding half up.

The twiddle index is ``t = (p mod h) << s``. For ``t < 256`` the twiddle is
``W = (C[t], S[t])``. For ``t >= 256``, with ``u = t - 256``, it is
``W = (S[u], -C[u])``, where the negation saturates. Then
``a[p] = U`` and ``a[p + h] = D x W`` with

- real part ``sat16((Dr x Wr - Di x Wi + 2^14) >> 15)``,
- imaginary part ``sat16((Dr x Wi + Di x Wr + 2^14) >> 15)``.

After pass 9, bin ``k`` is at position ``bitrev10(k)``. The total scale is
1/32. The twiddle at ``t = 0`` is multiplied like any other.

5.4 Quantizer
-------------

Bin power is ``P[k] = Xr[k]^2 + Xi[k]^2``, an unsigned 32-bit value. ``M`` is
``floor(sum of P over the previous computed row / 1024)``, the mean bin power
of that row with any signals in it. The code of bin ``k`` is
``min(15, floor(4 P[k] / M))``, and 0 when ``M = 0``. ``M`` takes its new
value when the quantize of a computed hop ends. A skipped hop leaves ``M``
unchanged.

``M`` is 0 after a core reset. The flush that starts when ``enable`` is
cleared clears ``M`` at its end (section 6), not the write itself. A hop
already due can therefore change ``M`` once more before it reads 0, also when
``enable`` is set again during the flush. From release
1.4, ``M`` is read at ``BAND_POWER_LOW`` and ``BAND_POWER_HIGH`` (interface
specification, section 3). Release 1.2 returns 0 at both addresses.

5.5 History and drift search
----------------------------

Rows are numbered ``r = 0`` (oldest) to 31 (newest). A row slot whose valid
bit is clear reads as codes of zero. The offset of row ``r`` on line ``d``
(0 to 31) is ``off(d, r) = ((d - 16) x (31 - r) + 32) >> 6``, which lies
between -8 and 7. For every bin ``b`` and line ``d``:

- the sum ``S(b, d)`` is the sum of ``code(r, b + off(d, r))`` over rows 0 to
  31 (at most 480, nine bits);
- the recent sum ``R(b, d)`` is the same sum over rows 28 to 31 (at most 60,
  six bits).

The best line ``d*(b)`` has the largest ``S(b, d)``, the lower line on a tie.
The bin keeps ``best(b) = S(b, d*)`` and ``recent(b) = R(b, d*)``.

5.6 Peaks and allocation
------------------------

Bin ``b`` is a peak when ``best(b) >= DETECT_THRESHOLD``,
``recent(b) >= RECENT_THRESHOLD``, ``best(b) > best(b - 1)`` and
``best(b) >= best(b + 1)``. The 16 strongest peaks are kept, ordered by
``best`` descending and then by bin ascending.

After the search the allocator takes the peaks in that order. A peak within
two bins (circular distance) of the present bin of a busy tracker, one
assigned earlier in the same hop included, is skipped and counted. Otherwise
it goes to the lowest-numbered free tracker and a burst report is sent. With
no free tracker, the burst report is marked unassigned.

A tracker's present bin is ``((f + 2^21) >> 22) mod 1024`` of its 32-bit
frequency word ``f``.

A tracker assigned from hop ``h`` with peak bin ``b`` and line ``d`` is
seeded with

- drift ``delta = (16 - d) x 128`` in frequency units per sample,
- frequency ``f = (b << 22) + delta x (n0 - E(h) + 511)`` modulo 2^32, or
  ``b << 22`` when it is assigned in an enable flush (section 6, rule 6),

where ``n0`` is the index of its first sample, carried in the burst report.
One frequency unit is 2^-32 cycles per sample, so one bin is 2^22 units and a
drift of ``delta`` units per sample moves the frequency by ``(16 - d) / 64``
bins a hop. The tracker starts with the first sample taken into the ring
after the cycle in which the last word of its burst report enters the output
FIFO, and no sample is taken into the ring in that cycle.

5.7 Tracker
-----------

The tracker is specified in section 7.

6. Hop schedule
===============

A hop falls due when sample ``E(h)`` is taken into the ring (section 5.1).
The frame side (load and transform) and the history side (quantize, search
and allocation) form a two-stage pipeline, so the frame side of hop ``h + 1``
runs during the search of hop ``h``.

The rules below set the order and the overlap:

1. The sample that makes a hop due is taken into the ring only in a cycle in
   which the hop can be started or skipped at once. A hop is started when the frame side
   is idle, the frame memory holds no spectrum that is waiting to be
   quantized, and either the history side is idle or the search in progress
   has at most ``FRAME_SIDE_CYCLES`` cycles left. It is skipped when a
   coefficient packet is open or a coefficient table is not loaded.
2. While the loader reads the ring, no sample is taken into the ring. Because
   the hop's last sample is held back until the frame side can start, a frame
   never waits with its samples in the ring, and with samples offered back to
   back the transform ends as the previous search ends.
3. Quantize of hop ``h`` starts when its transform has ended and the search of
   hop ``h - 1`` has ended, because it overwrites the oldest row.
4. The search of hop ``h`` starts when its quantize has ended and the
   allocator has sent every record of hop ``h - 1``.
5. A skipped hop writes no frame. The history side takes it in order as an
   empty row: the row pointer advances, the new row's valid bit is clear, no
   search runs, and a hop status record with the skipped flag is sent. While a
   skipped hop waits for the history side, no frame side is started.
6. Clearing ``enable`` lets every hop already due finish and send its
   records. Then every tracker is released and the row valid bits, the ring
   fill and ``M`` are cleared, and hop numbers start again from 0. A tracker
   whose burst report enters the output FIFO after ``enable`` is cleared
   reports start 0, is seeded at its peak bin (frequency ``b << 22``) and
   takes no sample, because no sample is taken into the ring from then until
   the trackers are released. From the clear until the release no tracker
   takes a sample, since every sample then belongs to a count begun after
   its arming. A tracker armed before the clear that has taken no sample by
   then therefore reports the start that the next sample of the cleared
   count would have had and ends with no symbol decided. No hop falls due until 1,024 new samples
   have been accepted after ``enable`` is set again, and the sample that
   makes the first of them due waits until the flush has ended.

The register shadows (interface specification, section 3) are loaded at the
start of each search.

The counted cycle figures at ``LANES = 2`` follow.

6.1 Cycle counts
----------------

.. table:: Stage cycles at LANES = 2

   ================ =========== =====================================================
   Stage            Cycles      Notes
   ================ =========== =====================================================
   Load             1,029       1,024 issue cycles plus the pipeline
   Transform        10,249      Ten passes of 1,024 cycles plus the drain
   Frame side       11,278      ``frame_start`` to ``frame_done``
   Quantize         1,034       1,024 reads plus the pipeline
   Drift search     32,774      64 x ceil(32 / LANES) x 32 + 6
   Allocation       22 to 398   22 with no peak, about 400 with 16 peaks
   Hop interval     33,812      Samples back to back, quantize + search + allocation
   ================ =========== =====================================================

The frame side, the quantizer and the search figures are counted in the unit
testbenches of those units and in the top-level testbench at ``LANES = 2``.
``FRAME_SIDE_CYCLES`` is set to 11,281, which ends the transform in the cycle
in which the previous search ends. At ``LANES = 3`` the search takes 22,534
cycles, with line 32 masked, and at ``LANES = 4`` 16,390.

With samples back to back the top-level testbench measures a longest hop
interval of 33,993 cycles against the 49,152 of the requirements, and a
longest latency from a frame's last sample to its first burst report word of
45,241 cycles against 57,500 (0.5 ms), in the sustained run (release-09
sign-off run, ``bench_hop_cycles`` and ``bench_report_latency_cycles`` of
the ``runs/signoff.csv`` committed with its record).

7. Tracker
==========

Each of the eight trackers holds a 32-bit NCO phase, a 32-bit frequency word
``f`` and a 16-bit drift word. For every sample it mixes the sample with the
NCO, integrates it and advances the NCO. The pair of trackers ``2i`` and
``2i + 1`` shares one ``mult_iso`` and one sample slot of ten cycles, in which
it makes the eight products of the two mixers. The sine table is shared by all
trackers.

The exact arithmetic of the tracker (mixer rounding, sums, normalization,
acquisition, loops, decisions, release) is given in section 7.1.

.. include:: tracker.rst

8. Clock crossings
==================

The crossings are listed below. Each has ``set_max_delay
-ignore_clock_latency`` of at most 8.695 ns with ``set_false_path -hold``.
There is no clock group and no blanket false path.

.. table:: Crossings

   =============================== ================= =============================================
   Crossing                        Direction         Scheme
   =============================== ================= =============================================
   FIFO write pointer (Gray)       core to fabric    sync_2ff and one more fabric register
   FIFO read pointer (Gray)        fabric to core    sync_2ff
   FIFO words                      core to fabric    Qualified by the synchronized write pointer
   Core reset indication           core to fabric    sync_2ff
   Fabric reset indication         fabric to core    sync_2ff
   test_mode, scan_en              static            Held by case analysis
   =============================== ================= =============================================

The FIFO is emptied by a two-way handshake. Either side's reset is passed to
the other through a synchronizer, both pointers and both synchronized copies
clear, and the writer sends nothing until both sides acknowledge. The write
pointer is published only at the end of a record and the storage has no
reset. The write pointer passes one more fabric register than the core reset
indication, so that the reader never sees a cleared write pointer before it
sees the reset, and no new record is started by the reader while the
indication is set. A word that the reader presents on ``m_axis`` is held until
it is accepted, and the reader finishes the record in progress before it
clears.

9. Power and test
=================

Every unit's registers sit behind ``clock_gate`` instances placed high in the
tree, one a unit and one a tracker, with synthesis gating the remaining enable
registers, so that at least 90% of flops are gated. Memories have ``A_MEN``
low when not accessed.

Scan uses eight chains of sg13g2_sdfrbpq_1, stitched by placement and
balanced to within one flop, with a lockup latch where a chain passes from one
clock to the other, and no chain ending on the first stage of a synchronizer.
