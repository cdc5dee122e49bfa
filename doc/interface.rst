.. ===========================================================================
.. interface.rst: LMX ports, link word and registers
.. ===========================================================================

=============================
LMX interface specification
=============================

1. Overview
===========

LMX takes eight valid/ready streams, cuts each into 6-byte payloads, protects
every payload with a (64,56) SEC-DED code, queues it in SRAM, and sends one
64-bit link word per cycle to the PHY. A scheduler picks the stream of each
word: the control stream by strict priority under a token bucket, the other
streams (and the control stream without tokens) by deficit-weighted
round-robin in payload bytes. Every stream is gated by credits returned from
the deserializer's receive buffer. An AXI4-Lite slave at half the core rate
sets weights, rates and limits and reads status and counters.

Stream numbers are used in the header, in the registers and on ``crd_inc``.

.. table:: Stream numbers

   ======  ========  =========  ===========  ===================================  ===================================
   number  name      data bits  input edge   queue, base's four levels            queue, ``lmx_q1k``
   ======  ========  =========  ===========  ===================================  ===================================
   0       ``vid0``  64         west         512 entries, two single-port banks   1,024 entries, two single-port banks
   1       ``vid1``  64         west         512 entries, two single-port banks   1,024 entries, two single-port banks
   2       ``vid2``  64         west         512 entries, two single-port banks   1,024 entries, two single-port banks
   3       ``vid3``  64         west         512 entries, two single-port banks   1,024 entries, two single-port banks
   4       ``eth``   64         north        512 entries, two single-port banks   1,024 entries, two single-port banks
   5       ``aud0``  32         west         region of the shared two-port        region of the shared two-port
                                             queue of 256 entries                 queue of 512 entries
   6       ``aud1``  32         west         region of the shared two-port        region of the shared two-port
                                             queue of 256 entries                 queue of 512 entries
   7       ``ctl``   32         north        region of the shared two-port        region of the shared two-port
                                             queue of 256 entries                 queue of 512 entries
   ======  ========  =========  ===========  ===================================  ===================================

The base's four levels are ``lmx``, its ECO revision ``lmx_eco`` and their
fixed levels ``lmx_fix1`` and ``lmx_eco_fix1``. Release 1.6 adds the
derivative level ``lmx_q1k`` with the deeper queues of the last column.
Its ports, stream numbers, link word and scheduling are the base's, and it
carries the reload check of section 3.5. Its register map differs from the
base's in the region fields and the ``ID`` value (section 6.3).

2. Clocks and reset
===================

The clocks are listed in the table below, for each of the two speed
grades; one block serves both. ``aclk`` is derived from the same source as
``clk`` at the top level, runs at exactly half its frequency in either
grade, and its rising edges coincide with every other rising edge of
``clk``. The two clocks are timed together and the crossings between them
carry no synchronizers, so no other ratio is allowed: a 70 MHz ``aclk``
beside a 160 MHz ``clk`` is not a grade. Behaviour counted in cycles (the
latencies, delays and rates of this specification) is the same in both
grades. ``lmx_q1k`` has the 140 MHz grade alone (LMX integration notes,
section 14).

.. table:: Clocks

   =========  ===================  ===================  ====================================
   port       140 MHz grade        160 MHz grade        domain
   =========  ===================  ===================  ====================================
   ``clk``    140 MHz, 7.142 ns    160 MHz, 6.25 ns     streams, queues, scheduler, link,
                                                        counters, credit and token state,
                                                        the scheduler's settings
   ``aclk``   70 MHz, 14.284 ns    80 MHz, 12.5 ns      AXI4-Lite slave and register file
   =========  ===================  ===================  ====================================

``rst_n`` is the only reset. It is active low and asserts asynchronously in
both domains at once. Each domain releases it through its own two-stage
reset synchronizer, so the ``clk`` domain leaves reset on the second rising
``clk`` edge after ``rst_n`` rises and the ``aclk`` domain on the second
rising ``aclk`` edge. The ``clk`` domain therefore never leaves reset after
the ``aclk`` domain. There is no reset of one domain alone.

``rst_n`` must stay low for at least 4 ``aclk`` cycles (8 ``clk`` cycles)
with both clocks running. That length clears both synchronizers and every
pipeline register, including a transfer between the clocks that was in
flight when the reset asserted.

