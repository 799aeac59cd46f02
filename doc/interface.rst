===============================================================================
cotopaxi_unbd interface specification
===============================================================================

1. Ports
========

Every port is listed below. Inputs are sampled and outputs launched on the
rising edge of the clock named.

.. table:: Ports

   ================ ===== ====== =========== ===== ================================================
   Port             Dir   Width  Clock       Edge  Function
   ================ ===== ====== =========== ===== ================================================
   core_clk         in    1                  West  Core clock, 115 MHz
   core_rst_n       in    1                  West  Core reset, active low, asynchronous assertion
   s_axis_tdata     in    32     core_clk    West  Input stream data
   s_axis_tuser     in    2      core_clk    West  Bit 0 configuration word, bit 1 header
   s_axis_tlast     in    1      core_clk    West  Last word of a configuration packet
   s_axis_tvalid    in    1      core_clk    West  Input stream valid
   s_axis_tready    out   1      core_clk    West  Input stream ready
   fabric_clk       in    1                  South Fabric clock, 50 MHz
   fabric_rst_n     in    1                  South Fabric reset, active low, asynchronous assertion
   m_axis_tdata     out   32     fabric_clk  South Output record word
   m_axis_tlast     out   1      fabric_clk  South Last word of a record
   m_axis_tvalid    out   1      fabric_clk  South Output stream valid
   m_axis_tready    in    1      fabric_clk  South Output stream ready
   scan_en          in    1      static      South Scan shift enable, 0 in functional mode
   test_mode        in    1      static      South Test mode, bypasses the reset synchronizers
   scan_in          in    8      shift       South Scan chain inputs
   scan_out         out   8      shift       South Scan chain outputs
   ================ ===== ====== =========== ===== ================================================

Both streams follow AXI4-Stream. A word is transferred in a cycle in which
valid and ready are both high. Once ``m_axis_tvalid`` is high, the word and
``m_axis_tlast`` are held until ``m_axis_tready`` is high. ``s_axis_tready``
is a register output and does not depend on ``s_axis_tvalid`` or
``s_axis_tdata`` in the same cycle.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low from the assertion of ``core_rst_n`` until the
third core clock edge after its release (specification, section 2.1).
``m_axis_tvalid`` is low from the assertion of
``fabric_rst_n`` until the fabric reset synchronizer releases and the FIFO
handshake of the specification (section 8) has completed.

2. Input stream
===============

2.1 Samples
-----------

A word with ``s_axis_tuser[0]`` low is a sample. I is in ``s_axis_tdata[15:0]``
and Q in ``[31:16]``, both two's complement. ``s_axis_tuser[1]`` and
``s_axis_tlast`` are ignored on a sample.