While a domain is in reset, every ready output of the ports behind it is
low and every valid output is low, so no transfer completes. The stream
``tready`` outputs and ``link_valid`` belong to ``clk``, the AXI4-Lite
ready and valid outputs to ``aclk``. The stream ``tready`` outputs rise at
the first ``clk`` edge after release, so the first beat transfers at the
second ``clk`` edge after release (the fourth rising ``clk`` edge after
``rst_n`` rises). The AXI4-Lite ``awready``, ``wready`` and ``arready``
rise at the first ``aclk`` edge after release, so the first handshake is at
the second ``aclk`` edge after release.

A reset returns every register to the value in section 6, empties every
queue, prefetch buffer and output buffer, clears every credit count,
deficit, token count, sequence number and counter, and loses the queued
data. The SRAM contents are not cleared, and no word is read from an
SRAM entry that was not written after the reset.

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) both reset
synchronizers are bypassed, so ``rst_n`` drives every register's reset
directly, and the clock gates are held open by ``scan_en``.

3. Ports
========

The ports are listed by interface below. Every input is sampled at the
rising edge of its clock, and every output comes from a flip-flop of its
clock except where stated.

.. table:: Stream inputs (``clk``)

   ==================  =====  =====================================================
   port                dir    meaning
   ==================  =====  =====================================================
   ``vidN_tvalid``     in     N = 0 to 3; beat valid
   ``vidN_tready``     out    beat accepted when high with ``tvalid``
   ``vidN_tdata``      in     64 bits, byte k in bits 8k+7 to 8k
   ``vidN_tkeep``      in     8 bits, byte k is kept when bit k is high
   ``vidN_tlast``      in     end of line (end of packet)
   ``vidN_tuser``      in     start of frame, meaningful on a packet's first beat
   ``eth_tvalid``      in     beat valid
   ``eth_tready``      out    beat accepted
   ``eth_tdata``       in     64 bits
   ``eth_tkeep``       in     8 bits
   ``eth_tlast``       in     end of frame
   ``eth_tuser``       in     frame error, meaningful on the beat with ``tlast``
   ``audN_tvalid``     in     N = 0, 1; beat valid
   ``audN_tready``     out    beat accepted
   ``audN_tdata``      in     32 bits
   ``audN_tkeep``      in     4 bits
   ``audN_tlast``      in     end of packet
   ``ctl_tvalid``      in     beat valid
   ``ctl_tready``      out    beat accepted
   ``ctl_tdata``       in     32 bits
   ``ctl_tkeep``       in     4 bits
   ``ctl_tlast``       in     end of message
   ==================  =====  =====================================================

.. table:: Link, credit and test ports

   ===================  =====  ========  ====================================================
   port                 dir    clock     meaning
   ===================  =====  ========  ====================================================
   ``link_valid``       out    clk       a link word is offered
   ``link_data[63:0]``  out    clk       the link word, section 4
   ``phy_ready``        in     clk       a word transfers in a cycle with ``link_valid`` high
   ``crd_inc[7:0]``     in     clk       bit N high for one cycle returns one word of credit
                                         to stream N, counted one cycle after it is sampled
                                         (section 3.5)
   ``clk``              in               core clock
   ``aclk``             in               register clock
   ``rst_n``            in               reset, active low
   ``scan_en``          in               scan shift enable
   ``test_mode``        in               test mode: reset synchronizers bypassed
   ``scan_in[7:0]``     in     clk,aclk  scan chain inputs (chain 7 is the ``aclk`` chain)
   ``scan_out[7:0]``    out    clk,aclk  scan chain outputs, held low until scan is stitched
   ===================  =====  ========  ====================================================

.. table:: AXI4-Lite slave (``aclk``)

   =======================  =====  ===============================================
   port                     dir    meaning
   =======================  =====  ===============================================
   ``s_axil_awvalid``       in     write address valid
   ``s_axil_awready``       out    write address accepted
   ``s_axil_awaddr[11:0]``  in     byte address
   ``s_axil_wvalid``        in     write data valid
   ``s_axil_wready``        out    write data accepted
   ``s_axil_wdata[31:0]``   in     write data
   ``s_axil_wstrb[3:0]``    in     byte strobes
   ``s_axil_bvalid``        out    write response valid
   ``s_axil_bready``        in     write response accepted
   ``s_axil_bresp[1:0]``    out    00 OKAY, 10 SLVERR
   ``s_axil_arvalid``       in     read address valid
   ``s_axil_arready``       out    read address accepted
   ``s_axil_araddr[11:0]``  in     byte address
   ``s_axil_rvalid``        out    read data valid
   ``s_axil_rready``        in     read data accepted
   ``s_axil_rdata[31:0]``   out    read data
   ``s_axil_rresp[1:0]``    out    00 OKAY, 10 SLVERR
   =======================  =====  ===============================================

3.1 Stream handshake
--------------------

A beat transfers at a rising ``clk`` edge where ``tvalid`` and ``tready``
are both high. ``tready`` comes from a flip-flop and may be high while
``tvalid`` is low. A source must keep ``tvalid`` and the beat stable until
it transfers. Each input has a two-entry register at the pins: a beat that
transfers in a cycle in which the segmenter stalls waits in the second
entry, and ``tready`` is low from the next cycle for as long as that entry
is full.

Kept bytes are those whose ``tkeep`` bit is high. They are taken in order
of ascending byte lane, and null bytes are dropped, so any ``tkeep``
pattern is accepted. A beat with no kept byte is discarded whole, its
``tlast`` and ``tuser`` included, and counts in ``NULL_BEATS``.

3.2 Segmentation
----------------

The kept bytes of one packet (up to and including the beat with ``tlast``)
are cut into payloads of 6 bytes in arrival order. The last payload of a
packet holds the remaining 1 to 6 bytes. A payload never holds bytes of two
packets. Each payload carries 8 boundary and fill bits.

.. table:: Boundary and fill bits of a payload

   ============  ====  ======================================================
   field         bits  value
   ============  ====  ======================================================
   fill          3     number of payload bytes, 1 to 6
   start         1     first payload of a packet
   end           1     last payload of a packet
   frame mark    1     video: ``tuser`` of the packet's first beat, on its
                       first payload; Ethernet: ``tuser`` of the packet's
                       ``tlast`` beat, on its last payload; 0 on audio and
                       control
   spare         2     0
   ============  ====  ======================================================

Unused bytes of a short payload are 0.

3.3 Protection
--------------

The 56-bit information word ``d`` holds the payload in ``d[47:0]`` (byte 0
in ``d[7:0]``), fill in ``d[50:48]``, start in ``d[51]``, end in
``d[52]``, frame mark in ``d[53]`` and the spare bits in ``d[55:54]``. The
codeword is ``{c[7:0], d[55:0]}``.

The code is a Hsiao (64,56) code. Data bit ``j`` is assigned ``h[j]``,
the ``j``-th 8-bit value of weight three in ascending numeric order
(``h[0]`` = 0x07, ``h[1]`` = 0x0B, ``h[2]`` = 0x0D, ... ``h[55]`` = 0xE0).
Check bit ``c[k]`` is the XOR of every ``d[j]`` whose ``h[j]`` has bit ``k``
set. Check bit ``k`` of the codeword has the column ``1 << k``.

The decoder forms the syndrome ``s = c' XOR check(d')`` from the stored
codeword. A zero syndrome means no error. A syndrome equal to ``h[j]``
flips ``d[j]``. A syndrome of weight one names a check bit: the data is
correct as stored. Every such single-bit case counts one corrected error.
Any other syndrome is uncorrectable: the stored data goes out unchanged,
the uncorrectable flag of the header is set, and one uncorrectable error is
counted.

3.4 Link
--------

``link_valid`` and ``link_data`` come from flip-flops, the output
register. Once ``link_valid`` is high it stays high, with ``link_data``
unchanged, until the cycle in which ``phy_ready`` is high. A word can
follow in the next cycle, so the link carries one word in every cycle with
``phy_ready`` high while words are waiting. ``phy_ready`` reaches only the
output register's load, the read pointer of the output FIFO and the word
count pulse, so its level never delays a grant in the same cycle. The
output buffer holds five words: the output register and a FIFO of four
entries.

3.5 Credits
-----------

Each stream has a credit count, the number of link words that the receive
buffer can still take for it. A grant takes one credit. ``crd_inc[N]`` high
in a cycle returns one. The return is registered at the port, so it counts
one cycle after the edge that samples it: a return sampled at rising edge k
takes part in the cycle that edge k+1 ends and changes the count, and the
eligibility of section 5.1, from edge k+1 on. A grant and a return of the
same stream that count in the same cycle leave the count unchanged and set
no error bit, also above a lowered limit. A return
that would take the count above ``CREDIT_LIMIT`` leaves the count at the
limit and sets the stream's bit of ``CREDIT_ERROR``. A stream with a count
of 0 is never granted.