``s_axis_tready`` takes words into a two-word input buffer, so it can accept
up to two words ahead of the word that the parser is handling. A sample is
taken from the buffer into the ring and the trackers at most once every ten
core clock cycles (the tracker bank's sample slot), never while the loader
reads the ring, never in the cycle in which a tracker is armed, never
from the arming of a tracker assigned after ``enable`` is cleared until the
trackers are released (specification, sections 5.6 and 6), and never while
a tracker waits for a result of its symbol engine (tracker arithmetic,
section 7.1.6). These limits apply to the cycle in which
the sample is taken into the ring, not to the handshake, and no sample is
lost. Offered back to back, the first three samples after the write that
sets ``enable`` are therefore accepted in three consecutive cycles and taken
into the ring ten cycles apart. While ``enable`` is clear, samples are accepted and dropped one
a cycle, without spacing. A register read that waits for FIFO room holds the
buffer, so ``s_axis_tready`` falls after at most two more words.

Samples may stand between the words of a configuration packet. They are
processed in stream order with the packet's words.

2.2 Configuration packets
-------------------------

A configuration packet has ``s_axis_tuser[0]`` high on every word and
``s_axis_tlast`` on its last word. Its first word, the header, also has
``s_axis_tuser[1]`` high.

.. table:: Header word

   ======= ========= ============================================================
   Bits    Field     Meaning
   ======= ========= ============================================================
   31:28   opcode    1 register write, 2 register read, 3 coefficient write
   27:25   reserved  Written as 0, ignored
   24:16   address   First register address (bits 23:16) or coefficient word
   15:10   reserved  Written as 0, ignored
   9:0     count     Number of registers or coefficient words, at least 1
   ======= ========= ============================================================

The packets are:

- Register write: the header and ``count`` data words. Data word ``i`` writes
  bits 15:0 to register ``(address + i) mod 256``. The last data word carries
  ``s_axis_tlast``.
- Register read: the header alone, with ``s_axis_tlast``. One register read
  record is sent for each of the ``count`` registers from ``address`` on,
  with the address wrapping from 0xFF to 0x00.
- Coefficient write: the header and ``count`` data words. Data word ``i`` is
  written to ``u_twiddle`` word ``address + i``. ``address + count`` must not
  exceed 512.

A packet is malformed when its opcode is not 1 to 3, its count is 0, a
coefficient range passes word 511, a register read header lacks
``s_axis_tlast``, ``s_axis_tlast`` comes before the last data word, or the
last data word lacks it. The opcode, the count and the coefficient range are
checked at the header, and a packet that fails there writes none of its
words. A header that arrives while a packet is open closes that packet as
malformed and is then taken as a new header. A malformed packet increments
``MALFORMED_COUNT``. Words written before the fault stay written. After a
malformed packet, and after a core reset, the parser discards configuration
words up to the next header, so a packet cut by a reset must be sent again. A
data word outside any packet is discarded and is not counted as malformed.

A data word that makes its packet malformed (one with an early
``s_axis_tlast``, or the last data word without it) is still written. A
register read header without ``s_axis_tlast`` is malformed and gets no reply.
Because a header closes any open packet, a register read never sees a
coefficient packet open.

A write to an address with no register is ignored. A read of such an address
returns 0.

2.3 Coefficient tables
----------------------

``u_twiddle`` holds two tables, the twiddles (words 0 to 255) and the window
(words 256 to 511). Each table has a loaded flag in ``STATUS``. The flag of a
table is set at the ``s_axis_tlast`` of a well-formed coefficient packet that
wrote every word of that table. It is cleared by a core reset and by a
malformed coefficient packet that wrote any word of the table. A well-formed
packet that writes part of a loaded table leaves the flag set.

A coefficient data word is written only while the frame side is idle, and
``s_axis_tready`` stays low until then. No load starts between a coefficient
header and the end of its packet, so a hop never uses a half-written table. A
hop that falls due while a coefficient packet is open, or while either table
is not loaded, is skipped. Its sample is accepted, so the input stream never
waits for a hop while a packet is open.

3. Registers
============

Registers are 16 bits wide. A writable register holds and returns all 16
bits, and only the listed fields act. ``CONTROL`` takes effect at once. The other
writable registers are copied into shadows at the start of each search, so a
write takes effect at the next hop and a hop never uses a half-updated set.

.. table:: Registers

   ======= ==================== ==== ======== ==============================================================
   Address Name                 Type Reset    Fields
   ======= ==================== ==== ======== ==============================================================
   0x00    CONTROL              RW   0x0000   Bit 0 enable
   0x01    DETECT_THRESHOLD     RW   0x00F0   Bits 8:0 threshold on the best sum
   0x02    RECENT_THRESHOLD     RW   0x001E   Bits 5:0 threshold on the recent sum
   0x03    TRACK_GAIN           RW   0x5A79   Loop gain shifts, section 7.1.1 of the specification
   0x04    TRACK_ACQUIRE        RW   0x0018   Acquisition settings, section 7.1.1 of the specification
   0x05    TRACK_LOSS           RW   0x0803   Loss floor and count, section 7.1.1 of the specification
   0x06    TRACK_MAX_SYMBOLS    RW   0x0400   Longest burst in symbols
   0x10    STATUS               RO   0x0000   Bit 0 twiddles loaded, bit 1 window loaded, bit 3 enable,
                                              bit 8 + n set while tracker n is busy
   0x11    MALFORMED_COUNT      RO   0x0000   Malformed packets, saturating
   0x12    HOP_COUNT            RO   0x0000   Hops since enable (computed and skipped), low 16 bits,
                                              raised when a hop falls due
   0x13    IDENTITY             RO   0xC07A   Constant
   0x14    BAND_POWER_LOW       RO   0x0000   Bits 15:0 of the mean bin power M (release 1.4 and later)
   0x15    BAND_POWER_HIGH      RO   0x0000   Bits 31:16 of M (release 1.4 and later)
   ======= ==================== ==== ======== ==============================================================

Writing ``CONTROL`` bit 0 to 0 stops the ring from taking samples (they are
accepted and dropped), lets every stage already started finish and send its
records, releases every tracker and clears the row valid bits. Writing it to
1 while it is clear starts a new sample count at 0, and writing 1 while it is
set changes nothing.

``BAND_POWER_LOW`` and ``BAND_POWER_HIGH`` return the quantizer's ``M``
(specification, section 5.4), the mean bin power of the last computed row with
any signals in it. The payload controller reads it for telemetry and for the
front end's gain setting. The detection thresholds are relative to ``M``
already and are not set from it. ``M`` is 0 after a core reset. It changes at
most once per computed hop, when that hop's quantize ends, and two changes are
at least one search (32,768 cycles) apart. A skipped hop leaves it unchanged.
``M`` is cleared at the end of the flush that starts when ``CONTROL`` bit 0 is
cleared (specification, section 6), not by the write. A hop that is already
due can therefore change it once more before it reads 0, also when bit 0 is
set again during the flush. A read returns ``M`` as it
stands in the cycle in which the parser takes the reply value. Writes to both
addresses are ignored.

A consistent 32-bit value is read as ``BAND_POWER_HIGH`` alone, then one read
packet of two words from 0x14 (``BAND_POWER_LOW`` and ``BAND_POWER_HIGH``).
The sequence is repeated while the two high halves differ or while it took
longer than one search, because ``M`` can fall as well as rise and two changes
with the same high half would otherwise go unnoticed.

The two registers are present from release 1.4. Release 1.2 returns 0 at both
addresses, as at every address that holds no register.

4. Output records
=================

Each record is one or two 32-bit words. Bits 31:28 of every word give the
record type, and ``m_axis_tlast`` marks the last word. Reserved bits are 0.

.. table:: Record types

   ==== ============== =====
   Type Record         Words
   ==== ============== =====
   0x1  Decoded bits   1
   0x2  Burst report   2
   0x3  End of burst   1
   0x4  Hop status     2
   0x5  Register data  1
   ==== ============== =====

.. table:: Decoded bits

   ======= ============ ========================================================
   Bits    Field        Meaning
   ======= ============ ========================================================
   27:25   tracker      Tracker number
   24:20   count        Valid bits, 1 to 16
   15:0    bits         Decisions, the first in bit 0
   ======= ============ ========================================================

.. table:: Burst report, word 0

   ======= ============ ========================================================
   Bits    Field        Meaning
   ======= ============ ========================================================
   27      unassigned   1 when no tracker was free
   26:24   tracker      Tracker number, 0 when unassigned
   23:14   bin          Peak bin ``b``
   13:9    line         Best line ``d``
   8:0     best         Best sum
   ======= ============ ========================================================

.. table:: Burst report, word 1

   ======= ============ =================================================================================
   Bits    Field        Meaning
   ======= ============ =================================================================================
   27:22   recent       Recent sum
   21:16   hop          Hop number, low six bits
   15:0    start        Index of the tracker's first sample, low 16 bits (0 when unassigned or assigned
                        after ``enable`` is cleared, and for a tracker that has taken no sample at
                        the clear the index that the next sample would have had, specification,
                        section 6, rule 6)
   ======= ============ =================================================================================