After reset every count is 0. ``CREDIT_RELOAD`` loads a stream's count with
its limit. A reload is safe only while no word of the stream is on its way:
the stream's part of the receive buffer is empty, no return is in flight,
and no word of the stream waits in the output buffer, in the PHY or on the
link. A reload while a granted word is still on its way overflows the
receive buffer by that word. A reload written at edge E loads the count at
E+2 (section 6.2), and a grant of the stream in the cycle that ends at E+1
is not counted against the loaded count. A reload is therefore safe only
for a stream that cannot be granted in that cycle: one disabled by an
earlier write, or one with a count of 0. Enabling or disabling a stream
leaves the count unchanged, so words still held by the receive buffer are
never sent twice into it.

How that rule is kept depends on the level:

* Levels built with the reload check, release 1.2's fixed levels
  ``lmx_fix1`` and ``lmx_eco_fix1`` and release 1.6's ``lmx_q1k``, which
  carries it in its RTL, refuse a reload of an enabled stream.
  A write to ``CREDIT_RELOAD`` that has bit N set while bit N of
  ``STREAM_ENABLE`` is set answers SLVERR and reloads no stream: a mask
  that names enabled and disabled streams is refused whole (section 6.1).
  The check reads ``STREAM_ENABLE`` as the writes before it left it, so a
  reload that follows at once a write enabling the stream is refused. The
  rule above stays with software for a disabled stream, whose words granted
  before the disable may still be on their way.
* Levels without it, release 1.1's function in the base levels ``lmx`` and
  ``lmx_eco``, take every reload, and the whole rule is left to software: a
  reload of an enabled stream loads its count like any other.

The restart order of a stream is the same on every level:

1. Clear the stream's bit of ``STREAM_ENABLE``. Grants of the stream stop;
   words already granted still go to the link.
2. Wait until the stream has drained: no word of the stream waits in the
   output buffer, in the PHY or on the link, the stream's part of the
   receive buffer is empty, and every return of its words has arrived.
3. Clear the stream's bit of ``CREDIT_ERROR`` (write 1 to bit N).
4. Write ``CREDIT_LIMIT_N`` where the stream's part of the receive buffer
   is new or has changed in size.
5. Write ``CREDIT_RELOAD`` with bit N set, and with no bit of an enabled
   stream.
6. Set the stream's bit of ``STREAM_ENABLE``.

A limit written below the present count leaves the count as it is. The next
return that meets no grant then sets the count to the new limit and sets
the error bit.

After a reset of LMX alone, returns for words sent before the reset arrive
while the count and the limit are 0. They are dropped and set
``CREDIT_ERROR``. Every stream is disabled after the reset, so the restart
begins at step 2 of the order above: the wait at step 2 takes in those
returns, and steps 3 to 6 follow. Sequence numbers restart at 0 with no
mark in the link word, so the deserializer must learn of the reset from the
system, not from the link.

4. Link word
============

Each link word carries one payload. The header is in bits 63 to 48.

.. table:: Link word

   =========  ===========  =========================================================
   bits       field        value
   =========  ===========  =========================================================
   63:61      stream       stream number, section 1
   60:55      sequence     per-stream count of words sent, modulo 64, 0 after reset
   54         start        first payload of a packet
   53         end          last payload of a packet
   52         frame mark   as in section 3.2
   51         error        uncorrectable error in this payload
   50:48      fill         payload bytes, 1 to 6, as corrected
   47:0       payload      corrected payload, byte 0 in bits 7:0, unused bytes 0
   =========  ===========  =========================================================

Words of one stream leave in the order in which their bytes arrived, and the
sequence number of a stream's words counts up by one from word to word. The
order between streams follows the scheduler (section 5).

5. Scheduling
=============

The scheduler grants at most one stream in each ``clk`` cycle. A grant in
cycle t updates that stream's credit count, deficit or token count, and the
round-robin pointer at the edge that ends cycle t, and cycle t+1 decides
with the new values.

5.1 Eligibility
---------------

A stream is eligible in a cycle when all of the following hold:

* its bit of ``STREAM_ENABLE`` is set;
* its prefetch buffer holds a valid head word;
* its credit count is above 0;
* the output buffer has room: the words that it held in the cycle before,
  plus the grants of the second and third cycles before, which are still
  in the head, are at most three. The grant of the cycle before is not
  counted, and the buffer's five places leave room for it.

The head's byte count for scheduling is the fill field read from the stored
codeword without correction, taken as 1 if it reads 0 and as 6 if it reads
7. The header carries the corrected fill.

5.2 Control priority
--------------------

The token bucket holds up to ``TOKEN_CAP`` bytes. It is counted in units of
1/256 byte, so each cycle adds ``TOKEN_RATE`` units, and the sum is clamped
at ``TOKEN_CAP`` times 256. After reset the bucket is empty.

When ``ctl`` is eligible and the bucket holds at least its head's byte count,
``ctl`` wins. This priority grant takes the byte count from the bucket and
leaves every deficit unchanged. A refill and a charge in the same cycle
apply together: the new count is the old count plus the rate less the
charge, clamped at the cap.

5.3 Deficit-weighted round-robin
--------------------------------

When no priority grant is made, the other streams and ``ctl`` (which then
lacks tokens) compete by deficit-weighted round-robin. A competitor is an
eligible stream whose ``QUANTUM`` is not 0. Each stream has a signed
deficit in bytes.

* If some competitor has a deficit above 0, the grant goes to the first such
  competitor at or after the round-robin pointer, in ascending stream
  number modulo 8. Its deficit falls by the head's byte count. No quantum is
  added in that cycle.
* Otherwise, if there is any competitor, every competitor gets its
  ``QUANTUM`` added to its deficit in that cycle, and the grant goes to the
  first competitor at or after the pointer, whose deficit falls by its
  head's byte count in the same cycle.
* The pointer moves to the stream that a round-robin grant chose. A priority
  grant leaves it where it is. After reset it points at stream 0.

A deficit therefore stays between -5 and the stream's quantum. A stream
that is not a competitor (disabled, empty head, no credit, no room or a
quantum of 0) never receives a quantum. A stream whose queue, prefetch
buffer and pending reads are all empty has its deficit cleared to 0 at the
end of that cycle. A quantum of 0 leaves the stream out of the round-robin,
and ``ctl`` with a quantum of 0 is then served only by priority.

5.4 Refill and latency
----------------------

The read that refills a granted prefetch entry is requested in the grant's
own cycle, and the word can be granted again three cycles later. With D
entries (``PREFETCH_DEPTH`` for the video and Ethernet streams,
``TWO_PORT_PREFETCH_DEPTH`` for the audio and control streams, both 3) a
lone backlogged stream is granted in D/3 of the cycles, capped at every
cycle.

On an idle link with credit, a control payload leaves ``link_data`` (the
cycle in which ``link_valid`` and ``phy_ready`` are high) at most 12 cycles
after the rising edge at which the input beat that completes it (its sixth
byte or its ``tlast`` beat) transfers. The pipeline gives 10.

5.5 Shared queue arbitration
----------------------------

``aud0``, ``aud1`` and ``ctl`` share two two-port SRAMs. Port A writes one
word per cycle: ``ctl`` first, then the audio streams in turn. Port B reads
one word per cycle in this order: a read that lost in the cycle before,
then a ``ctl`` prefetch fill, then the refill of the stream granted in this
cycle, then other prefetch fills in turn. Where several reads lost in the
cycle before, the same order applies among them. The turn between ``aud0``
and ``aud1`` passes to the other audio stream whenever one of them is read.
A write and a read of one entry cannot meet, because a word is read only
after its write has completed.

Reads are counted as outstanding from the cycle in which they are accepted
up to and including the cycle in which their word lands, so a prefetch
buffer never requests more words than it has entries.

On each single-port bank pair, a refill read takes its bank, and a write
that needs the same bank waits one cycle in its bank's data register.
Because reads of one stream alternate between banks, the write then finds
its bank free.

6. Registers
============

The register file sits in ``aclk``; ``TOKEN_RATE``, ``TOKEN_CAP``,
``QUANTUM_N`` and ``CREDIT_LIMIT_N`` are stored in ``clk`` registers beside
the scheduler (section 6.2). Registers are 32 bits wide at
word-aligned byte addresses. Bits not listed read as 0 and ignore writes.