.. table:: End of burst

   ======= ============ ========================================================
   Bits    Field        Meaning
   ======= ============ ========================================================
   27:25   tracker      Tracker number
   24:23   reason       0 signal lost, 1 longest burst reached, 2 enable cleared
   15:0    symbols      Symbols decided, saturating
   ======= ============ ========================================================

.. table:: Hop status, word 0

   ======= ============ ========================================================
   Bits    Field        Meaning
   ======= ============ ========================================================
   27      skipped      1 for a skipped hop (empty row)
   26:0    hop          Hop number since enable
   ======= ============ ========================================================

.. table:: Hop status, word 1

   ======= ============ ==============================================================
   Bits    Field        Meaning
   ======= ============ ==============================================================
   27:23   peaks        Peaks found, 0 to 16
   22:18   near         Peaks skipped near a busy tracker
   17:10   dropped      Records dropped while the fabric side was in reset, saturating
   ======= ============ ==============================================================

.. table:: Register data

   ======= ============ ========================================================
   Bits    Field        Meaning
   ======= ============ ========================================================
   23:16   address      Register address
   15:0    data         Register value
   ======= ============ ========================================================

4.1 Record order
----------------

For one hop, burst reports leave strongest first and the hop status follows
the last of them. For one tracker, its burst report comes first, then its
decoded bits in order, then its end of burst. A tracker stays busy until its
last decoded bits and its end of burst are in the FIFO, and a tracker that is
assigned starts only once its burst report is in the FIFO. Between other
sources the order is free. When several records are ready in one cycle, the
arbiter takes register data first, then the allocator's records, then the
trackers in number order. A record is never interleaved with another.

A record waits for room in the FIFO. Long backpressure therefore stalls the
allocator, then the next search and the frame side, and at last
``s_axis_tready``. A register read waits in the same way, holding the input
stream.

5. Requests that meet
=====================

The outcomes of requests that meet on one address or resource are given
below.

.. table:: Requests that meet

   ============================================= ========================================================================
   Case                                          Outcome
   ============================================= ========================================================================
   Coefficient write while the frame side runs   The data word waits, ``s_axis_tready`` low, until the frame side is idle
   Hop due while a coefficient packet is open    The sample is accepted and the hop is skipped
   Register write during a hop                   Takes effect at the start of the next search
   ``CONTROL`` write during a hop                Takes effect at once, section 3
   Sample inside a configuration packet          Processed in stream order
   Header inside an open packet                  The open packet is malformed, the header starts a new packet
   Record ready while the FIFO is full           Waits, the order of section 4.1 holds
   Records from several sources in one cycle     Fixed priority of section 4.1
   Register read while the FIFO is full          The reply waits and the input stream stalls
   Records while the fabric side is in reset     Dropped and counted in the next hop status
   Sample in the cycle a tracker is armed        Waits in the input buffer and enters the ring in a later cycle
   Core reset during a coefficient packet        Both tables must be loaded again, section 2.3
   Read of 0x14 or 0x15 as a quantize ends       ``M`` as it stands in the cycle in which the reply value is taken
   Read of 0x14 or 0x15 during an enable flush   ``M``, which a hop already due can change once before it is cleared
   Write to 0x14 or 0x15                         Ignored
   ============================================= ========================================================================