.. table:: Register map

   =========  ======================  ======  ============  ========================================
   address    name                    access  reset         fields and range
   =========  ======================  ======  ============  ========================================
   0x000      ``ID``                  RO      0x4C4D5801    block and version; ``lmx_q1k``:
                                                            0x4C4D5131 (section 6.3)
   0x004      ``STREAM_ENABLE``       RW      0x00          bit N enables stream N
   0x008      ``CREDIT_RELOAD``       WO      0x00          bit N written 1 loads stream N's count
                                                            with its limit; reads 0; with the
                                                            reload check, a write that names an
                                                            enabled stream answers SLVERR and loads
                                                            no stream (sections 3.5 and 6.1)
   0x00C      ``COUNTER_CLEAR``       WO      0             bit 0 written 1 clears every counter at
                                                            0x100 to 0x128; reads 0
   0x010      ``CREDIT_ERROR``        RW1C    0x00          bit N: a return beyond stream N's limit
   0x014      ``TOKEN_RATE``          RW      0x0100        [15:0] units of 1/256 byte per cycle
                                                            (bytes per 256 cycles), 1 to 65,535
   0x018      ``TOKEN_CAP``           RW      0x030         [11:0] bytes, 6 to 4,095
   0x01C      ``ERROR_INJECT``        RW      0             [2:0] stream, [13:8] first bit,
                                                            [21:16] second bit, [30] flip the
                                                            second bit too, [31] arm (write 1)
   0x020      ``STATUS``              RO      0x000000FF    [7:0] stream N empty (queue, prefetch
                                                            and pending reads), [8] injection
                                                            pending
   0x040+4N   ``QUANTUM_N``           RW      0x060         [11:0] bytes, 0 or 6 to 4,095
   0x060+4N   ``CREDIT_LIMIT_N``      RW      0x000         [9:0] words, 0 to 1,023
   0x080+4N   ``CREDIT_COUNT_N``      RO      0x000         [10:0] present credit count
   0x0A0      ``REGION_AUD0``         RW      0x00600000    [7:0] base, [24:16] size; ``lmx_q1k``:
                                                            section 6.3
   0x0A4      ``REGION_AUD1``         RW      0x00600060    [7:0] base, [24:16] size; ``lmx_q1k``:
                                                            section 6.3
   0x0A8      ``REGION_CTL``          RW      0x004000C0    [7:0] base, [24:16] size; ``lmx_q1k``:
                                                            section 6.3
   0x100+4N   ``WORDS_N``             RO      0             words of stream N sent on the link
   0x120      ``CORRECTED``           RO      0             corrected errors
   0x124      ``UNCORRECTABLE``       RO      0             uncorrectable errors
   0x128      ``NULL_BEATS``          RO      0             input beats with no kept byte, all streams
   =========  ======================  ======  ============  ========================================

Counters are 32 bits, count in ``clk`` beside their events, and wrap at
2^32. Reads see them across the synchronous crossing without loss. Each
counts at the ``clk`` edge after its event: ``WORDS_N`` after the edge at
which the word transfers on the link; ``CORRECTED`` and ``UNCORRECTABLE``
after the edge at which the word enters the output buffer; ``NULL_BEATS``
after the edge at which the null beat reaches the segmenter, one edge after
its transfer unless beats ahead of it wait, and long after it while the
queue is full. An event counted at the edge at which a clear acts (E+1,
section 6.2) counts after the clear.

6.1 Responses
-------------

A write answers SLVERR and changes nothing when:

* the address is not in the map, not word-aligned (``awaddr[1:0]`` not 0)
  or names a read-only register;
* ``wstrb`` is not 4'b1111;
* ``TOKEN_RATE`` is 0, ``TOKEN_CAP`` is below 6, or a ``QUANTUM_N`` is 1
  to 5;
* a ``CREDIT_LIMIT_N`` is written while stream N is enabled;
* ``CREDIT_RELOAD`` is written with bit N set while stream N is enabled,
  on levels built with the reload check (release 1.2's fixed levels
  ``lmx_fix1`` and ``lmx_eco_fix1``, and ``lmx_q1k``, section 3.5). No
  stream is reloaded, not even a disabled one that the same write names.
  On levels without the check (release 1.1's function, base levels
  ``lmx`` and ``lmx_eco``) such a write answers OKAY and reloads every
  stream that it names;
* a region is written while its stream is enabled or not empty (``STATUS[N]``
  low, or a codeword of the stream formed in its encoder and not yet
  written into its queue), or with a size of 0, a base plus size above 256 (above 512 in ``lmx_q1k``), or an
  overlap with another stream's region.

Fields above a register's width are ignored, not checked. A read answers
SLVERR with data 0 when the address is not in the map or not word-aligned,
and OKAY otherwise, write-only registers reading 0.

A read takes its data and response at the ``aclk`` edge that ends the cycle
after its address handshake, and holds both unchanged while ``rvalid`` is
high and ``rready`` low (AMBA AXI protocol specification, section A3.2.1: a
source keeps its information stable until the transfer): a write that
completes while the read data waits does not change them. A read therefore
returns the value left by the writes whose address and data were both taken
at an edge before the read's address handshake, and does not see a write
whose address or data is taken at the same edge as the read's address or
later (section 7); this holds for the ``clk`` registers of section 6.2 too.
A read issued after a write's response has been taken returns that write's
value.

6.2 Commands across the clocks
------------------------------

``CREDIT_RELOAD``, ``COUNTER_CLEAR``, the clear of ``CREDIT_ERROR`` and the
arming of ``ERROR_INJECT`` are commands from ``aclk`` to ``clk``. Each is a
toggle in ``aclk`` that ``clk`` turns into a pulse of exactly one cycle, so
a command issued once acts once.

``TOKEN_RATE``, ``TOKEN_CAP``, ``QUANTUM_N`` and ``CREDIT_LIMIT_N`` are
stored only in ``clk`` registers beside the scheduler, which reads them
there and which software reads across the synchronous crossing.
``STREAM_ENABLE`` is stored in the register file, and the scheduler reads
a ``clk`` copy of it. The credit reload and error clear reach the scheduler
through ``clk`` registers. The table below gives the ``clk`` edge at which
each write first changes the block's state, counted from the rising edge E
(an edge of both clocks) at which the register file takes the write. A
setting's ``clk`` register, and the copy of ``STREAM_ENABLE``, load at E+1
from the write's data, which the slave holds until the write's response is
taken, and are used by the decisions of the cycle that ends at E+2. The
``aclk`` register of ``STREAM_ENABLE`` holds the new value from E. Reads
take their data at ``aclk`` edges only, so a read sees the new value of any
of these registers from E+2 on and the old one at E (section 7). The reload
and the error clear act one cycle after their pulse, the same delay that a
credit return has (section 3.5), so a return sampled at edge E+1 meets a
reload or a clear at E+2 in the same cycle (section 7), and one sampled at
E or earlier counts before it.

.. table:: Edge at which a write first acts

   =====================================  =====================================================
   write                                  first changes state at
   =====================================  =====================================================
   ``STREAM_ENABLE``, ``TOKEN_RATE``,     E+2: grants, token refill, top-ups and credit
   ``TOKEN_CAP``, ``QUANTUM_N``,          limit of the cycle that ends at E+2
   ``CREDIT_LIMIT_N``
   ``CREDIT_RELOAD``                      E+2: the count takes the limit
   ``CREDIT_ERROR`` clear                 E+2: the error bit falls
   ``COUNTER_CLEAR``                      E+1
   ``ERROR_INJECT`` arm                   E+1: the injection is pending
   =====================================  =====================================================

The write response is valid from edge E, so it transfers at E+2 at the
earliest. Every write has therefore acted by the edge at which its response
can transfer, and a read issued after the response returns the state that
the write left.

``ERROR_INJECT`` flips the named bits of the next codeword that the
stream's encoder forms after the command arrives. Bits are numbered 0 to 63
in the codeword ``{c, d}``; a bit named as both first and second bit, with
bit 30 set, is flipped once. ``STATUS[8]`` is high from the write until
that codeword is formed. Software arms a new injection only
after ``STATUS[8]`` has fallen: one set of bits serves every stream, so a
second arm while one is pending replaces the pending injection's bits.
The arm bit reads 0.

6.3 Registers of ``lmx_q1k``
----------------------------

The register map of ``lmx_q1k`` is that of the base's four levels but for
the items below. Its region fields are as wide as the addresses and
counts of its shared queue of 512 entries, and its ``ID`` value differs
from the base's, so that software can tell the two register maps apart.

.. list-table:: Registers of the base's levels and of ``lmx_q1k``
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base's four levels
     - ``lmx_q1k``
   * - ``ID`` (0x000), reset and only value
     - 0x4C4D5801 (ASCII "LMX", then 0x01)
     - 0x4C4D5131 (ASCII "LMQ1")
   * - fields of each region register
     - [7:0] base, [24:16] size
     - [8:0] base, [25:16] size
   * - ``REGION_AUD0`` (0x0A0) reset
     - 0x00600000: entries 0 to 95
     - 0x00C00000: entries 0 to 191
   * - ``REGION_AUD1`` (0x0A4) reset
     - 0x00600060: entries 96 to 191
     - 0x00C000C0: entries 192 to 383
   * - ``REGION_CTL`` (0x0A8) reset
     - 0x004000C0: entries 192 to 255
     - 0x00800180: entries 384 to 511
   * - region write answered SLVERR (section 6.1)
     - stream enabled or not empty, size 0, base plus size above 256, or an
       overlap with another stream's region
     - stream enabled or not empty, size 0, base plus size above 512, or an
       overlap with another stream's region
   * - write data bits of a region write that are ignored
     - 31 to 25 and 15 to 8
     - 31 to 26 and 15 to 9
   * - write data bits that no register reads
     - 29 to 25
     - 29 to 26

On every level, bits 31 and 30 of the write data are read by
``ERROR_INJECT``, and bits 24 to 16 by the region sizes (21 to 16 also by
``ERROR_INJECT``); bit 25 is read only by the region sizes of
``lmx_q1k``. Every other register, field, reset value, access, response
and timing of sections 6 to 6.2 is in ``lmx_q1k`` as in ``lmx_fix1``,
whose reload check it carries.

7. Conflicts
============

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table:: Conflicts and their outcome
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - single-port bank: refill read and write
     - the read goes; the write waits one cycle
   * - two-port queue, port A
     - ``ctl`` write first, audio writes in turn
   * - two-port queue, port B
     - waited read, ``ctl`` fill, granted refill, other fills in turn
   * - ``crd_inc`` and a grant of one stream that count in the same
       cycle (the return sampled one edge earlier, section 3.5)
     - both apply; the count is unchanged
   * - ``crd_inc`` at the limit
     - count stays at the limit, error bit set
   * - token refill and priority charge
     - both apply, then the cap
   * - quantum top-up and a round-robin charge
     - both apply in the same cycle
   * - AXI4-Lite write and read of one register, accepted in the same
       ``aclk`` cycle
     - the read returns the value from before the write
   * - AXI4-Lite write and read in one cycle, any addresses
     - the slave accepts a write address and data and a read address in
       the same cycle; the responses are independent
   * - counter clear and an event in the same cycle
     - the counter becomes 1 (the event counts after the clear)
   * - ``CREDIT_ERROR`` clear and a new over-return in the same cycle
       (the return sampled at E+1, section 6.2)
     - the bit stays set
   * - ``CREDIT_LIMIT_N`` or a region written while the stream is enabled
     - SLVERR, nothing changes
   * - ``CREDIT_RELOAD`` that names a stream whose bit of
       ``STREAM_ENABLE`` is set
     - with the reload check (``lmx_fix1``, ``lmx_eco_fix1``,
       ``lmx_q1k``): SLVERR, and
       no stream is reloaded, the disabled streams that the write names
       included; without it (release 1.1's function, ``lmx``,
       ``lmx_eco``): OKAY, and every named stream is reloaded (section 3.5)
   * - ``STREAM_ENABLE`` write that sets bit N, followed at once by a
       ``CREDIT_RELOAD`` write with bit N set
     - with the reload check: SLVERR, because the check reads
       ``STREAM_ENABLE`` as the earlier write left it; without it: OKAY,
       stream N reloaded
   * - ``CREDIT_RELOAD`` and a return or grant of the same stream in the
       same cycle (the reload's cycle ends at E+2, the return is sampled
       at E+1, section 6.2)
     - the count becomes the limit less that cycle's grant; a return of
       that cycle is ignored, and a grant in the cycle that ends at E+1
       is not counted (section 3.5). With the reload check a reload names
       only disabled streams, so no grant of the same stream can meet it;
       a return can, where software breaks the rule of section 3.5
   * - ``STREAM_ENABLE`` cleared with words queued
     - grants stop; the input still fills the queue; words stay queued
       until the stream is enabled
