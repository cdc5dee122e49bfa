.. ===========================================================================
.. plan.rst: LMX design, floorplan, clocking and budgets
.. ===========================================================================

==========================
LMX design specification
==========================

1. Design
=========

LMX is the link multiplexer and scheduler of an automotive video serializer.
It takes eight valid/ready streams, cuts them into 6-byte payloads, protects
each payload with a (64,56) SEC-DED code and queues the codewords in twelve
SRAM macros. A scheduler then picks one stream per cycle, and the granted
word is corrected, given a 16-bit header and sent to the PHY as one 64-bit
link word. The control stream is served by strict priority under a token
bucket, the other streams by deficit-weighted round-robin in payload bytes,
and every stream is gated by credits from the deserializer's receive buffer.

The block is one flat level, the module ``lmx``, in IHP SG13G2. Its ports,
link word, registers and scheduling rules are given in the LMX interface
specification. This specification gives the implementation that meets them.
Section 17 gives the plan of ``lmx_q1k``, the derivative level with deeper
queues of release 1.6. The main targets of ``lmx`` are listed below.

.. table:: Main targets

   ==========================  =====================================================
   item                        target
   ==========================  =====================================================
   core clock ``clk``          140 MHz (7.142 ns)
   register clock ``aclk``     70 MHz (14.284 ns), derived from ``clk`` and
                               synchronous with it
   scan shift                  25 MHz on both clock ports
   corners                     setup at the slow corner (1.08 V, 125 C) with 5% OCV,
                               hold at the slow and fast corners
   uncertainty                 200 ps setup, 50 ps hold
   size                        about 30,000 cells at the first synthesis
                               (30,379 at depth 2) and 12 SRAM macros; 40,931
                               placed, fill excluded (section 13.1); release
                               1.4: 28,524 synthesized at depth 3 (section 13)
   grant loop                  one cycle
   control latency             12 cycles from input beat to link word, idle link
                               with credit
   lone stream                 granted in every cycle
   clock trees                 insertion delay at most 3.0 ns, skew at most 0.6 ns
   outline                     rectangle 1.4:1 at 53% utilization
   layers                      signals on Metal1 to Metal5, grid on Metal5 and
                               TopMetal1, TopMetal2 left to the top level
   static IR drop              at most 3% per rail
   ==========================  =====================================================

2. Pipeline
===========

Each stream has its own write side, from its input pins to its queue. The
read side starts at the queues and meets the other streams at the scheduler
and the head. Registers are named below by the module that holds them.

2.1 Write side
--------------

The write side of one stream has four stages.

1. The input register (``lmx_in_skid``) holds two beats at the pins.
   ``tready`` comes from a flip-flop: a beat that transfers in a cycle in
   which the segmenter stalls waits in the second entry, and ``tready`` is
   low from the next cycle for as long as that entry is full.
2. The segmenter (``lmx_seg``) compacts the kept bytes in lane order, cuts
   them into payloads of up to 6 bytes and adds fill, start, end, frame mark
   and spare bits. It puts out at most one payload per cycle. A beat with no
   kept byte is dropped and counted.
3. The encoder (``lmx_secded_enc``) forms the Hsiao codeword and loads it
   into its write register. Error injection flips the requested bits as a
   word is loaded.
4. The queue accepts the codeword and loads it into a macro input register
   at the edge that ends that cycle: the data register of its single-port
   bank, or the port A data register of the shared two-port queue. The
   macro writes it at the next edge. A single-port write that meets a
   refill read on its bank waits one more cycle in its data register
   (section 4.1), and a write to the shared two-port queue waits for its
   turn on port A (section 4.2).

2.2 Read side
-------------

The read side has seven stages.

1. The refill read is requested by the prefetch buffer whenever the entries
   it holds and the reads it has outstanding, less the grant of this cycle,
   are fewer than its depth (``PREFETCH_DEPTH`` for video and Ethernet,
   ``TWO_PORT_PREFETCH_DEPTH`` for audio and control, both 3). The queue
   acknowledges the read in the same cycle and loads its macro input
   registers (``REN`` and address of the bank, or of port B) at the edge
   that ends it. 2. In the next cycle those registers drive the macro pins.
   The macro clock leads the channel's flip-flops (section 7.2), and the
   macro reads at its edge ahead of the edge that ends the cycle. 3. The
   macro output is valid in the cycle after that. The prefetch buffer
   (``lmx_prefetch``) takes it when the queue's registered ``rd_valid`` is
   high, on a single-port queue through the bank select of a registered bank
   bit, and stores it at the edge that ends that cycle. The head's valid bit
   and fill field come from flip-flops. 4. The scheduler (``lmx_sched``)
   grants at most one stream per cycle (section 5). The grant is
   combinational, and it is registered at the edge that ends the cycle by
   the head and by the granted prefetch buffer. 5. In the cycle after the
   grant, the head (``lmx_head``) selects the granted entry among the eight
   prefetch buffers, with its stream and sequence numbers, and stores them
   in the head stage register. 6. In the next cycle the head decodes and
   corrects the word and builds the header (``lmx_head_decode``), and pushes
   the link word into the output buffer (``lmx_link_fifo``). 7. The output
   register drives ``link_valid`` and ``link_data`` from its flip-flops. The
   word stays there until a cycle with ``phy_ready`` high. A FIFO of four
   entries holds the words behind it (section 16.1).

A read requested in the cycle of a grant lands in its entry at the third
edge after the grant, so the refill loop takes three cycles (section 6).

2.3 Latency
-----------

The table below follows a control payload through the pipeline on an idle
link with credit. Edge 0 is the rising edge at which the input beat that
completes the payload transfers, and each row names the register that is
loaded at that edge.

.. table:: Control latency, input beat to link word

   ====  ================  ====================================================
   edge  stage             register loaded at the edge
   ====  ================  ====================================================
   0     input             entry of the input register
   1     segment           payload register of the segmenter
   2     encode            write register of the encoder
   3     port A            port A enable, address and data registers of the
                           shared queue; the queue's count, so the word can
                           be read in the next cycle
   4     write, port B     SRAM entry, through port A (macro clock edge);
                           port B enable and address registers of the read
                           acknowledged in the cycle before
   5     refill read       SRAM read through port B (macro clock edge),
                           output valid after the edge; ``rd_valid``
   6     prefetch          prefetch entry, head valid
   7     grant             grant register of the head
   8     select            head stage register
   9     decode            output register, which drives the link,
                           ``link_valid`` high
   10    link              none, the word transfers with ``link_valid`` and
                           ``phy_ready`` high
   ====  ================  ====================================================

The word transfers at edge 10, 10 cycles after the input beat, against the
limit of 12. The workload run measures 10 cycles, the longest over its three
phases (idle link, empty token bucket and saturating audio), at both clock
periods (``make bench`` at 7.142 ns and ``make bench-s160`` at 6.25 ns on
commit eefc6d7). One of the remaining 2 cycles covers a port B read that
waits behind a read that lost the cycle before.

3. Units
========

The units and their planned cell counts are listed below. The counts are
estimates made before synthesis.

.. table:: Units and planned cell counts

   ===============================  ===================================================  =======
   unit (module)                    function                                             cells
   ===============================  ===================================================  =======
   ``lmx_in_skid``, 8               two-entry input register at the pins                 2,000
   ``lmx_seg``, 8                   compaction, 6-byte payloads, boundary and fill bits  9,500
   ``lmx_secded_enc``, 8            Hsiao (64,56) encoder and write register             1,700
   ``lmx_queue_sp``, 5              512-entry queue over two single-port banks           1,000
   ``lmx_queue_tp``, 1              shared two-port queue, regions, port arbitration     500
   ``lmx_prefetch``, 8              prefetch buffer of ``PREFETCH_DEPTH`` entries        2,000
   ``lmx_sched``                    credits, token bucket, round-robin, grant            2,500
   ``lmx_head``                     8:1 select, decode, header, output buffer, link      1,300
   ``lmx_axil``, ``lmx_regs``       AXI4-Lite slave, register file, counters             3,500
   wrappers                         SRAMs, clock gates, synchronizers                    300
   hold delay cells                 address and data pins of the macros (section 12.2)   1,000
   total                                                                                 25,300
   ===============================  ===================================================  =======

Synthesis buffering brings the first synthesis to 30,379 cells at depth 2.
Placement, the clock trees and timing repair bring the final layout to
40,931 placed cells, fill excluded, as section 13.1 breaks down; the hold
delay cells on the macro pins come to 1,020 of those. The prefetch depth is
set by two parameters of ``lmx``, ``PREFETCH_DEPTH`` for the video and
Ethernet streams and ``TWO_PORT_PREFETCH_DEPTH`` for the audio and control
streams. Both are 3 by default and accepted from 1 to 4, and each step of
depth adds about 1,000 cells. Depth 3 is the smallest at which the
three-cycle refill loop grants a lone stream in every cycle (sections 6 and
13).

4. Memories
===========

4.1 Single-port queues
----------------------

Each of ``vid0`` to ``vid3`` and ``eth`` has a 512-entry queue in two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, which makes ten macros. Entry n
is stored at address n/2 of bank n mod 2, so the reads of one stream
alternate between its banks.

Every input of a bank comes from a register of the queue with no logic
between the register and the pin: ``REN`` and ``WEN``, the address, and a
data register of its own. The read and the write decided in a cycle are
loaded into these registers at the edge that ends it, and the bank acts on
them at the next edge (section 16.3). A bank does one read or one write per
cycle. The refill read takes its bank, and a word accepted for the same bank
stays in that bank's data register for one more cycle, while the queue's
holding register keeps its bank and address. The stream's next read goes to
the other bank, so the write then finds its bank free. A word accepted in
one cycle can be read from the next, because its write reaches the macro
one edge before that read. A word that waits shares its bank's parity with
the read that made it wait, so it is at least two entries past that read
and is never read before it is written. The queue's ready toward the
encoder comes from flip-flops and never from the read request, so the grant
does not reach back into the write side.

Write priority was rejected. With gaps in the input, it puts the read and
write pointers in one bank again and again, and a backlogged stream loses
one link cycle in three at depth 2.

4.2 Shared two-port queue
-------------------------

``aud0``, ``aud1`` and ``ctl`` share two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
macros. Both macros are addressed together and hold bits 31:0 and 63:32 of
one codeword. Port A writes and port B reads, and both ports are clocked by
``clk``. The 256 entries are split into one region per stream by the region
registers. The regions after reset are listed below.

.. table:: Regions after reset

   ========  =====  =====  ===========
   stream    base   size   entries
   ========  =====  =====  ===========
   ``aud0``  0      96     0 to 95
   ``aud1``  96     96     96 to 191
   ``ctl``   192    64     192 to 255
   ========  =====  =====  ===========

Port A takes one write per cycle, ``ctl`` first and then the audio streams
in turn. Port B takes one read per cycle in this order: a read that lost the
cycle before, a ``ctl`` prefetch fill, the refill of the stream granted in
this cycle, then the other fills in turn. ``ctl`` is therefore never held
behind saturating audio. The write and the read chosen in a cycle are loaded
into the port A enable, address and data registers and the port B enable and
address registers at the edge that ends it, and the macros act at the next
edge, so a word written in one cycle can be read in the next. The read data
is valid in the cycle after the macros read it, marked by the queue's
registered ``rd_valid`` of its stream. A region may be changed only while
its stream is disabled and empty, and a write that breaks this rule is
answered as the LMX interface specification, section 6.1, states. Port A
forms a write address from the region base in the cycle that grants the
write, and the stream's count changes at the edge that ends that cycle, so
the register file's check counts a codeword held in the stream's encoder
as a word of the stream: a region write taken at that edge would otherwise
move the region under a word written at the old base.

4.3 Macro wrappers
------------------

Each macro sits in a wrapper (``lmx_sram_sp256x64`` or ``lmx_sram_tp256x32``)
that ties its unused pins as listed below.

.. table:: Macro tie-offs

   ======================  ==========  ===============================================
   pins                    value       reason
   ======================  ==========  ===============================================
   ``*_DLY``               1           required by the macro's documentation
   ``*_BIST_EN``           0           built-in self-test not used
   all other ``*_BIST_*``  0           built-in self-test not used
   ``*_BM``                all ones    every bit written
   ``*_MEN``               1           keeps the macro enable off the grant path
   ======================  ==========  ===============================================

A macro with ``REN`` and ``WEN`` low does nothing and draws no clock power,
so the macros are not clock-gated. A read (``MEN`` and ``REN`` high at a
rising edge) puts the data on ``DOUT`` after that edge, and ``DOUT`` holds
while ``REN`` stays low. Every ``REN``, ``WEN``, address and data pin is
driven by a register of its queue, and the enable registers load in every
cycle, so they return to 0 after each access. The grant reaches only the
next values of the enable registers and the address select in front of the
address registers.

4.4 Conflicts
-------------

The table below lists where two requests meet on one memory resource and
what happens. The conflicts at the registers and counters are given in the
LMX interface specification, section 7.

.. table:: Memory conflicts

   ===============================  =====================================  ====================================================
   resource                         requests                               outcome
   ===============================  =====================================  ====================================================
   single-port bank                 refill read and write                  the read goes, the write waits one cycle
   two-port queue, port A           writes of ``ctl``, ``aud0``, ``aud1``  ``ctl`` first, the audio streams in turn
   two-port queue, port B           waited read, ``ctl`` fill, granted     one read per cycle in that order
                                    refill, other fills
   two-port entry                   write and read of one entry            cannot meet, since an entry is read only after its
                                                                           write has completed
   prefetch entry                   head read of a granted entry and a     the head reads the old word in the cycle after the
                                    landing word                           grant, and no word lands in the entry before the
                                                                           third edge after the grant (section 6)
   output buffer                    grant and ``phy_ready``                every grant counts against the room until its word is
                                                                           in the buffer, ``phy_ready`` reaches only the output
                                                                           register and the read pointer (section 16.1)
   ===============================  =====================================  ====================================================

5. Grant loop
=============

The grant loop is closed in one cycle. Every state that a grant changes is a
register, and the next cycle's decision reads the new value. These registers
are listed below.

.. table:: Registers of the grant loop

   =======================  ==================  ==========================================================
   state                    module              change at the edge that ends a grant's cycle
   =======================  ==================  ==========================================================
   head valid, head fill    ``lmx_prefetch``    the granted entry leaves, the next entry becomes the head
   credit count             ``lmx_sched``       less one, or unchanged with a return in the same cycle
   deficit                  ``lmx_sched``       less the byte count on a round-robin grant, plus the
                                                quantum when the cycle tops up
   token count              ``lmx_sched``       less the byte count on a priority grant, plus the rate
                                                in every cycle
   round-robin pointer      ``lmx_sched``       moves to the stream of a round-robin grant
   grant in flight          ``lmx_head``        the registered grant, counted against the room
   =======================  ==================  ==========================================================

A cycle t proceeds as follows.

1. The head valid bits and fill fields leave the prefetch flip-flops in the
   channels and reach the scheduler in the spine.
2. Each stream's eligibility is formed from its enable bit, its head valid
   bit, a credit count above zero and the room of the output buffer. The
   room is computed from registers only.
3. The priority test compares the token count with the byte count of the
   ``ctl`` head.
4. Without a priority grant, the round-robin picks the first competitor with
   a positive deficit at or after the pointer. If no competitor has one,
   every competitor gets its quantum in this cycle and the first competitor
   is picked.
5. The one-hot grant selects among next values that were computed in
   parallel from registers (deficit with and without quantum and charge,
   credit with and without the grant, token count with each byte count).
   The selected values are written at the edge that ends cycle t.

Because the grant also decides the refill read (section 6), its arrival time
sets both the grant loop and the paths into the queues' macro input
registers, which sit in the channels beside the macro pins. The longest
wires of the loop run to the fill fields of ``eth`` and ``vid3``. In the
floorplan of section 10 their ``DOUT`` pins 48 to 50 lie about 0.66 mm east
of the scheduler region's centre and 0.49 mm from the middle band's centre
line, which gives about 1.15 mm of wire to the scheduler. The fill fields of
the west column lie about 0.40 mm west of the region's centre, or 0.89 mm of
wire. The longest path from the grant to a macro input register runs into
the ``vid0`` and ``vid2`` channels, whose ``REN`` pins lie about 1.11 mm
from the region's centre.

6. Refill loop and head path
============================

The refill read of a granted entry is requested and acknowledged in the
grant's own cycle t. The queue loads its macro input registers at edge t+1,
the macro reads at its clock edge ahead of edge t+2, the word is on
``DOUT`` in cycle t+2 and lands in its entry at edge t+3, and the entry can
be granted in cycle t+3. A stream has up to two reads outstanding, one in
the macro input registers and one on ``DOUT``, besides the entries it
holds. A lone backlogged stream at depth 2 is therefore granted in two
cycles of three, as the table below shows for words w0 to w5, starting
with two entries held and no read outstanding.

.. table:: Lone stream at depth 2

   =====  =======  =====  ==============  ================  ================
   cycle  head     grant  read            read in the       ``DOUT`` valid
                          acknowledged    macro input
                                          registers
   =====  =======  =====  ==============  ================  ================
   t      w0       w0     w2
   t+1    w1       w1     w3              w2
   t+2    none                            w3                w2
   t+3    w2       w2     w4                                w3
   t+4    w3       w3     w5              w4
   t+5    none                            w5                w4
   =====  =======  =====  ==============  ================  ================

At depth 3 the third entry covers the cycle in which the word is on
``DOUT``, so the stream is granted in every cycle, as shown below. At
depth 1 it is granted in one cycle of three.

.. table:: Lone stream at depth 3

   =====  =======  =====  ==============  ================  ================
   cycle  head     grant  read            read in the       ``DOUT`` valid
                          acknowledged    macro input
                                          registers
   =====  =======  =====  ==============  ================  ================
   t      w0       w0     w3              w2                w1
   t+1    w1       w1     w4              w3                w2
   t+2    w2       w2     w5              w4                w3
   t+3    w3       w3     w6              w5                w4
   =====  =======  =====  ==============  ================  ================

The reads alternate between the two banks of a single-port queue, so a
stream's own refills never meet on one bank. Depth 4 adds an entry that
rides out gaps in the queue's writes and lost port B reads. The reference
model gives the lone stream's share at each depth (``python3
model/lmx_model.py figures``: 33.4, 66.7, 100.0 and 100.0% of 1,000 cycles
at depths 1 to 4), and the pipeline model checks it at depths 2 and 3
(LMX credit and pipeline protocol models, section 1.2).

The head path starts at the granted entry. The prefetch buffer presents the
entry granted in the cycle before through a registered slot index, and the
entry keeps its word for that whole cycle: the grant frees it at the edge
that ends the grant's cycle, and no word lands in a freed entry before the
third edge after the grant. In that cycle the head selects the word by its
registered grant and stores it in the head stage register. The decode, the
correction and the header follow in the next cycle (section 16.1).

7. Clocks
=========

7.1 Clocks and modes
--------------------

The clocks are listed below.

.. table:: Clocks

   ===========  ===========  ===================  ==========  ===============================================
   clock        port         period               mode        domain
   ===========  ===========  ===================  ==========  ===============================================
   ``clk``      ``clk``      7.142 ns (140 MHz    ``func``    streams, queues, prefetch, scheduler and its
                             grade), 6.25 ns                  settings, head, link, counters
                             (160 MHz grade)
   ``aclk``     ``aclk``     14.284 ns, 12.5 ns   ``func``    AXI4-Lite slave and register file
   ``clk``      ``clk``      40 ns                ``shift``   scan chains 0 to 6
   ``aclk``     ``aclk``     40 ns                ``shift``   scan chain 7
   ===========  ===========  ===================  ==========  ===============================================

The flow closes the layout at the 160 MHz grade, and each level is signed
off at both (section 16; ``constraints/grades.mk``).

``aclk`` comes from the same source as ``clk`` at the top level, and its
rising edges coincide with every other rising edge of ``clk``. Both clocks
are declared on their own ports and timed together as related clocks. The
crossings between them are synchronous paths without synchronizers, and a
path between the domains gets one ``clk`` period.

Every event counter and every state that the scheduler changes lives in
``clk``, and ``aclk`` reads them across the crossing. An ``aclk`` cycle
spans two ``clk`` cycles, so a command from ``aclk`` to ``clk`` (credit
reload, counter clear, error clear, error injection) is a toggle that
``lmx_toggle_pulse`` turns into a pulse of one ``clk`` cycle.

The two modes are set by the test inputs as listed below.

.. table:: Modes

   =========  ===========  =============  ===============================================
   mode       ``scan_en``  ``test_mode``  use
   =========  ===========  =============  ===============================================
   ``func``   0            0              operation
   ``shift``  1            1              scan shift, both clocks at 25 MHz
   =========  ===========  =============  ===============================================

7.2 Clock trees
---------------

The ``clk`` tree reaches about 6,400 flip-flops, 113 clock gates and the
14 macro clock pins (``A_CLK`` of each single-port macro, ``A_CLK`` and
``B_CLK`` of each two-port macro) in release 1.4 (section 13; release 1.3:
about 5,000 flip-flops and 76 gates). The ``aclk`` tree reaches the
register file with its 4 clock gates and the AXI4-Lite slave with its 4,
about 400 flip-flops. Both trees are built to one target insertion
delay of at most 3.0 ns, with skew of at most 0.6 ns within each tree and
between them. The clock tree stage builds them in the four steps below.

1. Each clock gate is moved to the centre of the flip-flops that it clocks
   and legalised there, so the gated net stays short; its enable is a timed
   data path and takes the distance instead. Where the enable's driver is
   then more than 100 um from the gate, an ``sg13g2_buf_4`` beside the
   driver takes the long wire. Once the tree is built, each gate moves again
   to the centre of the branch buffers and registers that it drives. Spare
   flip-flops (section 10.7) with an ungated register of their clock within
   100 um are taken off the clock and join the nearest ungated leaf with
   room after the tree is built; the others stay on the clock and get their
   branch from the tree builder.
2. The register trees are built with the macro clock pins taken off. Sinks
   are clustered eight to a buffer within 150 um, which keeps the kit's
   fan-out limit of 8 on every clock net. The slew aim is 70 ps at the
   registers at the slow corner, where the tree builder times the tree,
   against the sign-off's limit of 150 ps at the typical corner, and the
   leaf buffers are ``sg13g2_buf_4`` by name: left to the builder at this
   aim they were ``sg13g2_buf_8``, and at an aim of 100 ps the trunk's
   edges passed 150 ps (section 7.4). A skew limit of zero
   gives a balanced tree that spends no skew on data paths. The tree uses
   ``sg13g2_buf_4`` and larger, and long clock nets get buffers of their
   own.
3. Each macro, or each set of macros whose channel flip-flops (those that
   write their data inputs or take their data outputs) are the same, gets
   a buffer chain of its own. The two banks of a single-port queue share
   one chain, which ends halfway between their clock pins across their
   channel; each half of the two-port queue has its own channel and chain,
   and both clock pins of a two-port macro hang on that chain. The chain is
   fed from an ungated net of the tree above the channel flip-flops, driven
   within 2 mm of the macros, and ends beside their clock pins, on the
   channel side, with at most 350 um between buffers. Each candidate chain
   is sized by load: from the macros back to the feed, every stage gets the
   smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
   that keeps the edge at the pins it drives under 120 ps on the placement
   estimate. A chain that comes too late then has its slowest stage made
   one size larger at a time. Of the 60 best-ranked feeds and lengths, the
   chain whose macros all see the clock within 0.02 ns of the aim
   (``MACRO_LEAD``) before the mean arrival at the channel flip-flops, and
   that draws the least power at the clock's activity, is kept; where none
   comes within 0.02 ns, the nearest. A chain more than 0.03 ns off that
   aim once the other chains are in place is chosen again, for up to five
   rounds. Release 1.3 aimed at 0.41 ns, and its extracted chains landed
   within about 0.07 ns of their estimate, which kept the routed leads
   inside its window of 0.3 to 0.5 ns. Release 1.4's window is 0.75 to
   0.95 ns at the slow corner, with the floor set by the read into the
   channel: 0.75 ns on a single-port macro, 0.55 ns on a two-port macro's
   read port (``B_CLK``), and release 1.3's 0.41 ns on a two-port write
   port (``A_CLK``), which feeds no channel register (``make
   clock-report``, ``flow/config.mk``). The routed leads came out 0.10 to
   0.25 ns above the tree's placement estimate, since routing delays the
   channels' register trees and hardly the chains of strong buffers, and
   the spread between macros grew to about 0.2 ns: an aim of 0.85 ns gave
   0.955 to 1.100 ns, and 0.74 ns gave 0.69 to 0.88 ns, at which the
   single-port write data needed 616 hold delay cells and the cells other
   than spares exceeded their area bar. The tree aims at 0.80 ns; on the
   build of commit 1e939e4 the leads are 0.790 to 1.006 ns on the
   single-port macros, 0.936 and 0.949 ns on the two-port read ports and
   0.671 ns on their write ports, so one single-port macro (``g_queue_sp[4]``, bank 1, 1.006 ns)
   lies above the window. The clock ECO stage after routing (below) brings
   every lead inside the window.
4. Buffers are added at the ``aclk`` root, beside its port, until the mean
   arrival at the ``aclk`` registers is within half a buffer delay of the
   mean arrival at the ``clk`` registers. The two ports can then be driven
   with coincident edges.

The macro chains and the ``aclk`` root buffers are kept out of the setup
repair that follows, which works on the built trees. Hold is repaired later,
on the extracted routed layout (section 10.5). The stage writes the lead of
every macro in a report.

The early clock adds its lead to the SRAM read path and takes it from the
hold requirement at the address and data pins. Every macro input comes
from a register of its queue beside the channel (section 16.3), so the
paths that lose the lead are the short ones from those registers to the
pins; the grant's paths end at the registers' inputs and are timed against
the channel's own clock.

The routed tree is mended by a clock ECO stage after the recovery of hold
delay cells (``make clock-eco``, ``flow/clock_eco.tcl``; settings in
``flow/config.mk``). The wires of the built tree that run from one channel
of the floorplan to the next go round the end of the macro row between them,
since the macros take the routing layers below Metal5. On the build of
commit a06b60c nine pins of the trees had more than the clock report's
0.150 ns of slew at the typical corner, the worst a prefetch entry's gate
480 um from its leaf buffer round a macro row (0.197 ns), and one lead lay
above the window. The stage runs in rounds; each reads the timer on the
extraction of the layout before it, chooses its edits, makes them with every
other cell locked and routes the changed nets again:

- Two slew rounds at the typical corner, worst pin first, for each pin over
  0.145 ns: a clock gate's output net gets a buffer beside the gate; a tree
  buffer takes the smallest larger size that brings its pins within
  0.120 ns; otherwise the pin is fed by a new buffer beside it from a net of
  its own branch (behind the same gate, or none) whose driver sees it with
  no macro between them and is clocked at most 0.30 ns ahead of it, within
  400 um; otherwise a copy of the driver beside it takes the pin and the
  loads that the pin sees, so that each drives the wire round one side of a
  macro row.
- One lead round at the slow corner: a macro port within 0.01 ns of its
  window's ends, or outside it, gets one or two of its tap chain's buffers
  resized, the choice that the timer reads as leaving the least lead outside
  the windows of all macro ports, then the lead nearest 0.93 ns. The aim
  lies near the window's top because a macro clocked later takes hold from
  its write data: the SRAM's hold time at the fast corner is 0.35 to
  0.40 ns, and a draft of the stage that aimed at the window's centre took
  101 hold delay cells.
- Hold and setup are then repaired on the extraction with the routing
  stage's aims (section 10.5), since the edits move the clock at the
  registers behind them and at the ports' reference register.

The stage fails unless the clock report passes on its result at every
corner. In drafts of the stage, wider wires on the long clock nets raised
the slew that they were meant to lower (0.173 to 0.259 ns at one pin), and
buffers halfway along the wires round the macros raised the skew to 0.64 to
0.92 ns; neither is in the stage. Its figures on the release build are in
run record r18.

7.3 Clock gating
----------------

Every clock gate is an ``lmx_clkgate`` around ``sg13g2_slgcp_1``, whose test
enable is driven by ``scan_en``, so the gates are open during shift. A gate
serves at least 8 bits. Release 1.3 gates every register group that loads
in a minority of the workload's cycles, from its load condition in the RTL;
the function, the flip-flops and the pipeline are those of release 1.2,
which a lockstep run of both RTLs on every bench run shows (``make
lockstep``, section 15). The reason is the clock power report of release
1.2 (run r14, section 7.4): 2,307 registers without a gate drew 12.99 mW of
the 16.89 mW of sequential power, about 5.7 uW each whatever their
activity, against about 1.3 uW for a gated one. ``make load-rate`` measures
each group's load rate, the cycles per 100 of its clock in which its load
condition is true in the bench's workload, on release 1.2's RTL (the run
record's "Release 1.2: load rates"); ``make gate-rate`` gives each gate's
enable rate on the RTL of the checkout.

A gate sees the clock earlier than the flip-flops behind it, so its enable
has less than a full cycle. The grant and the read acknowledges that follow
it come late in the cycle, at the end of the grant loop (section 5); where
a group's load condition holds them, its gate opens on the condition that
every such load needs and that is known from flip-flops (an eligible
stream, a readable queue), which loads the group in more cycles than it
must, never in fewer. The gates are sinks of the register trees, and their
enable paths are timed and repaired against that earlier clock.

.. table:: Clock gates of release 1.4 (enable rates per 100 cycles of the gate's clock, ``make gate-rate`` on the RTL of commit eefc6d7)

   ===================================  =====  ============================================  ===========
   gated registers                      gates  enable                                        enable rate
   ===================================  =====  ============================================  ===========
   input register storage (head,        16     ``head_load``, ``spare_load``                 2.1 to 11.7
   spare entry)
   segmenter holding register           8      ``hold_load``                                 7.3 to 16.4
   prefetch entry storage, 3 entries    24     ``rd_valid`` at the entry's write slot        1.9 to 5.2
   a stream
   register file groups (control,       4      a write that hits the group                   0.0 to 0.4
   quanta, credit limits, regions)
   encoder output word, 64 bits         8      ``load``: a payload accepted                  5.6 to 15.6
   event counters, 32 bits              10     ``clear | inc``                               0.0 to 15.6
   null-beat counter, 32 bits           1      ``clear_pulse`` or a dropped beat             0.0
   injection flags, 8 bits              1      ``inject_pulse`` or an injection done         0.0
   queue write index and held           5      ``accept``: a word accepted                   7.3 to 15.6
   write's bank and address, 18 bits
   single-port bank data register,      10     a word accepted for the bank                  3.6 to 7.8
   64 bits
   single-port bank address register,   10     a readable word on the bank, a write for      10.6 to 89.0
   8 bits                                      it, or a held write
   port A address and data of the       1      a write granted on port A                     18.5
   two-port queue, 72 bits
   head stage, 73 bits                  1      a grant in the cycle before                   65.5
   output FIFO entry, 64 bits           4      a push with the output register full, at the  16.1 each
                                               entry's write pointer
   credit and deficit of a stream,      8      a reload, a return, an eligible stream,       20.1 to 56.0
   25 bits                                     or an empty stream with a deficit             (mean 45.5)
   token bucket, 20 bits                1      an eligible control stream or a bucket        33.0
                                               below its cap
   credit error flags, 8 bits           1      an error clear or a return at the limit       0.0
   scheduler settings copies (control,  3      the group's write pulse                       0.1 to 0.2
   quanta, credit limits)
   credit reload and error clear        1      a command pulse, or a command held            0.1
   commands, 16 bits
   AXI4-Lite write address, 12 bits     1      ``aw_take``                                   1.0
   AXI4-Lite write data and strobes,    1      ``w_take``                                    1.0
   36 bits
   AXI4-Lite read address, 12 bits      1      ``ar_take``                                   0.7
   AXI4-Lite read data and response,    1      ``ar_held``                                   0.7
   33 bits
   all                                  121
   ===================================  =====  ============================================  ===========

The gates per module, counted from the ``lmx_clkgate`` instances of the RTL
and equal to the 121 gates of its synthesis at depth 3 (section 13), are
listed below.

.. table:: Clock gates per module, release 1.4

   ======================  =========  ==============  =====
   module                  instances  gates each      gates
   ======================  =========  ==============  =====
   ``lmx_in_skid``         8          2               16
   ``lmx_seg``             8          1               8
   ``lmx_secded_enc``      8          1               8
   ``lmx_queue_sp``        5          5               25
   ``lmx_queue_tp``        1          1               1
   ``lmx_prefetch``        8          3 (depth)       24
   ``lmx_sched``           1          10              10
   ``lmx_settings``        1          4               4
   ``lmx_head``            1          1               1
   ``lmx_link_fifo``       1          4               4
   ``lmx_counter``         10         1               10
   ``lmx`` (top)           1          2               2
   ``lmx_axil``            1          4               4
   ``lmx_regs``            1          4               4
   all                                                121
   ======================  =========  ==============  =====

Release 1.2 had 44 gates: those of the input registers, the segmenters,
the prefetch entries (16 at depth 2) and the register file groups. Release
1.3 added 40, among them the gate of entry 3 of the four-entry output
buffer, for 84 in all. Release 1.4 adds 8 for the third prefetch entry of
each stream, 20 on the data and address registers of the single-port
banks, 1 on port A, 4 in ``lmx_settings`` (section 16.2), and the head
stage and the four FIFO entries in place of the output buffer's gate
(section 16.1): 121 in all. The holding register of a queue loaded every
cycle in release 1.2; it is read only in the cycle after a collision,
whose word was accepted, so it loads with each accepted word, and since
release 1.4 it holds the waiting word's bank and address while the word
stays in its bank's data register. The address register of a single-port
bank opens in up to 89 cycles of 100: a backlogged queue has a readable
word on the bank of its next read in most cycles, whether or not a read
follows. The credit gates of streams 5 and 6 open in 56 cycles of 100:
the group is gated as one, its mean rate being 45.5.

Register groups of 8 bits or more that no gate serves are listed below
with their load rate (``make load-rate``, release 1.2's groups; a dash for
groups added since) and their reason.

.. table:: Register groups of 8 bits or more without a clock gate

   ===============================  =====  ==========  ====================================================
   registers                        bits   load rate   reason
   ===============================  =====  ==========  ====================================================
   output register (``link_valid``  65     \-          loads when it is empty or its word transfers; the
   and ``link_data``)                                  load follows ``phy_ready``, too late for a gate's
                                                       enable (section 16.1)
   sequence counts                  48     8.3         6 bits a stream, under 8; one gate for all 48 would
                                                       open with every push, 66 cycles of 100
   grant of the cycle before        8      14.1        loads every cycle; its load condition is the grant
                                                       itself, at the end of the grant loop
   queue stored, occupied and       145    9.5 to      change with the read acknowledge, which follows the
   read index                              16.3        grant; the flop-based condition (a readable queue)
                                                       is true in 88 to 95 cycles of 100
   two-port queue count and         75     6.2 to 8.7  the same: the read acknowledge follows the grant;
   offsets                                             the write grant or a readable stream is true in 94,
                                                       94 and 41 cycles of 100
   round-robin pointer              8      62.1        moves with the round-robin grant; a competing
                                                       stream, its flop-based condition, in 66 of 100
   prefetch counts, slots and       112    \-          1 to 3 bits each, a stream, under 8 (64 bits and
   head valid                                          0.2 to 9.9 at release 1.2's depth 2)
   port B enable, address and       12     \-          loads every cycle: the read follows the grant, and
   read stream                                         its condition known from flip-flops, a readable
                                                       stream, holds in 94 of 100 cycles
   credit return register           8      \-          loads every cycle from ``crd_inc``
   input register flags             24     5.6 to 8.3  1 bit a stream, under 8
   encoder valid flags              8      53.0        1 bit a stream, under 8
   ===============================  =====  ==========  ====================================================

The word count pulses are decoded from a 1-bit pulse and a 3-bit stream
number since release 1.4 (section 16.1), where release 1.3 had 8 pulse
registers. The reset synchronizers and the toggle synchronizers of the
register file's commands stay on the clock, and so do the spare flip-flops
(section 10.7). In release 1.3's sign-off of the base (``make clock-power``
on the sign-off run of ``make record`` on a build of commit 33e0bcc) the
645 registers without a gate, spare flip-flops apart, draw 3.752 mW,
against a limit of 4.0 mW (release 1.2: 2,307 registers, 12.99 mW). No
layout of release 1.4's RTL has been signed off yet, so its figure is not
measured.

7.4 Clock power
---------------

``make clock-power`` breaks the clock network's power down by part from a
sign-off run's power output and that build's final database.
``flow/clock_network.tcl`` walks each clock from its port through buffers
and clock gates to the pins that they clock, with the capacitance of each
driven net in the parasitics that the power was computed with, and
``flow/clock_power.py`` adds the sign-off's power of each cell in the
workload (typical corner) and sorts the cells into the parts below. It
fails unless the cells of the walk are the sign-off's clock group, the
registers that the walk reaches are its sequential group, and the parts
add up to its clock and sequential figures; ``make clock-power-broken``
shows it failing on a copy with one clock buffer's power doubled and on one
with that buffer left out of the group.

The sign-off's power check puts an instance in its clock group when one of
its output pins carries a clock, and in its sequential group when the timer
counts it as a register; the macros are counted apart, and every other cell
is combinational. The clock group therefore holds the clock buffers and the
clock gates, each with its internal power and the switching of the net that
it drives: the wire and every pin on it, the registers' clock pins included.
The registers' own internal power at their clock pins counts as
sequential, and so does every register behind a clock gate. The net from a
clock port to the first buffer has no driving cell and is in no group
(about 6 uW for ``clk``).

The spare flip-flops of section 10.7 count as the sign-off counts them: as
registers in the sequential group, with their leaf and branch buffers in
the clock group. The report gives their own power by clock, the clock
buffers that serve them alone and their share of the leaf nets that they
share with other registers, and leaves them out of the tables of ungated
registers.

.. table:: Clock power by part in the workload, base, sign-off runs of r10, r11 and r13

   ==========================  =========  =========  =========  =========  =========  =========
   part                        r10 cells  r10 mW     r11 cells  r11 mW     r13 cells  r13 mW
   ==========================  =========  =========  =========  =========  =========  =========
   trunk                       157        4.100      93         3.012      259        4.470
   leaf buffers                342        5.614      342        4.149      535        4.933
   macro tap chains            53         1.535      26         0.484      22         0.299
   ``aclk`` root buffers       0          0.000      3          0.009      2          0.006
   clock gates                 44         0.109      44         0.108      44         0.109
   buffers behind clock gates  679        0.607      640        0.486      975        0.556
   clock power                 1,275      11.964     1,148      8.249      1,837      10.374
   ==========================  =========  =========  =========  =========  =========  =========

Run r13 is release 1.1 (commit 7d1df4b). Its register trees aim at 70 ps,
as in r10, with ``sg13g2_buf_4`` named as the leaf buffer; the tap chains
are those of r11's scheme. The 100 ps aim of r11 was not kept: with the
technology LEF's cut resistances, which the flow takes since release 1.1
(section 13.1), a trunk net driven by a ``sg13g2_buf_16`` to three trunk
buffers 258 to 343 um away gave them a 0.169 ns edge at the typical corner,
and one driven by a ``sg13g2_buf_8`` to six leaf buffers 0.159 ns, over the
clock report's 0.15 ns on every pin of the trees (first release run of
1.1, commit fcd1a43, run r12). Release 1.1 draws 10.37 mW in its clock
network, 1.59 mW less than release 1.0: the leaves and the trunk draw
0.31 mW less together though they have 295 more buffers (each leaf is a
``sg13g2_buf_4``, with half the internal power of a ``sg13g2_buf_8``), and
the tap chains draw 1.24 mW less. Its worst edge is 0.107 ns on the trees and 56 ps at a
register clock pin, at the typical corner.

The trunk is the ungated buffers that drive only buffers and clock gates,
and the leaf buffers are the ungated buffers that drive register clock
pins; the buffers of a macro tap chain reach macro clock pins only.

Run r10 is the release (commit 43e7995); run r11 is commit 2a09527 (tag
``r11``: release 1.0's flow with only these clock tree changes), with
``signoff run signoff/lmx.toml --only power,clocks`` and ``--only slack`` on
its build. The workload's power fell from 43.30 to 39.64 mW. Of the
clock power of r10, 6.63 mW was the cells' internal power and 5.33 mW the
switching of the clock nets, 2.72 mW of it in wire and 2.62 mW in pins.
Two changes to the clock tree stage (section 7.2) made the difference.

- The slew aim of the register trees went from 70 to 100 ps at the slow
  corner. At 70 ps, 311 of the 327 ungated ``clk`` leaf drivers were
  ``sg13g2_buf_8``, the smallest buffer that met the aim at a leaf's load of
  about 35 fF; a ``sg13g2_buf_4`` draws half its internal power and puts
  less than half its input load on the trunk. At 100 ps, 304 of them are
  ``sg13g2_buf_4``; the leaves' internal power fell from 3.34 to 1.88 mW and
  the trunk's from 1.83 to 1.15 mW, with 93 trunk buffers in place of 157.
  The registers' clock-pin power does not follow the edge: every internal
  power table of the clock pin of the kit's scan flip-flops stays within
  5% from 19 to 330 ps of input slew, and sequential power went from
  16.53 to 16.47 mW. The worst edge at a register clock pin is 64 ps at the
  typical corner (45 ps in r10), and the worst on the trees 122 ps, at a
  buffer behind a clock gate (93 ps in r10), against 150 ps.
- The macro tap chains are sized stage by stage and chosen for power, and
  the banks of a single-port queue share a chain. In r10 every stage but
  the first was a ``sg13g2_buf_16``, also where it drove only a short wire
  to add delay, and the two banks of each queue had chains of their own;
  the ``vid3`` pair's two chains ran from the root side by side with seven
  ``sg13g2_buf_16`` each. In r11
  seven chains of 26 buffers (10 ``sg13g2_buf_4``, 13 ``sg13g2_buf_8``,
  3 ``sg13g2_buf_16``) serve the twelve macros.

Two other settings of the register trees were tried and not taken. Their
figures are the ungated parts of the clock power on the routed layout,
timed outside the flow at the typical corner on the slow corner's
extraction with every clock net switching each cycle: 8.06 mW with the
slew aim of 100 ps and chains sized by load but not yet shared (11.34 mW
for r10). Leaving ``sg13g2_buf_16`` out of the register trees gave
8.25 mW, with 414 leaf buffers in place of 342 and a latency of up to
2.12 ns on the tree builder's estimate. A cluster diameter of 200 um in
place of 150 um gave 8.00 mW, of which the macro chains took 0.17 mW less
by another choice of feeds, while the leaves took 0.09 mW more: they fell
from 342 to 333 and eleven of them needed a ``sg13g2_buf_16``.

The changes cost the following, all within their limits (clock report of
r11, ``make clock-report CLOCK_STAGE=build/lmx/6_final``, and the sign-off
run above). The latest register clock arrives at 1.856 ns at the slow
corner (1.736 ns in r10), with 0.226 ns of skew (0.242 ns); at the fast
corner the skew is 0.108 ns (0.092 ns). The macro leads are 0.369 to
0.454 ns at the slow corner. Setup slack is +0.736 ns at the slow corner
and hold slack +0.073 ns at the fast corner (+0.569 and +0.092 ns in r10).
The layout holds 41,775 placed cells, 844 more than r10 (``make
cell-classes``). There are 187 more hold delay cells: the paths from the
input ports take 1,566 of them (1,282 in r10), and, as in r10, every one of
those paths meets hold at the fast corner on the extracted layout without
them (section 13.1); in all, 1,927 of the 2,702 are on such paths. There
are 1,060 more repair buffers and remapped gates, which the timing repair
after the clock trees and on the global routes put in while no path was
under its margin (clock tree and routing logs of r11: worst slack against
the repair's margin +0.170 and +0.598 ns at their start). The clock trees themselves have 100
buffers and 27 tap buffers fewer. Combinational power rose from 3.63 to
3.74 mW.

Release 1.3's power targets, in the sign-off's workload: at most 35.0 mW
for the base and its fixed level and 35.15 mW for the ECO revision and its
fixed level, and at most 4.0 mW for the registers that no clock gate
serves, spare flip-flops apart. The sign-off command measures the power but
holds it to no bar; ``make power-targets`` compares each level's figure and
the clock power report's ungated total with them.

Release 1.3 has 84 of the gates of section 7.3. On the build above the
clock network draws 7.830 mW in the workload and the sequential group
9.539 mW, against 10.418 and 16.892 mW in release 1.2 (run r14): the leaf
buffers fell from 543 to 253 and from 5.020 to 1.998 mW, the buffers
behind gates rose from 967 to 1,482 and from 0.555 to 1.312 mW, and the 84
gates draw 0.216 mW. The workload draws 31.71 mW in all (release 1.2:
41.42 mW). The spare flip-flops cost more than in release 1.2: 0.386 mW of their own
and 0.529 mW in 91 clock buffers that serve them alone (0.230 and 0 mW),
since 39 of the 58 have no ungated register of their clock within 100 um
and the tree builder reaches them with branches of their own (section
7.2).

The registers that no clock gate serves drew most of the sequential power
before release 1.3, as listed below by unit (module) for r11. A register
behind a gate drew 1.28 uW in the workload, one without a gate 5.72 uW
(``clk``); release 1.1 left the clock gating of the RTL as it was. The run record of r11
("Run r11: clock network power") lists every such register by name, with
its bits, power and the share of cycles in which its output changes.

.. table:: Registers that no clock gate serves, by unit, run r11

   ====================  ==========  ==========  ===============  ==========
   unit                  ungated     mW          % of sequential  gated
   ====================  ==========  ==========  ===============  ==========
   ``lmx_queue_sp``      585         3.239       19.7             0
   ``lmx_secded_enc``    520         2.871       17.4             0
   ``lmx_head``          327         2.009       12.2             0
   ``lmx_counter``       320         1.861       11.3             0
   ``lmx_sched``         236         1.379       8.4              0
   ``lmx_queue_tp``      86          0.484       2.9              0
   ``lmx_prefetch``      64          0.379       2.3              1,024
   ``lmx_axil``          97          0.285       1.7              0
   ``lmx`` (top)         40          0.241       1.5              0
   ``lmx_in_skid``       24          0.124       0.8              962
   ``lmx_toggle_pulse``  4           0.024       0.1              0
   ``lmx_rst_sync``      4           0.018       0.1              0
   ``lmx_seg``           0           0.000       0.0              793
   ``lmx_regs``          0           0.000       0.0              299
   all                   2,307       12.915      78.4             3,078
   ====================  ==========  ==========  ===============  ==========

The largest are the encoders' word registers (512 bits, 2.83 mW), the
event counters (320 bits, 1.86 mW), the single-port queues' write holding
registers (320 bits, 1.79 mW) and the head's output buffer (256 bits,
1.61 mW); in the workload their outputs change in 3.6, 0.4, 4.2 and 8.4 of
every 100 cycles.

8. Reset
========

``rst_n`` is the only reset. It asserts asynchronously in both domains and
is released through a two-stage ``lmx_rst_sync`` in each domain. The
synchronizer's output drives the asynchronous reset pins of its domain
through a buffer tree, and the release is timed against the domain's clock
as recovery and removal. The minimum length of ``rst_n``, the order in which
the domains leave reset and the state after reset are given in the LMX
interface specification, section 2.

In ``shift`` mode ``test_mode`` bypasses both synchronizers, so ``rst_n``
drives every register's reset directly and the tester controls it. The
SRAMs have no reset. The queue pointers are reset, so no entry is read that
was not written after the reset.

9. Scan
=======

Every flip-flop is replaced by its scan version (``sg13g2_sdfrbp`` or
``sg13g2_sdfrbpq``) in the floorplan stage, before the grid is built, and
the SRAMs stay outside the chains. After the first global placement the
flip-flops are stitched by location into eight chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk``
flip-flops, balanced in length, and chain 7 holds the ``aclk`` flip-flops
alone. No chain ends on the first stage of a synchronizer. ``scan_en``
reaches every scan enable and every clock gate's test enable through a
balanced tree of 777 buffers in 4 levels, which the placement stage builds
and keeps from repair (section 13.2). ``scan_out`` is tied low in the RTL until the chains are
stitched.

The spare flip-flops (section 10.7) stay out of the chains. They are
inserted after the stitching, as the plain ``sg13g2_dfrbpq_1``, which has
no scan input, and their outputs are open. A spare flip-flop in a chain
would shift a bit that no logic reads, and a metal-only change that takes it
into use would change that chain's length and order after the tester's
patterns were written. ``tests/scan_chains.py`` fails if a chain runs
through a spare cell or a flip-flop is neither a scan flip-flop nor a
spare, and the floorplan and scan target check (``flow/check_targets.py``)
fails if a chain holds a spare flip-flop.

10. Floorplan
=============

The floorplan is drawn by the floorplan script from the macro sizes, which
it reads from the netlist's masters, and from the cell area frozen at RTL
freeze. The macros are found by their master and by the stream named in
their hierarchy. All coordinates below are in um from the die's south-west
corner and are those of the flow run at commit be5ddc3.

10.1 Outline
------------

The outline was sized once, at RTL freeze, so that cells and macros fill 53%
of the core, which is drawn 1.4 times as wide as it is high. The cell area is
the routed cell area of the first full pass at the freeze, with the clock
tree and the repair buffers and without fill. The macro sizes come from the
kit's LEF. The derivation is given below.

.. table:: Outline derivation

   ===============================  =================================  ==================
   item                             basis                              value
   ===============================  =================================  ==================
   single-port macros               10 x 784.48 um x 118.78 um         931,805 um²
   two-port macros                  2 x 702.83 um x 136.97 um          192,533 um²
   macros                                                              1,124,339 um²
   routed cells, fill excluded      first full pass at RTL freeze      705,558 um²
   cells and macros                                                    1,829,897 um²
   core at 53%                                                         3,452,636 um²
   core at 1.4:1                                                       2,198.6 um by
                                                                       1,570.4 um
   core on the site and row grid    4,580 sites of 0.48 um,            2,198.40 um by
                                    415 rows of 3.78 um                1,568.70 um
   core area                                                           3,448,630 um²
   die                              10 um on each side, on the         2,218.56 um by
                                    routing grid                       1,590.12 um
   ===============================  =================================  ==================

The core starts at (10.08, 11.34), the 10 um margin rounded to the site and
row grid, and the die edges lie on the routing tracks. The die area is
3,527,777 um². At the freeze the cells and macros fill 53.06% of the core.
In the final layout of the flow run at commit be5ddc3 (run r09) the cells,
buffers included, and the macros fill 52.46% of the core, fill cells not
counted: that flow's repair adds fewer buffers than the first full pass.

Before synthesis the outline was estimated at about 2,147 um by 1,535 um
from the planned counts, 5,000 scan flip-flops and 25,000 other cells or
about 620,000 um². The routed
cell area came out 14% larger, and later netlists of the same RTL keep the
core sized from it.

10.2 Bands and columns
----------------------

The twelve macros form six pairs in three horizontal bands, with a west and
an east column in each band. In a pair the upper macro is placed R0 (pins
down) and the lower one MX (pins up), so both face one channel between
them. Every signal pin of both macro types lies on one long edge, which
makes this arrangement possible. The pairs are placed as listed below.

.. table:: Macro pairs

   ==========  ===============================  ===================================
   band        west column                      east column
   ==========  ===============================  ===================================
   top         ``vid0``, two single-port        ``eth``, two single-port
   middle      ``vid1``, two single-port        ``aud0``, ``aud1``, ``ctl``,
                                                the two-port pair
   bottom      ``vid2``, two single-port        ``vid3``, two single-port
   ==========  ===============================  ===================================

A single-port channel is 150 um high. It holds the stream's segmenter and
encoder at its west end, then the write register, the bank select and the
prefetch bits, each bit under its data pins. The two-port channel carries
the write and read sides of three streams and is 200 um high (section 10.6).
Each band's channel lies on the band's centre line, and each macro's lower
edge is rounded to the row grid (the bands' own edges are not). The vertical layout from the core's south
edge is given below.

.. table:: Vertical layout

   ================================  ==========  ====================  ====================
   item                              height      from the core's       y on the die
                                                 south edge
   ================================  ==========  ====================  ====================
   south margin, no pins             20 um       0                     11.3 to 31.3
   bottom band                       387.56 um   20                    31.3 to 418.9
   gap                               60 um       407.56                418.9 to 478.9
   middle band                       473.94 um   467.56                478.9 to 952.8
   gap                               60 um       941.50                952.8 to 1,012.8
   top band                          387.56 um   1,001.50              1,012.8 to 1,400.4
   north strip                       179.64 um   1,389.06              1,400.4 to 1,580.0
   ================================  ==========  ====================  ====================

The ``vid1`` pair is centred in the taller middle band. The gaps face the
backs of the macros, where no pins are, and carry cells, the grid and
routing. Over a macro only Metal5 is free for signals, and it runs
horizontally, so a wire between a channel and the area beyond one of its
macros must go round the macro's end through the spine, a strip or a gap.
The gaps are 60 um high for these wires (section 10.6). Rows are cut 4 um clear of every macro, and row pieces shorter than
20 um are dropped.

The columns across the core are given below.

.. table:: Horizontal layout

   ==========================  ============  ====================
   item                        width         x on the die
   ==========================  ============  ====================
   west strip                  99.84 um      10.08 to 109.92
   west column                 784.48 um     109.92 to 894.40
   spine                       270.08 um     894.40 to 1,164.48
   east column, single-port    784.48 um     1,164.48 to 1,948.96
   east column, two-port       702.83 um     1,246.08 to 1,948.91
   east strip                  259.52 um     1,948.96 to 2,208.48
   ==========================  ============  ====================

The two-port macros are 81.6 um narrower than the single-port ones. Their
pair keeps the east column's east edge, to within the 0.05 um that the site
grid leaves, so the east strip has one straight west edge, and the spine widens to 351.7 um beside the pair, from x 894.40
to 1,246.08. The scheduler sits there, at the middle band, between the eight
prefetch buffers, against the pair's west edge.

10.3 Strips, spine and regions
------------------------------

The logic outside the channels sits in the four areas listed below.

.. table:: Strips and spine

   ==============  ===================  ===================================================
   area            width                contents
   ==============  ===================  ===================================================
   west strip      100 um               input registers of the video and audio streams,
                                        each at its band
   spine           270 um, 352 um       ``lmx_sched`` beside the two-port pair, and the
                   beside the two-port  wires between the bands and the north strip
                   pair
   east strip      260 um               ``lmx_head`` with the output register and FIFO
                                        that drive the link, facing the link pins
   north strip     179.6 um             input registers of ``ctl`` (west end) and
                                        ``eth`` (north-east corner), ``lmx_axil``
   ==============  ===================  ===================================================

The ``crd_inc`` registers have no region, and the placer puts them between
the pins and the scheduler (section 16.2). The west strip holds no
segmenter, because the bottom band alone would fill
it to over 95% with two video streams. The register file has no area of its
own. Most of its outputs (enables, quanta, limits and token settings) go to
the scheduler, so the placer is left to put it between the AXI4-Lite slave
in the north strip and the scheduler in the spine.

Placement regions hold the units whose place the data flow fixes. A region
takes the unit's registers by name, together with the gates that serve
those registers alone, found by tracing back from their data inputs, and the
placer keeps every other cell out of it. The regions are listed below.

.. table:: Placement regions

   =====================  ======================================  ==========================  ==========================
   region                 registers                               x                           y
   =====================  ======================================  ==========================  ==========================
   scheduler              ``lmx_sched``                           1,000.7 to 1,240.1          497.0 to 936.5
   head                   ``lmx_head``                            1,955.0 to 2,193.5          534.2 to 1,057.1
   inputs, top band       input registers of ``vid0``             25.1 to 103.9               1,012.8 to 1,400.4
   inputs, middle band    input registers of ``vid1``, ``aud0``,  25.1 to 103.9               478.9 to 952.8
                          ``aud1``
   inputs, bottom band    input registers of ``vid2``, ``vid3``   25.1 to 103.9               31.3 to 418.9
   =====================  ======================================  ==========================  ==========================

The scheduler's region is 239.4 um wide and stands against the two-port
pair's west edge, reaching 120 um beyond the pair's channel to the north and
south. The spine's west 106 um stay outside it, so the wires out of the
``vid1`` channel and the gaps turn north and south there rather than cross
the scheduler's cells at the channel's mouth. The head's region
covers the middle third of the core's height, which is where the link pins
sit.

10.4 Pins
---------

Pins are placed by edge in data-flow order by the floorplan script, 0.3 um
wide and 1 um deep. The pins of one interface are ordered as ``tvalid``,
``tlast``, ``tuser``, ``tkeep``, ``tdata`` and ``tready``, with bus bits in
rising order. The pin groups are listed below.

.. list-table:: Pin placement, base revision
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - pins
     - edge
     - layer
     - span
     - order
   * - ``vid0_*``
     - west
     - Metal3
     - top band, y 1,012.8 to 1,400.4
     - north to south
   * - ``vid1_*``, ``aud0_*``, ``aud1_*``
     - west
     - Metal3
     - middle band, y 478.9 to 952.8
     - north to south
   * - ``vid2_*``, ``vid3_*``
     - west
     - Metal3
     - bottom band, y 31.3 to 418.9
     - north to south
   * - ``ctl_*``
     - north
     - Metal4
     - x 10.1 to 310.1
     - west to east
   * - ``s_axil_*``
     - north
     - Metal4
     - x 360.1 to 959.3
     - write address, write data, write response, read address, read data
   * - ``scan_in``, ``rst_n``, ``test_mode``, ``clk``, ``aclk``, ``scan_en``, ``scan_out``
     - north
     - Metal4
     - x 1,049.3 to 1,169.3, the centre
     - in that order, west to east
   * - ``eth_*``
     - north
     - Metal4
     - x 1,556.8 to 2,208.5
     - west to east
   * - ``link_valid``, ``link_data``, ``phy_ready``
     - east
     - Metal3
     - middle third, y 534.2 to 1,057.1
     - north to south
   * - ``crd_inc``
     - east
     - Metal3
     - lower third, y 272.8 to 514.2
     - north to south

The upper third of the east edge, above y 1,057.1, stays empty for the ECO
revision described in the LMX integration notes, and no pin sits on the
south edge. The ECO revision moves the ``eth_*`` pins there, on Metal3, in
the same order from north to south.

10.5 Placement and routing
--------------------------

The settings of placement and routing that follow from the floorplan are
listed below.

.. table:: Placement and routing settings

   ========================  ======================  ==================================================
   setting                   value                   reason
   ========================  ======================  ==================================================
   placement density         0.45                    the cells fill about 30% of the core outside the
                                                     macros, and spreading them leaves tracks for the
                                                     wires between the bands
   transition limit          1.5 ns                  the kit's 2.5 ns, which the sign-off's electrical
                                                     check holds, over 1.64, the largest growth of a
                                                     slew from its placement estimate to the
                                                     sign-off's extraction (section 13.2)
   signal routing layers     Metal2 to Metal5        Metal1 is left to the cells and the rails
   global-route adjustments  0.25, 0.20, 0.10 and    tracks held back for pin access and detailed
                             0.10 on Metal2 to       routing, most on Metal2, which the cells' pins
                             Metal5                  crowd, and little on Metal4 and Metal5, which
                                                     carry the wires across the macros and the spine
   global routes             one before repair, a    the repair after the first global route adds
                             whole new one after     about 2,500 buffers, and a new route lets every
                                                     net give way round them; it takes about a second
   repair margins on the     setup 0.3 ns, no hold   the global routes read the refill paths up to
   global routes             repair                  0.5 ns better than the extracted wires; their
                                                     hold reads err both ways (section 13.1)
   extraction                the technology LEF's    the sign-off extracts so; the platform's wire
                             cut resistances; each   settings give the cuts 0.002 ohm, and its
                             corner at its RC        extraction rules the nominal process. The slow
                             corner                  corner reads 1.12 and the fast 0.88 times the
                                                     nominal capacitance, as the sign-off's corners
   repair on the extracted   setup 0.25 ns; hold     that repair extracts the nominal process: on
   routed layout             0.01 ns, 0.06 ns at     a build of commit d13a16a with the earlier aims
                             the macros' pins, 0.03  (setup 0.05 ns, hold 0.03 ns), the worst slow path
                             ns at the registers     read 0.19 ns lower at maximum RC than nominal,
                             that data input ports   and per hold delay cell's worst path the
                             feed, and only at ends  minimum-RC fast corner read register and port
                             that miss it            ends at most 0.006 ns lower, the macros' pins
                                                     at most 0.038 ns lower. The input ports'
                                                     registers: the hand-off views time the port
                                                     paths from one reference register a clock and
                                                     read hold 0.016 ns below the sign-off at the
                                                     fast corner in release run r13 (make
                                                     views-gap); 0.03 ns is the 0.01 ns aim and
                                                     that gap, rounded up
   recovery of hold delay    cells whose paths keep  every corner of both modes, each at its RC
   cells                     the repair's aims       corner, on the routed layout's extraction
                             without them            (``make recover``)
   ========================  ======================  ==================================================

Over the macros only Metal5 is free for signals, so every wire between the
bands runs through the spine, a strip or a gap. The repair steps of
placement, clock tree synthesis and routing read the ECO revision's 3.6 ns
budgets for ``link_valid``, ``link_data``, ``phy_ready`` and ``crd_inc`` over
the functional constraints. The base therefore closes those paths with the
margin that the revision needs, while its sign-off keeps the functional
budgets.

10.6 Departures from the architecture plan
------------------------------------------

The implementation departs from the LMX architecture plan, sections 5 and 6,
in the points listed below.

.. list-table:: Departures from the architecture plan
   :header-rows: 1
   :widths: 18 22 22 38

   * - item
     - architecture plan
     - implemented
     - reason
   * - spine
     - about 120 um
     - 270 um, 352 um beside the two-port pair
     - Over the macros only Metal5 (horizontal) is free for signals, so
       every wire between a channel and the far side of one of its macros
       goes round the macro's end, and at the west column that end is the
       spine. With a 170 um spine and the scheduler's region 6 um from the
       ``vid1`` macros, the first global route left 151 tracks over
       capacity at the mouths of the ``vid1`` channel and the gap above it
       (runs r05 to r08). A 270 um spine with the scheduler's region kept
       against the two-port pair, the 60 um gaps below and the narrower
       straps of section 11 leave none on the committed placement and at
       most 4 tracks on two other placement seeds (run r09).
   * - east strip
     - about 350 um
     - 260 um
     - It gave the spine 100 um. It holds the head's region (239 um by
       523 um, about 2,500 cells) and, in the north-east corner, the
       Ethernet input registers.
   * - gaps between the bands
     - not given
     - 60 um, from 30 um
     - The gaps carry the wires that pass the macros' backs. The 60 um
       come from the north strip, which the congestion map showed nearly
       empty at 239.6 um and which keeps 179.6 um.
   * - two-port pair
     - in the east column, beside a spine of one width
     - aligned with the east column's east edge
     - The 81.6 um that the shorter pair leaves go to the spine, where the
       scheduler sits between the eight prefetch buffers, and the east strip
       keeps a straight edge for the head.
   * - two-port channel
     - about 150 um, as for every pair
     - 200 um
     - The channel carries three streams' write and read sides. On the
       planned counts (about 4,500 cells or 93,000 um²) a 150 um channel
       would be 88% full, and 200 um brings it to 66%. The 32-bit streams'
       segmenters are smaller than the average of the planned count, and a
       taller channel would take the height from the north strip.
   * - register file
     - in the north strip
     - no region of its own
     - Its outputs go mostly to the scheduler, so the placer puts it between
       the AXI4-Lite slave and the spine (section 10.3).
   * - Metal5 straps
     - over the whole core, the macros too
     - over the macros only
     - Between the macros a Metal5 strap runs parallel to the Metal1 rails
       and would block their via stacks to TopMetal1, and the channels need
       the Metal5 tracks (section 11).
   * - macro clocks
     - on the channel's own leaf
     - a buffer chain per macro from higher up the channel's tree
     - A leaf of the channel reaches the macro at the channel's own
       arrival, with no lead. The chain's feed and length set the lead of
       0.3 to 0.5 ns (section 7.2).

10.7 Spare cells
----------------

Both revisions carry groups of spare cells from placement on, so that a
later functional change can be made in metal only (LMX architecture plan,
section 10). A group holds the cells listed below, 23 cells and 241.3 um².

.. table:: Cells of a spare group

   ==========  ====================  =====  ==================================================
   type        master                cells  connections
   ==========  ====================  =====  ==================================================
   nand2       ``sg13g2_nand2_1``    2      inputs tied low, output open
   nor2        ``sg13g2_nor2_1``     2      inputs tied low, output open
   and2        ``sg13g2_and2_1``     2      inputs tied low, output open
   or2         ``sg13g2_or2_1``      1      inputs tied low, output open
   inv         ``sg13g2_inv_1``      2      input tied low, output open
   buf         ``sg13g2_buf_1``      1      input tied low, output open
   buf4        ``sg13g2_buf_4``      1      input tied low, output open; a repeater for a
                                            change's long net
   mux2        ``sg13g2_mux2_1``     1      inputs and select tied low, output open
   a21oi       ``sg13g2_a21oi_1``    2      inputs tied low, output open
   o21ai       ``sg13g2_o21ai_1``    1      inputs tied low, output open
   xor2        ``sg13g2_xor2_1``     1      inputs tied low, output open
   dfrbpq      ``sg13g2_dfrbpq_1``   1      ``D`` tied low, ``RESET_B`` tied high (inactive,
                                            not on ``rst_n``), ``Q`` open, ``CLK`` on a leaf
                                            of its clock's tree
   tielo       ``sg13g2_tielo``      5      the 33 low inputs, at most 8 a cell (the kit's
                                            fan-out limit)
   tiehi       ``sg13g2_tiehi``      1      the flip-flop's reset
   ==========  ====================  =====  ==================================================

Two neighbouring groups hold the gates of a change of about 20 gates, such
as the one planned for the ``aclk`` register block. The cells are named
``spare_g<NN>_<type>_<k>`` and their tie nets ``spare_g<NN>_lo_<k>`` and
``spare_g<NN>_hi_0``, so that scripts find them by name.

The placement stage inserts the groups after the first global placement,
the scan stitching, the tie sharing and the scan-enable tree, and before the
port buffers, the repair and the detailed placement, which legalizes them
(``flow/place.tcl``). ``flow/spares.py`` reads the globally placed layout,
with the macros found by their LEF class, the rows, the placement regions
and the units' registers by their instance names, and writes a Tcl file
into the stage folder that creates, connects and places the groups. The
stage sets dont_touch on the spare gates and tie cells and on the tie nets,
which keeps them from repair, buffer removal, hold repair and the recovery
of hold delay cells; the flip-flops are left free, since a dont_touch
flip-flop stops the clock tree builder (ODB-0370). A group that lies in a
placement region joins the region's group. The scan chains are stitched
before, and no spare flip-flop joins one (section 9).

The groups lie on the grids below.

- Base grid over the core: rows at most 240 um apart, the first and last on
  the core's south and north edges, the groups of a row twice as far apart
  as the rows, and every other row set off by half of that; on this core
  the rows are 224.1 um apart and the groups of a row 439.7 um, so that
  every point of the core lies within 222 um (Manhattan) of a grid point
  before the points move off the macros. Of two column phases, the one
  that needs fewer groups in all is taken.
- Dense grid over the register file with the AXI4-Lite slave
  (``u_regs``, ``u_axil``), the scheduler (``u_sched``) and the head
  (``u_head``), where a later change is most likely: the same form with
  rows at most 180 um apart (174.3 um, groups 314.1 um apart in a row). A
  dense point is kept where its tile holds at least 10 registers of one of
  these units; a base point within 180 um of a kept dense point is dropped.
- Each point moves to the nearest place where three rows hold the group's
  footprint (about 20 um wide), clear of the macros; points that come
  closer than 40 um become one group.
- A group is added where a standard cell, or a point of the core's edges
  every 20 um, still lies over 235 um from every group. The edge points
  stand for the cells that come after the spares: the port buffers, which
  the ECO revision moves with the Ethernet pins to the upper third of the
  east edge, where the base has no cell, and repair buffers in the south
  margin. The 15 um below the 250 um aim leave room for the group's own
  extent and the moves of legalization.

A spare flip-flop takes ``aclk`` in a tile of the register file's dense grid
and where at least a third of the 16 flip-flops nearest its group take
``aclk``, and otherwise the clock of most of them. It is placed beside the
nearest flip-flop on the root net of its clock (no clock gate between)
where one lies within 100 um of the group's centre, so that the clock tree
reaches it from a leaf that it builds anyway, and with the group's gates
otherwise. In a first build of the groups, on the netlist of commit
7d1df4b, with every spare flip-flop among its group's gates, 25 of 58
spare flip-flops had a leaf buffer of their own and the ``clk`` tree drew
0.53 mW more than in run r13. The clock tree stage therefore takes the
spare flip-flops off their root nets before it builds the trees and puts
each on the nearest leaf net of its clock's ungated tree that drives fewer
than 8 clock pins (``flow/cts.tcl``): with the trees built over them, 33
of the 58 still had clock buffers of their own, 0.218 mW in the workload
(``make clock-power`` on a build of commit 2e06358).

``make spares`` reports the spare cells of both revisions' final DEF
(``flow/spare_report.py``): count and area by type, their share of the
standard-cell area, the farthest standard cell from a spare gate or
flip-flop (Manhattan and Euclidean, cell centre to cell centre, tie cells
not counted as spares), and checks that fail it: the share from 1% to 3%,
every standard cell within 250 um, every group complete, every spare input
on a spare tie cell of its level and every tie net serving spare cells
alone, every spare output open, every spare flip-flop on a clock tree, and
the release's bars on the other cells (39,200 placed, 668,000 um²) and on
all cells (680,000 um²). ``make spares-broken`` shows it failing on a copy
without the group whose removal leaves a cell farthest from the spares, on
copies with a spare input open or on a net of the design, and on a missing
DEF. The figures of the build of commit 6671c8f (``make spares``, ``make
clock-power`` and ``make record``) follow, with those of the first build
of the groups, commit f3820b1 (tag study-spares), whose spare flip-flops
were built into the trees; both revisions have the same spare cells, and
the ECO revision's farthest cell is the base's.

The 58 groups are 36 on the base grid, 17 on the dense grid (8 register
file, 5 head, 4 scheduler) and 5 added for reach; of the 1,218 spare cells,
290 are tie cells.

.. table:: Spare cells, base

   ==================================================  =====================  =====================
   figure                                              commit 6671c8f         commit f3820b1
   ==================================================  =====================  =====================
   groups                                              58                     58
   spare cells                                         1,218                  1,218
   spare area                                          12,733.5 um²           12,733.5 um²
   share of the standard-cell area                     1.90%                  1.88%
   cells other than spares                             38,260, 658,304 um²    39,117, 665,763 um²
   all standard cells, fill apart                      39,478, 671,038 um²    40,335, 678,497 um²
   farthest standard cell from a spare gate or         221.9 um Manhattan     221.9 um Manhattan
   flip-flop                                           (``input6772``, a      (``input6772``)
                                                       west-edge port
                                                       buffer)
   spare flip-flops on ``clk``, on ``aclk``            48, 10                 48, 10
   their own power in the workload                     0.230 mW               0.393 mW
   clock buffers that serve spare flip-flops alone     none                   33, 0.218 mW
   power of the base in the workload                   41.423 mW              41.565 mW
   ==================================================  =====================  =====================

In the build of commit f3820b1 the sequential group rose by 0.430 mW
against run r13 (41.124 mW), of which the spare flip-flops drew 0.393 mW
(7.42 uW each on ``clk``, 3.72 uW on ``aclk``, with their data, reset and
output steady). On the leaves, in the build of commit 6671c8f, they draw
0.230 mW of their own and take 0.019 mW of their leaf nets' switching,
0.6% of the base's power; the spare gates only leak. ``make clock-power``
gives the spare flip-flops' own power apart from the other registers, and
leaves them out of the tables of ungated registers.

11. Power grid
==============

The grid is built on three layers, as listed below.

.. table:: Power grid

   ============  ===========  ========  =============  ===============  ==============================
   layer         direction    width     pitch per net  VDD to VSS       where
   ============  ===========  ========  =============  ===============  ==============================
   Metal1        horizontal   0.44 um   7.56 um        3.78 um          rails along every row
   Metal5        horizontal   1.8 um    25.2 um        10.8 um apart    over the macros, within a
                                                                        2 um halo
   TopMetal1     vertical     2.4 um    60 um          27.6 um apart    whole core height, the supply
                                                                        pins
   ============  ===========  ========  =============  ===============  ==============================

The TopMetal1 straps run over the whole height of the core. Their centre
lines lie at x 24.08 + 60k for ``VSS`` (37 straps) and at x 54.08 + 60k for
``VDD`` (36 straps). The net ``VDD`` joins the cells' ``VDD`` and the macros'
``VDD!`` and ``VDDARRAY!`` pins, and the net ``VSS`` joins ``VSS`` and
``VSS!``. The Metal1 rails reach the TopMetal1 straps through via stacks at
every crossing. Each via stack is as wide as its strap and blocks Metal2
to Metal5 there, so at every row the strap's width is lost to vertical
routing. The straps are 2.4 um wide for that reason: at 4 um the gcells
under them kept a third of their vertical tracks and held the last crowded
edges of the global route in the spine (run r09). At 2 um no TopVia1 fits
where the macros' Metal5 straps cross them. Over each macro the Metal5 straps cross its Metal4 supply
pins and connect to them, and they join TopMetal1 where the two cross. At a
pitch of 25.2 um at least one strap of each net crosses the 38.8 um ``VDD!``
span and the 73.3 um ``VDDARRAY!`` span of every single-port macro, and the
wider spans of the two-port macros.

Between the macros Metal5 carries signals only. A Metal5 strap there would
run parallel to the rails and block their via stacks, and the channels need
the Metal5 tracks. TopMetal2 carries nothing, so the kit's spacing rule for
wide TopMetal2 lines (TM2.bR) concerns the top level's lines alone.

The static IR drop is limited to 3% per rail. The drop of the top level's
grid down to the block's TopMetal1 straps adds to the block's own, so the
block takes at most 1% of the 3% and leaves 2% to the top level. The block's
drop is measured from its own straps with the activity of the workload run,
and is 0.08% (run r09).

12. Budgets
===========

12.1 Timing
-----------

The setup budgets of the planned critical paths are derived below at the
slow corner. The 0.2 ns uncertainty and the capture setup time are taken
from the 7.142 ns period. The clock variation stands for the 5% derate,
late on the launch clock and early on the capture clock, over the part of
the tree that the two do not share. That part is taken as 2 ns for paths
across the block and 1 ns inside a channel. The remainder is
divided by 1.05 for the 5% late derate on the data path. The macro's clock
to output time is taken from the kit's slow Liberty at the expected slew and
load and is derated directly. All figures are in ns.

.. list-table:: Setup budgets at the slow corner (ns)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - item
     - grant loop
     - refill enable
     - SRAM read, single-port
     - SRAM read, two-port
     - head path
   * - period
     - 7.142
     - 7.142
     - 7.142
     - 7.142
     - 7.142
   * - uncertainty
     - 0.200
     - 0.200
     - 0.200
     - 0.200
     - 0.200
   * - capture setup
     - 0.35
     - 0.35 (``REN``)
     - 0.35
     - 0.35
     - 0.35
   * - clock variation
     - 0.20
     - 0.20
     - 0.10
     - 0.10
     - 0.20
   * - macro clock 0.3 to 0.5 early
     -
     - costs 0.3 to 0.5
     - gives 0.3 to 0.5
     - gives 0.3 to 0.5
     -
   * - macro clock to ``DOUT``, 5.24 and 5.39 derated
     -
     -
     - 5.50
     - 5.66
     -
   * - left for logic and wire
     - 6.09
     - 5.61 to 5.80
     - 1.23 to 1.42
     - 1.08 to 1.27
     - 6.09
   * - planned path
     - about 5.0
     - about 5.0
     - 0.45 (bank select, entry load)
     - 0.45 (entry load)
     - 4.5 to 5.0
   * - margin
     - about 1.1
     - 0.6 to 0.8
     - 0.8 to 1.0
     - 0.6 to 0.8
     - 1.1 to 1.6

The grant loop runs from the prefetch head registers and the scheduler's
own registers through eligibility, priority and round-robin to the
scheduler's registers. The refill enable path runs from the same registers
through the grant to the farthest macro's ``REN``, ``WEN`` and address
select. The SRAM read runs from the macro clock through ``DOUT`` and the
bank select into the prefetch entry. The head path runs from the prefetch
entry over up to about 2.5 mm of wire through the 8:1 select, the decoder
and the header into the output buffer. Without the early macro clock the
SRAM read would keep only about 0.5 ns, which is why the macros are clocked
early.

The table derives release 1.3's budgets at 7.142 ns. Since release 1.4 the
grant ends at the queues' macro input registers and every macro input comes
from such a register (section 16.3). The refill enable path therefore ends
at those registers, timed against the channel's own clock, and a short
path from each register to its macro pin takes the macro clock's lead,
0.75 to 0.95 ns. The head path ends at the head stage register (section
16.1). Section 16 gives these paths at 6.25 ns.

The routed layout of run r09 has the worst path of each group at the slow
corner, on the extracted wires, as listed below (``make timing-final``).

.. table:: Worst routed path of each group, slow corner, run r09

   =================  ==========  ===================================================
   group              slack (ns)  worst path
   =================  ==========  ===================================================
   grant loop         +0.738      scheduler token count to token count
   refill enable      +1.256      scheduler credit flag to a two-port macro's
                                  ``B_ADDR``
   SRAM read          +0.611      ``eth`` macro ``DOUT`` to its prefetch entry
   head path          +0.921      ``vid1`` prefetch slot to the output buffer
   =================  ==========  ===================================================

The ports' budgets are given in the LMX integration notes. They count from
the mean clock arrival at the block's registers, so the insertion delay of
the trees does not count against them: the top level drives the clock
ports early by the insertion delay, which the timing models carry. The base
layout closes the link output and ``phy_ready`` paths with 0.7 ns of slack
and the ``crd_inc`` paths with 0.4 ns, so that the revised budgets of the
ECO revision can be met without moving logic. On the routed layout of run
r09 every one of these paths keeps at least +0.714 ns at the revised
budgets, at the slow corner in the flow's own timing.

12.2 Hold at the macro pins
---------------------------

The macros' address and data pins need 0.85 to 1.05 ns of hold at the slow
corner at the expected slews, about two and a half times their need at the
fast corner. The early macro clock takes 0.3 to 0.5 ns of it in release 1.3
and 0.75 to 0.95 ns since release 1.4, and the launching flip-flop's clock
to output time covers part of the rest. What remains, up to about 0.6 ns
with release 1.3's lead, is padded with at most one delay cell (about
0.7 ns at the slow corner) on each of the 816 address and data pins, within
the 1,000 hold delay cells of section 3. The longer lead of release 1.4
leaves less to pad.

12.3 Other budgets
------------------

The remaining budgets are listed below.

.. table:: Other budgets

   =========================  ======================================  ==================================
   budget                     plan                                    limit
   =========================  ======================================  ==================================
   cells                      about 25,000 before buffering, 30,379   60,000 on the synthesized count
                              synthesized, 40,931 placed (13.1);
                              release 1.4: 28,524 synthesized (13)
   control latency            10 cycles                               12 cycles
   grant loop                 1 cycle                                 1 cycle
   lone stream                every cycle at depth 3                  every cycle
   clock insertion delay      one target for both trees               3.0 ns
   clock skew                 within and between the trees            0.6 ns
   macro clock window         0.75 to 0.95 ns before the channel      set by the SRAM read and hold
   static IR drop                                                     3% per rail
   =========================  ======================================  ==================================

13. Cell count and prefetch depth
=================================

The first synthesis of the RTL at its freeze was run at depths 2, 3 and 4,
at the slow corner with every register kept. Depth 1 is accepted by the RTL
but was not considered, because the two-cycle refill loop of releases 1.0
to 1.3 granted a lone stream only every other cycle at depth 1. The counts are
listed below.

.. table:: Cell count by prefetch depth, RTL freeze

   ==================  ========  ===============  ==========  ===========  ============  =======
   ``PREFETCH_DEPTH``  cells     without          flip-flops  clock gates  placed cells  chosen
                                 buffers
   ==================  ========  ===============  ==========  ===========  ============  =======
   2                   30,379    29,199           5,385       44           42,228        yes
   3                   31,443    30,261           5,921       52           not placed    no
   4                   32,899    31,765           6,449       60           not placed    no
   ==================  ========  ===============  ==========  ===========  ============  =======

Depth 2 was chosen. It came nearest 30,000 cells, and it was the smallest
depth that met the lone-stream target with the two-cycle refill loop. Each
further step of depth added about 1,100 to 1,500 cells, of which some 530
were the flip-flops of the added prefetch entries.

Release 1.4 refills in three cycles (section 6), so depth 3 is the smallest
depth that grants a lone stream in every cycle, and ``PREFETCH_DEPTH`` and
``TWO_PORT_PREFETCH_DEPTH`` are both 3. The two-port streams need it too: a
backlog held in the shared queue is read once per cycle, and at depth 2 such
a stream is granted in two cycles of three. The first synthesis of release
1.4's RTL at each single-port depth, with ``TWO_PORT_PREFETCH_DEPTH`` at 3,
is listed below (``make synth-depths THREADS=4`` on the RTL of commit
eefc6d7, for 6.25 ns; ``runs/cell_counts.txt``). These counts come from a
later synthesis setup and period than the table above and are not comparable
with it.

.. table:: Cell count by prefetch depth, release 1.4

   ==================  ========  ===============  ==========  ===========  ===================
   ``PREFETCH_DEPTH``  cells     without          flip-flops  clock gates  chosen
                                 buffers
   ==================  ========  ===============  ==========  ===========  ===================
   2                   27,866    27,008           6,480       116          no, lone stream in
                                                                           two cycles of three
   3                   28,524    27,614           6,815       121          yes
   4                   29,705    28,647           7,160       126          no
   ==================  ========  ===============  ==========  ===========  ===================

A step of depth on the five single-port streams adds 658 to 1,181 cells, 335
to 345 flip-flops and 5 clock gates. Of the 6,815 flip-flops, 401 are in the
``aclk`` domain (register file, AXI4-Lite slave and its reset synchronizer).

The synthesized count is an estimate of the block's size. The placed count
of the first table is that of the first whole sign-off run. Section 13.1
gives the final layout's count by class for the releases that were
placed.

13.1 Placed cells by class
--------------------------

The table below lists the placed cells of the base by origin, fill
excluded, as ``make cell-classes`` counts them from the final DEF: a cell
that keeps its name from the synthesized netlist is logic from synthesis,
and every other cell is named by the step that made it. Release 1.0 is run
r10 (commit 43e7995); release 1.1 is run
r13 (commit 7d1df4b). The ECO
revision has the same counts in both releases, since it moves cells but
adds none.

.. table:: Placed cells by class, base, releases 1.0 and 1.1

   ==================================  ========  ========  ==============================================
   class                               1.0       1.1       made by
   ==================================  ========  ========  ==============================================
   logic from synthesis                28,514    28,437    synthesis, with the scan flip-flops swapped in
                                                           after the floorplan
   of which scan flip-flops            5,385     5,385     every register of the RTL
   of which clock gates                44        44        the RTL's clock gate wrappers
   repair buffers and inverters        7,644     5,771     slew, fanout and setup repair at placement,
                                                           after the clock trees and at global route
   of which rebuffering                4,685     4,114     setup repair (``rebuffer``)
   of which slew repair                1,855     310       the transition limit (``load_slew``)
   of which fanout repair              979       1,029       the kit's fanout limit of 8 (``fanout``)
   of which remapped gates             124       317       setup repair (``remap``)
   scan-enable tree buffers            0         777       the scan-enable tree of placement (section 9)
   hold delay cells                    2,515     642       hold repair (section 10.5)
   clock tree buffers                  1,178     1,771     both clock trees
   macro clock taps                    53        22        the macros' clock lead (section 7.2)
   port buffers                        687       687       one buffer at each signal port
   tie cells                           339       339       the macros' tied pins, shared by neighbours
   antenna diodes                      1         0         antenna repair
   placed cells                        40,931    38,446
   cell area, sign-off                 684,838   659,233   um²
   fill cells                          128,914   130,950   not counted
   ==================================  ========  ========  ==============================================

Logic from synthesis lies below the first synthesis (30,379 cells):
placement removes the 1,179 synthesis buffers and rebuffers the nets for
the layout, and setup repair removes inverters and remaps gates.

The spare cells of section 10.7 are a class of their own in ``make
cell-classes``, with their flip-flops and tie cells counted apart; the
placed cells, fill apart, include them. In the build of commit 6671c8f,
whose layouts release 1.2 keeps, the base holds 39,478 placed cells: 1,218
spare cells (58 flip-flops, 290 tie cells) and 38,260 others, of which
28,204 logic from synthesis, 741 hold delay cells, 5,754 repair buffers
and inverters (3,856 rebuffering, 1,049 fanout, 479 remapped, 369 slew,
1 capacitance), 777 scan-enable tree buffers, 1,739 clock tree buffers,
19 macro clock taps, 687 port buffers and 339 tie cells. In the build of
commit f3820b1 (tag study-spares), with the spare flip-flops built into
the trees, there were 39,117 other cells.

Release 1.1 changed four things, each at a measured cause.

- Hold delay cells (2,515 to 645). In release 1.0 they were put in by the
  hold repairs after the clock trees (946 cells) and at global route
  (1,255), on wire estimates, aiming 0.05 ns past the 0.05 ns hold
  uncertainty, and on the extracted routes. ``make cell-classes`` times
  the worst hold path through each of them at every corner (slow, typical,
  fast) of both modes on the extracted layout (``flow/hold_cells.tcl``);
  on run r10's final databases, the paths of 1,679 of the 2,515 cells meet
  hold without them everywhere (1,715 at the fast corner alone; 1,282 of
  the cells sat on paths from the input ports). On the path from
  ``vid3_tdata[32]``, for example, a global route of run r10's clock tree
  stage, timed at the fast corner outside the flow, puts the input
  register's clock 0.158 ns after that of the register to which the port
  budgets refer, against 0.095 ns on the extracted final layout. Since
  release 1.1 hold is repaired on the extracted routed layout alone, and
  only at ends that miss the repair's aim (section 10.5); setup repair
  still puts in a few delay cells where it finds an end failing hold. A
  recovery stage after routing (``make recover``) times the hold delay
  cells' paths at every corner of both modes, removes the cells whose
  paths keep the aim without them, routes the changed nets again, mends
  any hold miss on the extracted wires and fails if the layout then misses
  hold or setup anywhere. In run r13 setup repair put 36 delay cells in
  after the clock trees and 24 at global route, and the repair on the
  extracted layout 600; the recovery examined those 660 cells and removed
  18. Of the 642 that stay, 629 sit on ``A_DIN`` paths and 12 on
  ``A_ADDR`` paths, which need about 0.39 ns and 0.33 ns of hold at the
  fast corner, and one on an input-port path; the paths of 46 of them meet
  hold without them at every corner in both modes (``make cell-classes``,
  run r13), each within the repair's aim (0.06 ns at the macros' pins,
  0.01 ns elsewhere).
- The flow's extraction and corners. The platform's wire settings give the
  cut layers 0.002 ohm a cut where the technology LEF gives 20 ohm, and
  the flow read one nominal extraction at every corner, where the sign-off
  times the slow corner at maximum RC and the fast one at minimum RC
  (capacitance 1.12 and 0.88 times nominal). Since release 1.1 the flow
  keeps the LEF's cut resistances, and its final timing, hold tables,
  clock report and hand-off SPEF read each corner at its RC corner
  (``corner_spef`` in ``flow/common.tcl``). Its hold at the fast corner
  then reads nearly as the sign-off's: +0.006 ns in the hold tables of
  run r13, +0.009 ns by the sign-off command.
- Repair buffers and inverters (7,644 to 5,857, and 777 in the scan-enable
  tree). Section 13.2 breaks the class down by the nets that its cells
  serve, with the cause of each class of over 500 cells. The transition
  limit went from 0.75 ns to 1.5 ns (section 10.5), and the scan-enable
  net gets a balanced tree of its own, kept from repair.
- Clock tree buffers and macro clock taps (1,231 to 1,793). The kit's
  fanout limit of 8 binds the trees, so the 5,385 flip-flops and 44 clock
  gates need at least 680 leaf buffers and the levels above them. The leaf
  buffers are now ``sg13g2_buf_4`` in place of ``sg13g2_buf_8``; at the
  same 70 ps aim each drives fewer registers, so there are more of them
  (535 ungated leaf buffers against 342) and the tree's clock power is
  lower all the same (section 7.4). Macros with the same channel
  flip-flops share one tap chain, each stage sized by its load
  (section 7.2).

13.2 Repair buffers by net class
--------------------------------

``make repair-classes`` sorts the repair buffers and inverters of a final
database by the net that each serves. ``flow/repair_nets.tcl`` times every
repair cell at the slow corner on the extracted parasitics, and
``flow/repair_classes.py`` follows each buffer tree from its driver to the
pins that it serves, through port buffers and hold delay cells. A tree whose
loads are mostly reset pins, or mostly scan-enable pins, belongs to the
reset or scan-enable trees; otherwise a tree driven by an input port, or
serving an output port, belongs to the ports, one that serves a macro pin to
the SRAM class of that pin, and the rest to the datapath of the driver's
unit (section 3). Synthesis flattens the netlist, so a gate takes the unit
of most of the pins that it drives. The table below is the count on the
final database of run r10 (commit 43e7995), made at commit 0fd49c1. The
commits of this study (0fd49c1 to 3e2cd62, tag ``study-repair-buffers``)
change release 1.0's flow alone, without the hold repair and clock tree
changes of release 1.1, and their figures are of that flow. Loads
and span are medians over the class's nets of the pins that each serves and
of the longest distance from its driver to one of them; slack is the worst
setup slack through the class's cells.

.. list-table:: Repair cells by net class, base, run r10
   :header-rows: 1
   :widths: 30 8 8 10 10 8 8 8 10

   * - class
     - nets
     - cells
     - area um²
     - on nets of over 8 loads
     - loads
     - span um
     - max span um
     - slack ns
   * - reset trees
     - 3
     - 1,256
     - 11,316
     - 1,255
     - 396
     - 1,230
     - 2,605
     - +0.979
   * - scan-enable tree
     - 1
     - 1,012
     - 6,953
     - 1,012
     - 5,430
     - 2,651
     - 2,651
     - not timed
   * - scan chains
     - 4
     - 4
     - 29
     - 0
     - 1
     - 889
     - 1,240
     - +2.256
   * - input ports
     - 7
     - 16
     - 240
     - 0
     - 3
     - 1,534
     - 1,818
     - +1.239
   * - output ports
     - 11
     - 13
     - 93
     - 2
     - 3
     - 630
     - 1,303
     - +2.510
   * - SRAM data out
     - 83
     - 83
     - 1,029
     - 0
     - 6
     - 718
     - 1,191
     - +0.611
   * - SRAM address
     - 80
     - 111
     - 1,072
     - 0
     - 1
     - 559
     - 699
     - +1.013
   * - SRAM data in
     - 66
     - 191
     - 1,537
     - 0
     - 1
     - 352
     - 621
     - +1.116
   * - SRAM controls
     - 14
     - 20
     - 247
     - 7
     - 4
     - 558
     - 781
     - +1.055
   * - datapath, ``lmx_secded_enc``
     - 286
     - 828
     - 5,911
     - 478
     - 5
     - 458
     - 1,388
     - +1.010
   * - datapath, ``lmx_seg``
     - 561
     - 713
     - 4,926
     - 159
     - 8
     - 138
     - 894
     - +0.841
   * - datapath, ``lmx_axil``, ``lmx_regs``
     - 355
     - 695
     - 4,799
     - 443
     - 7
     - 291
     - 1,719
     - +0.747
   * - datapath, ``lmx_in_skid``
     - 391
     - 689
     - 4,915
     - 428
     - 8
     - 286
     - 1,036
     - +0.848
   * - datapath, ``lmx_prefetch``
     - 472
     - 610
     - 5,766
     - 67
     - 2
     - 854
     - 1,971
     - +0.623
   * - datapath, ``lmx_queue_sp``
     - 96
     - 511
     - 3,382
     - 432
     - 5
     - 272
     - 982
     - +0.901
   * - datapath, ``lmx_head``
     - 221
     - 511
     - 3,910
     - 319
     - 3
     - 201
     - 1,671
     - +0.730
   * - datapath, ``lmx_sched``
     - 156
     - 228
     - 1,533
     - 119
     - 7
     - 89
     - 867
     - +0.711
   * - datapath, ``lmx_queue_tp``
     - 41
     - 94
     - 664
     - 55
     - 7
     - 163
     - 1,009
     - +0.747
   * - datapath, ``lmx`` top level
     - 31
     - 58
     - 463
     - 23
     - 3
     - 293
     - 1,263
     - +0.441
   * - datapath, reset synchronizers
     - 1
     - 1
     - 7
     - 0
     - 2
     - 353
     - 353
     - +13.009
   * - repair cells
     - 2,880
     - 7,644
     - 58,792
     - 4,799
     -
     -
     -
     -

No repair cell lies on a net whose worst setup slack is under 0.44 ns, and
1,862 of the 4,685 rebuffering cells have more than 3 ns of setup slack
through them. The cells are there for the electrical limits, the kit's
fan-out limit of 8 and the flow's transition limit, more than for setup.
The causes of the classes of over 500 cells, read from the same run, are
these.

- Reset trees (1,256). Two nets, from the two reset synchronizers' test-mode
  selects, reach 4,985 and 396 reset pins over spans of up to 2.6 mm. The
  fan-out limit needs at least 771 buffers (714 and 57 in balanced trees).
  The rest are the repair's cure for coupling noise on nets ahead of reset
  pins (RSZ-9970 found 122 nets ahead of reset pins or into macros at
  placement): it cuts the long upper levels into chains, up to 33 levels
  deep. Worst recovery slack +0.835 ns in the sign-off of run r10.
- Scan-enable tree (1,012). One net from ``scan_en`` to 5,429 scan-enable
  pins. The fan-out limit needs 777 buffers in 4 levels; repair made up to
  20 levels of mostly ``sg13g2_buf_1`` and ``sg13g2_inv_1``, though the net
  is constant in the functional mode and timed only at 25 MHz in the shift
  mode.
- ``lmx_secded_enc`` (828). The plan puts the write register under the
  data pins of its pair of macros, 784 um wide (section 10.2), and the
  encoder's nets reach along the channel: median span 458 um, up to
  1.4 mm. 478 cells lie on nets of over 8 loads, the largest being the
  selects that load the write register, with 106 to 130 loads each. Slack
  +1.0 ns or more: the transition limit and the fan-out limit set the
  count.
- ``lmx_seg`` (713). Short nets (median 138 um) at the fan-out limit
  (median 8 loads): the selects of the compaction multiplexers. Slack
  +0.84 ns or more.
- ``lmx_axil``, ``lmx_regs`` (695). The write enables (up to 396 loads) and
  the write data bits (33 to 39 loads each) reach the registers of the map,
  443 cells on nets of over 8 loads, and the register file's outputs run to
  the scheduler (266 loads) and the two-port queue (156) over up to 1.7 mm.
- ``lmx_in_skid`` (689). The input registers in the west strip drive the
  segmenters at the channels' west ends (2,705 of their 4,075 loads), over
  a median 286 um, and the select between the held and the spare beat
  reaches every bit of the beat (up to 149 loads; 428 cells on nets of over
  8 loads).
- ``lmx_prefetch`` (610). Two-pin nets (median 2 loads) over a median
  854 um, up to 2.0 mm: the head path from the prefetch entries to the head
  at the east edge (374 loads) and the scheduler (110). Worst slack
  +0.623 ns; 307 rebuffering and 66 remapped cells are setup repair's.
- ``lmx_queue_sp`` (511). Each queue's read bank select reaches the 64-bit
  select of its two banks' outputs (129 loads), and the prefetch entries
  take 495 of the class's loads; 432 cells lie on nets of over 8 loads.
- ``lmx_head`` (511). The selects of the output buffer, from its held
  flags, reach 48 to 67 loads each (319 cells on nets of over 8 loads), and
  setup repair remapped 44 gates of the head.

Of the settings and placement choices that could cause these, two were
found and changed.

- Transition limit. The sign-off's electrical check holds each pin to its
  Liberty limit, 2.5 ns at the cells' inputs and 0.595 ns at the macros'
  inputs, and fanout to 8; the constraints set no limit of their own
  (``signoff help timing``, electrical). The flow's limit on placement
  estimates needs only the margin that routing takes. ``make slew-growth``
  on the final database of run r10 with that run's sign-off parasitics at
  the slow corner gives, over the 5,545 nets estimated at 0.3 ns or more,
  extracted slews 0.98 times their estimates at the median, 1.36 at the
  99th percentile and 1.64 at most; with the flow's own extraction the
  largest is 1.41. 2.5 ns / 1.64 gives the limit of 1.5 ns (commit
  6a47d62). At 0.75 ns, repair had buffered nets that met both the kit's
  limit and setup by a wide margin. The flow run at commit 6a47d62 has
  6,625 repair cells (50,339 um²), 1,019 fewer than run r10.
- Scan-enable tree. ``flow/scan_enable_tree.tcl`` groups the placed
  scan-enable pins by eight, halving the longer side of each group's
  bounding box at multiples of eight, drives each group by a buffer at its
  centre, and groups the buffers the same way up to the port: 777 buffers
  in 4 levels. Each buffer is sized until the pins that it drives see at
  most 0.6 times the transition limit (0.9 ns) on placement estimates, so
  that the routed tree meets the limit at the largest growth measured, and
  the tree is then kept from repair (commit 2ace819). At the same
  transition limit, repair had made 988 cells of the net (7,067 um²); the
  tree has 777 (5,804 um²).

The others were looked at and kept.

- Reset trees. In trial runs of the placement stage outside the committed
  flow, at a transition limit of 1.75 ns, the same balanced trees on both
  reset nets (771 buffers) kept from repair left 34 nets that the repair
  flags as open to coupling noise (RSZ-9971). Keeping only the lowest level
  from repair let the repair cure the upper levels with 346 more buffers,
  and still left 2 nets flagged after the electrical repair and 5 after
  setup repair. The reset trees stay with repair: the die's 2.6 mm spans
  and the noise cure set them.
- Placement density (0.45). The classes over 500 cells are set by the
  fan-out limit (4,799 of the 7,644 cells lie on nets of over 8 loads) and
  by distances between units that the floorplan places apart (median spans
  of 138 um to 2.7 mm). The density was not changed, and no run was made
  with another; section 10.5 holds it for the wires between the bands.
- Registers away from their pins or channels. The input registers sit in
  regions at their pins (16 port cells). The prefetch entries sit between
  their macros' data outputs and the head: 83 cells buffer the data outputs
  over a median 718 um, against the macros' load limit of 0.064 pF, and the
  worst of those paths is the block's worst in run r10 (+0.611 ns in the
  flow, +0.569 ns in sign-off). The same entries drive the head path, whose
  610 cells are the larger class. They were left where timing-driven
  placement put them, and no run moved them.
- Buffer sizing. Repair's choice of sizes was not changed; the scan-enable
  tree sizes its own buffers.

The flow run at commit 2ace819 gives the count below (``make
repair-classes``), with 6,600 repair cells and tree buffers (49,972 um²),
1,044 fewer and 8,820 um² less than run r10. The reset trees are 31 cells
more and the head's datapath 19 more; each other class is 37 to 263 cells
less.

.. list-table:: Repair cells by net class, flow run at commit 2ace819
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - class
     - cells
     - area um²
     - run r10
     - change
   * - reset trees
     - 1,287
     - 11,088
     - 1,256
     - +31
   * - scan-enable tree
     - 777
     - 5,804
     - 1,012
     - -235
   * - ports, scan chains and SRAM pins
     - 401
     - 3,364
     - 438
     - -37
   * - datapath, ``lmx_secded_enc``
     - 565
     - 3,767
     - 828
     - -263
   * - datapath, ``lmx_seg``
     - 576
     - 3,919
     - 713
     - -137
   * - datapath, ``lmx_axil``, ``lmx_regs``
     - 538
     - 3,645
     - 695
     - -157
   * - datapath, ``lmx_in_skid``
     - 607
     - 4,362
     - 689
     - -82
   * - datapath, ``lmx_prefetch``
     - 521
     - 4,202
     - 610
     - -89
   * - datapath, ``lmx_queue_sp``
     - 462
     - 2,950
     - 511
     - -49
   * - datapath, ``lmx_head``
     - 530
     - 4,483
     - 511
     - +19
   * - datapath, other units
     - 336
     - 2,388
     - 381
     - -45
   * - repair cells and tree buffers
     - 6,600
     - 49,972
     - 7,644
     - -1,044

The sign-off's slack, electrical and placement checks pass on that layout
(``signoff run signoff/lmx.toml --only slack,electrical,placement``): setup
+0.514 ns at the slow corner (run r10: +0.569 ns), from a register-file
injection bit to an encoder's write register, and hold +0.088 ns at the fast
corner (+0.092 ns). The ECO revision built on it passes the slack and
electrical checks with the same figures. Its totals are 40,390 placed cells
and 680,093 um², against 40,931 and 684,838 um²: the hold delay cells rose
to 3,055 and the clock tree buffers and taps fell to 1,213, both made after
placement (``make cell-classes``, which also finds 2,134 hold delay cells on
paths that meet hold without them). The sign-off's power on the workload is
43.645 mW against 43.300 mW: the macro clock taps (67 buffers against 53)
add 0.353 mW and the hold delay cells 0.189 mW, the clock tree buffers save
0.256 mW, and the rest together add 0.058 mW; among them the flip-flops'
switching rises by 0.123 mW, as they now drive wires that buffers drove,
and the repair cells' power falls by 0.096 mW (``power/instances.tsv`` of
both runs).

The clock trees and the hold repair respond to any change of the
placement. The flow was therefore run also at placement seeds 2 and 3, in
copies outside the repository, with the settings of run r10 (commit
2324b5b) and of commit 2ace819, and the power checked in sign-off for each:

.. list-table:: Three placement seeds, settings of run r10 and of commit 2ace819
   :header-rows: 1
   :widths: 10 18 18 16 16 14 14

   * - seed
     - repair cells and tree buffers
     - area um²
     - placed cells
     - cell area um²
     - setup slack ns (flow)
     - power mW
   * - 1
     - 7,644 to 6,600
     - 58,792 to 49,972
     - 40,931 to 40,390
     - 684,838 to 680,093
     - +0.611 to +0.575
     - 43.300 to 43.645
   * - 2
     - 7,869 to 6,515
     - 62,051 to 50,435
     - 40,671 to 39,858
     - 683,887 to 681,648
     - +0.637 to +0.465
     - 42.279 to 43.621
   * - 3
     - 9,817 to 6,411
     - 76,519 to 49,435
     - 42,931 to 39,120
     - 701,670 to 669,428
     - +0.474 to +0.682
     - 43.270 to 42.699

The repair cells fall by 1,044 to 3,406 and 8,820 to 27,084 um² at every
seed, and vary by 189 cells between seeds against 2,173 at the settings of
run r10. Setup slack and power move both ways: in all three pairs the
flip-flops' switching rises by 0.11 to 0.15 mW and the repair cells' power
falls by 0.10 to 0.36 mW, while the clock trees, taps and hold delay cells
move by -0.36 to +1.22 mW. At seed 2 the worst setup path, a token count
of the scheduler, passes two hold delay cells before its register.

14. RTL freeze
==============

The RTL is frozen at commit 8dd50c9 ("Add the RTL of every unit at full
size"). A later change to the RTL needs a reason from a report, a review or
a failing test, and the commit that makes it names that reason. Coverage is
collected from the freeze on.

At the freeze the outline of section 10.1 is sized again, from the routed
cell area and the macro area, for 53% utilization at 1.4:1. The derivation
is given below.

.. table:: Outline at RTL freeze

   ===========================  ================
   item                         value
   ===========================  ================
   routed cells, fill excluded  705,558 um²
   macro area                   1,124,339 um²
   cells and macros             1,829,897 um²
   core at 53%                  3,452,636 um²
   core, 1.4:1                  about 2,198.6 um
                                by 1,570.4 um
   ===========================  ================

The outline joins the specification's limits. The final die size is given
in the README with the run that measured it.

15. Metal-only ECO
==================

Release 1.2 changes the function in metal only, on each revision's routed
layout (LMX architecture plan, section 10): spare cells are rewired, and no
cell is added, removed, moved or resized. The stage ``make eco-route``
(``eco/metal_route.mk``) takes a routed DEF (``START_DEF``), a patch
(``PATCH``, a JSON file of pin connections, described in
``eco/metal_patch.py``) and an output folder (``ECO_ROUTE_DIR``), and writes
there the patched DEF, the database, the netlist without fill cells, the
SPEF of each RC corner, the timing at the corners and the GDS by the flow's
own DEF-to-GDS step. For the ECO revision, ``ECO_ROUTE_SDC`` adds its
budgets to the functional constraints.

15.1 Method
-----------

Each net that the patch touches is one of three kinds.

- A new net is routed whole.
- A net that loses a pin (a register's D pin taken over, a spare input that
  leaves its tie net) is routed again whole if all its wiring lies on
  Metal1 to Metal4. Otherwise only the branch that led to the lost pin is
  removed: starting at the pin, each wiring statement goes that touches no
  remaining pin and without which the remaining pins stay joined. Where
  that leaves a via's pad below the layer's minimum area, the part of the
  removed wire next to it stays. The stage stops if the branch reaches
  Metal5 or above, or if what stays still touches the lost pin.
- A net that gains a load keeps its wiring, and a branch is routed from
  the anchor, its instance pin nearest to the new pins that its wiring
  reaches through vias on Metal1 to Metal4 alone.

The router moves wires of other nets and of the clock trunks, and neither
the FIXED wire type nor dont_touch stops it. So the routing session reads
the DEF, turns the wiring of every net that is not routed into special
wiring of the same shapes (from the database's own shape iterator, so the
shapes are exact) and marks those nets special. A net that gains a branch
keeps its wiring as special wiring of its own, and in that session only its
anchor and its new pins stay connected; the anchor's vias stay regular
wiring, through which the branch reaches the pin. The routed nets then get
global and detailed routing on Metal2 to Metal4 (``ECO_ROUTE_LAYERS``); pins
are reached on Metal1 below. The new wiring of the routed nets is taken
from that session's DEF and spliced into the patched DEF as text, so every
other line of the start DEF stays byte for byte.

Global routing leaves out every net that has special wiring of its own, and
the detailed router then routes such a net without guides, straight across
whatever lies between its pins. In the first route of the reload check's
patch (section 15.4) the branches of ``u_axil.w_data[6]`` and ``[7]`` so
crossed a single-port SRAM on Metal4 and shorted to its supply stripes;
obstructions over the macros' footprints, tried next, did not keep them off
and shorted the held wires that enter the macros' pins. A net that gains a
branch therefore carries only its anchor vias while global routing runs,
and its held wiring is made special after it; the session stops if a routed
net has no guides. The global router counts the macros' footprints as
blocked on Metal2 to Metal4, so the guides go round them.

The detailed router may also rip up an anchor via and reach the anchor pin
by a via of its own, which cuts the held wiring off the pin. The first
route left a minimum area violation on Metal2 at the Q pin of
``u_regs.enable[1]$_DFFE_PP0P_``; routed again with guides, the same patch
left it at the same place, and the session's DEF showed its cause: the
router had dropped the anchor's Via1 there and reached the pin by a Via1
of its own, so the held via pad stood alone. ``drt::check_drc`` finds the
violation in the spliced DEF too, where the net is in two pieces (the
register and the new load in one, its five old loads in the other). A
dropped anchor via is put back after the route and judged
with the new wiring, unless a cut of the router's own wiring lies within
the cut spacing of its place; that via then takes the anchor via's place,
and its pads overlap the held wiring's. Whether the net is in one piece is
judged on the patched DEF.

The stage stops when:

- global routing gives a routed net no guides;
- the router's report holds a violation that was not in the routed areas
  before it ran. Those that were there are pairs of held wiring and the
  pins that the session left out of a net that gains a branch (the held
  via still lands on the pin, which has no net in that session); those at
  an anchor via put back are judged again by the next check;
- the router's checker finds a violation of the new wiring against any
  shape in those areas, or ``check_wiring`` an open in the routed wiring
  as the router left it;
- the patched DEF differs from the start DEF outside the touched nets, a
  touched net lacks a pin that the patch gives it, any removed or added
  wiring lies outside Metal1 to Metal4, an added shape lies over a macro
  (LEF class BLOCK) but where it touches a pin of that macro on its own
  net, or a touched net's pins are not joined in one piece by its wires,
  vias and pins that touch on a layer, or a piece of its wiring reaches no
  pin (``verify.txt``);
- the router's checker, run on the start DEF and on the patched DEF over
  the areas within 2 um of the changed wiring, finds a violation in the
  patched DEF that the start did not have, or ``check_antennas`` finds a
  violation on a touched net; no diode is added (``checks_report.txt``).

``eco/gds_layers.py`` (``make gds-layers GDS_A= GDS_B=``) then lists the
masks that changed between two GDS files. KLayout's LayoutDiff compares the
files cell by cell; every cell and its place must be the same, and each
layer that the top cell's own shapes or its via cells touch is judged by
the XOR of those shapes. The layer names are the kit's, from the layer
properties of its KLayout technology; every purpose of a layer (drawing,
pin, text) counts for it. The comparison fails if a layer outside the
allowed list (Metal1 to Metal4, Via1 to Via3) changed.

15.2 Limits
-----------

- A lost pin that its net reaches on Metal5 or above, from a trunk that the
  other pins need, can't be freed: the stage stops, and the patch has to
  take another register or leave the pin on its net.
- The new wiring keeps the kit's spacing to the clock nets, not their
  non-default rule: the held special wiring carries no rule.
- A branch starts at a pin, not at a point of the trunk, so it can be
  longer than needed; its length is in the routing log.
- An anchor via in whose place the router put a via of its own is not put
  back (it would overlap or crowd that via's cut); the joint of the held
  wiring then rests on the overlap of their pads.
- ``eco/fix1_patch.py`` times nothing: its weights stand for delay (route
  length, the drivers' drive resistance and stage delay from the slow
  Liberty, the late nets), and the stage's timing at the corners is the
  judge of a patch. A layout whose spare groups hold only cells of size 1
  has no strong driver for a long late net (section 15.5).
- A branch that meets the net's held wiring joins it by overlapping metal,
  not at a wire's end: the piece check of ``verify`` follows such joints,
  as a trace of the metal does, while the router's ``check_wiring`` counts
  them as faults and is therefore run on the routing session's wiring
  alone, not on the patched DEF.
- A spare input that another net's wire covers can't be reached: the
  router stops with DRT-0073. The base's spare cells are placed, tied and
  routed with the rest of the layout; the test's gates, put in place of
  fill cells after routing, needed fill sites that no Metal1 or Metal2
  wire crosses (at the first sites chosen the router stopped so).
- The design rules are compared near the changed wiring only; the
  sign-off's routing check reads the whole die.
- The stage times the result and repairs nothing: the patch has to meet
  setup and hold.
- Ports can't be reconnected; the patch names instance pins only.

15.3 Test on release run r13
----------------------------

Release run r13's routed layouts have no spare cells. ``make
eco-route-test`` therefore makes a scratch copy of the base's DEF in which
four fill cells near the register ``g_prefetch[7].u_prefetch.g_entry[0]
.data[25]`` are replaced by a NAND, a NOR, an inverter and a tie cell
(``tests/cases/ecoroute_spares.json``). A first patch ties the gates'
inputs to the tie cell (a new net). A second patch then gives the NAND's
output to the register's D pin, whose net (with Metal5 wiring) loses the
pin and gains the inverter's input; connects the NAND's A input to
``net726``, an eight-pin net with Metal5 wiring; and joins the NAND's B
input and the inverter's output by a second new net. The tie net loses
three inputs and is routed again. ``make eco-route-broken`` shows the
stage stopping on a patch whose lost pin hangs on a Metal5 branch, on an
untouched net moved, on a touched net short of a pin, on a short added
near the change and on a spare input covered by another net's wire;
``make gds-layers-broken`` shows the comparison failing on a Metal5 shape
moved by one track and on a cell moved by one site.

The figures below are of a build of commit 7ee58ee with four threads, on
the base and on the ECO revision of run r13.

.. table:: Metal-only ECO test on run r13

   ==================================  ==================  ==================
   item                                base                ECO revision
   ==================================  ==================  ==================
   tie patch: stage, of it routing     35.9 s, 5.6 s       41.0 s, 6.1 s
   second patch: stage, of it routing  70.2 s, 29.7 s      80.2 s, 39.6 s
   whole test, three GDS included      121.2 s             137.1 s
   nets held as special wiring         39,788              39,788
   router violations of its own        0                   0
   pairs of held wiring and left-out   14                  14
   pins in the router's report
   new violations near the change      0                   0
   antenna violations, touched nets    0                   0
   masks changed against the copy      Metal1, Via1,       Metal1, Via1,
                                       Metal2, Via2,       Metal2, Via2,
                                       Metal3              Metal3
   worst setup and hold slack          +0.499, +0.014 ns   +0.499, +0.014 ns
   ==================================  ==================  ==================

The second patch removed 4 wiring statements of the register's old D net
and kept one Metal3 wire in part for the minimum area, and added 22.4 um of
branch to ``net726`` from the D pin of
``g_prefetch[6].u_prefetch.g_entry[0].data[45]``. Cont and every layer from
Via4 up are unchanged. The sign-off's ``routing``, ``antenna`` and ``lvs``
checks (``make eco-route-signoff``, the project's configuration with
``files.def``, ``gds`` and ``synth`` at the patched base) passed on the
base's patched layout, in 183 s, 30 s and 406 s with four jobs (the
whole run 6 min 48 s); the other checks were not run.

15.4 Reload check of release 1.2 on spare cells
-----------------------------------------------

``eco/fix1_patch.py`` writes the patch of the reload check (LMX interface
specification, section 3.5) for a routed layout with spare cells: with
``conflict`` the OR over the eight streams of ``w_data[i] & enable[i]`` and
``refused = (toggle_d ^ toggle_q) & conflict``, the control group's clock
gate enable becomes ``gate_en & ~refused`` and the response flag's D input
``b_error_d | refused``. Each pair of terms is made in one of three ways
(an and with an aoi21, two nands with an and, or two ands with a nor), and
each gate function in one or more forms on the spare masters: an and also
as a mux2 with A0 left on its tie-low net, a nand also as an a21oi or an
o21ai with one input left low, an inverter also as a nor2 or an a21oi. A
signal may be taken from a net that a chain of buffers and an even number
of inverters drives from its own, so the write data bits, whose registers
lie in the north strip, come from their copies in the register block. Lengths are route lengths
around the macros on a 10 um grid; the nets of the late reload path (from
the toggle register's D net to the two taken pins) weigh four times for
each taken pin that they reach. The gates go one by one to the free spare
cell, in any form, that adds least, and are then moved, swapped and moved
in joined pairs while the estimate falls; each pair's way is changed while
that lowers it. ``tests/fix1_function.py`` proves the written patch equal
to the formula over all 2^20 values of the check's 20 signals, from the
cells' functions in the typical Liberty; make runs it on each patch as it
is made (``function.txt``), and ``make fix-patch-function-broken`` shows it
failing on a patch with two signals exchanged between two gates and on one
with a spare input left on its tie net. ``make eco-route-checks-broken``
shows ``verify`` failing on a wire across a macro and on a branch net whose
anchor vias are taken off, and the routing session failing on nets left
without guides.

The figures below are of a build of commit bfa48d5 (tag study-ecofix; its content is that of commit bfee952) with four threads, on a
routed base layout with spare cells from a development build of the flow
(the fixture), beside those of an earlier patch, mapped by the first
version of the script from an earlier DEF of the same flow, whose route
with the obstructions of commit 36b3d11 stopped in the routing session. On
the fixture that first version's mapping estimated 10,065 um.

.. table:: Reload check on the fixture's spare cells

   =====================================  ===================  ===================
   item                                   earlier patch        commit bfa48d5 
   =====================================  ===================  ===================
   spare cells rewired, new nets          15, 15               17, 17
   pairs made as                          aoi21 (all)          nor, aoi21, nand,
                                                               aoi21
   estimate of the mapping                11,529 um            6,025 um (route
                                          (Manhattan)          lengths)
   nets routed, of them new               50, 15               48, 17
   new wiring in the routing session      26,941 um            6,748 um
   longest new net or branch              1,694 um             1,012 um
                                          (refused_n)          (refused, to the
                                                               response flag)
   routing session, whole stage           stopped after the    362.8 s, 402.7 s
                                          route
   router violations of its own           2,640                0
   anchor vias put back, replaced         no such step         4, 3
   touched nets in one piece              not run              48 of 48
   new violations near the change         not run              0
   antenna violations, touched nets       not run              0
   masks changed against the fixture      not run              Metal1, Via1,
                                                               Metal2, Via2,
                                                               Metal3, Via3,
                                                               Metal4
   worst setup and hold slack             not run              +0.473, +0.012 ns
                                                               (fixture +0.485,
                                                               +0.012 ns)
   sign-off frozen, routing, antenna,     not run              passed in 78, 188,
   equiv                                                       46 and 46 s
   =====================================  ===================  ===================

The sign-off (a scratch copy of ``signoff/lmx_fix1.toml`` with
``files.def`` and ``gds`` at the result, ``frozen.start`` at the fixture
and ``files.synth`` at the netlist of ``make fix-synth``; ``--only
frozen,routing,antenna,equiv -j 4``, 3 min 10 s) found no cell added,
removed, resized or moved, 48 nets rerouted and Metal5, Via4, TopVia1 and
TopMetal1 unchanged; no router violation, no open among 40,768 signal nets
and no short; no antenna violation; and the 114 outputs and 5,385
registers' next states, clocks and resets equal to the fixed RTL's
synthesis. The other checks were not run.

Without the weights, in a route of the same stage from a working copy
between commits 36b3d11 and 2f96767 (tag study-ecofix holds the latter; the working copies between were not kept), the reload path ran from
the toggle register through three spare cells of size 1 that each drove
300 um or more, and missed setup at the response flag by 0.826 ns and at
the clock gate by 0.754 ns (slow corner). With the weights the exclusive
or, the oai21, the and of the clock gate's enable and the inverter stand in
group g22 beside the toggle register, and only the inverter's output runs
to the response flag in the north strip. In that same working copy the
branch of ``u_regs.enable[3]`` from the load pin ``_28910_/B1`` to a spare
input 294 um away broke the antenna rule on Metal4 (cumulative area ratio
205.7 against 200); the branch now starts at the driver where it lies at
most 100 um further (``ANCHOR_DRIVER_UM`` in ``eco/metal_patch.py``).

15.5 The reload check at 160 MHz
--------------------------------

The fixed levels are signed off at both grades on the layout closed at
160 MHz. The first patch on that layout missed setup at the response flag
``u_axil.b_error`` by 1.837 ns (``aclk`` 12.5 ns, slow corner, sign-off
of ``lmx_s160_fix1``): the write data bits came from the registers' own
outputs in the north strip, and ``u_axil.w_data[2]``'s output, a size-1
flip-flop, carried a branch to the register block, 420.7 fF against its
300 fF limit, slew 2.63 ns, which slowed the existing path to
``toggle_d`` as well; the refused flag then ran 650 um on the rise of an
``sg13g2_nor2_1`` to the response flag (183 fF, 1.83 ns). The clock gate's
enable missed by 0.214 ns, and five pins exceeded the slew limit.

``eco/fix1_patch.py`` now weighs what sets those delays:

- a signal is also taken from a net behind an even number of inverters,
  and a branch on a register's own output weighs four times its length,
  so each write data bit comes from its copy beside the register block;
- the length of a late net weighs by its driver's drive resistance, the
  slope of the slow Liberty's delay tables (``sg13g2_inv_1`` 4.3 ns/pF,
  ``sg13g2_nor2_1`` 9.0, ``sg13g2_o21ai_1`` 10.6), the design's cell that
  drives ``toggle_d``, ``gate_en`` or ``b_error_d`` included;
- the late nets ``toggle_d``, ``reload`` and ``refused`` may each be taken
  through a spare buffer beside the driver, which counts its own delay
  (0.117 ns for ``sg13g2_buf_1``) as wire; the patch on this layout uses
  two, one beside ``toggle_d``'s size-1 driver and one that drives the
  refused flag's run to the north strip;
- the gate that drives a taken pin stands within 60 um of the nearest cell
  that can take it.

The spare plan adds one ``sg13g2_buf_4`` to each group (section 10.7,
1.1 ns/pF) for such a run; the layout of these figures was built before
it and has only size-1 spares.

.. table:: Reload check on the 160 MHz layout, slow corner, ``aclk`` 12.5 ns

   ===================================  ===================  ===================
   item                                 first patch          this patch
   ===================================  ===================  ===================
   spare cells rewired                  19                   19 (2 repeaters)
   response flag, stage timing          -1.652 ns            +0.296 ns
   response flag, sign-off at 160 MHz   -1.837 ns            +0.266 ns
   clock gate enable, sign-off          -0.214 ns            +0.980 ns
   ``w_data[2]`` output load            420.7 fF             no patch branch (a
                                                             copy after two
                                                             inverters)
   slew and capacitance violations      6 and 2 (stage)      none (stage,
                                                             sign-off)
   ECO revision's fixed level, stage    -1.665 ns            +0.277 ns
   ===================================  ===================  ===================

Stage timing is ``make eco-route``'s report at the slow corner; the
sign-off is ``signoff run signoff/lmx_s160_fix1.toml``, whose worst setup
slack is then +0.219 ns and hold +0.024 ns, with every slack, slew and
capacitance item passed. The same level at 140 MHz (``signoff/lmx_fix1.toml``)
has +1.158 ns at the response flag and +1.111 ns worst setup; the ECO
revision's fixed level at 160 MHz (``signoff/lmx_s160_eco_fix1.toml``)
+0.251 ns at the response flag and +0.219 ns worst setup, both with the
slack and electrical items passed. An intermediate
patch with the first two changes and a repeater on the refused flag alone
gave -0.045 ns in stage timing and -0.089 ns at sign-off, the
``toggle_d`` driver then driving the patch's 250 um branch (71 fF,
0.88 ns).

16. Speed grade 160 MHz
=======================

The 160 MHz grade (``clk`` 6.25 ns, ``aclk`` 12.5 ns) runs on the layout of
the 140 MHz grade, with every port budget unchanged in nanoseconds. The
paths of release 1.3's routed layout re-timed at 6.25 ns (run r15's path
table, ``make path-table GRADE=s160``) set the changes below.

16.1 Head stage and output FIFO
-------------------------------

In release 1.3 the head path ran from the granted prefetch entry, over up
to 2 mm of wire, through the 8:1 select, the syndrome and the correction
into the output buffer: 26 cells and about 5.2 ns, -0.303 ns at 6.25 ns on
run r15's layout. ``phy_ready`` selected the next state of all 192 bits of
the buffer's entries 0 to 2: +0.591 ns at the base's 2.9 ns budget and
-0.109 ns at the ECO revision's 3.6 ns. The head is therefore split by a
head stage register, and the output buffer becomes a FIFO of four entries
behind an output register that drives the link.

The table below follows a word granted in cycle t on an idle link.

.. table:: Head pipeline

   =====  ===========  =============================================  ==============================================
   cycle  stage        logic                                          registers loaded at the end of the cycle
   =====  ===========  =============================================  ==============================================
   t      grant        scheduler (section 5)                          ``granted``, one bit per stream
   t+1    select       8:1 AND-OR select of the prefetch words by     head stage: codeword, stream and sequence
                       ``granted``, stream and sequence numbers       numbers (73 bits), ``stage_valid``; the
                                                                      stream's sequence count
   t+2    decode       syndrome, correction, error class, header      output register (``link_valid``,
                       (``lmx_head_decode``), push                    ``link_data``), or a FIFO entry when the
                                                                      output register holds a word; event pulses
   t+3    link         none                                           the word transfers if ``phy_ready`` is high
   =====  ===========  =============================================  ==============================================

The output register takes its next word from the FIFO's oldest entry when
the FIFO holds one, and otherwise from the word pushed in that cycle. Which
word that is, and whether one exists, is known from registers at the start
of the cycle. ``phy_ready`` only chooses between holding the output
register and advancing it: the register loads when it is empty or its word
transfers, and the read pointer moves when a word transfers and a next
word exists. ``phy_ready`` therefore reaches ``link_valid``, the load of
the 64 bits of ``link_data``, the 3-bit read pointer and the word count
pulse, and no FIFO entry.

A pushed word is written into the entry at the write pointer whenever the
output register holds a word, also in a cycle in which that word
transfers. If the FIFO was empty in that cycle, the output register takes
the pushed word directly, and the read pointer passes over its entry in
the same cycle. The entries' clock gates open on the write alone, so
``phy_ready`` reaches no gate enable. An empty output register with an
empty FIFO takes the pushed word without a write.

The room that the scheduler reads (section 5) is a register. With H the
words held in the output register and the FIFO, V2 the head stage's valid
bit and V1 the registered grant, all in cycle t, room in cycle t+1 is

   H + V2 + V1 <= 3.

The grant of cycle t is not counted, and room assumes it was made, so
neither the grant nor ``phy_ready`` reaches the room register. The buffer
holds five words, and no word is lost: the words owned, S = H + V2 + V1,
grow at most by the grant of each cycle, so S(t+1) <= S(t) + 1, and a grant
in cycle t needs S(t-1) <= 3, which gives S(t+1) <= 5. A push with the
output register full therefore finds at most three entries used. With
``phy_ready`` high the FIFO stays empty, H is at most 1 and S at most 3, so
room never falls and a backlogged link carries a word in every cycle
(``link_busy_pct`` 100.0 in the workload run at both clock periods).

The head stage adds one cycle: the control latency was 9 cycles with release
1.3's refill, and is 10 with the refill pipeline of section 16.3 (section
2.3). The sequence count of a stream still advances with its registered
grant, and the corrected and uncorrectable pulses follow the push by one
cycle, as the word count pulses follow the transfer.

The head stage register and each FIFO entry have their own clock gate, and
release 1.3's gate of entry 3 is gone. The table below gives their enable
rates in the workload run (``make gate-rate`` on commit 30e5b57's RTL).

.. table:: Clock gates of the head

   ============================  =====  =====================================  ===========
   gated registers               gates  enable                                 enable rate
   ============================  =====  =====================================  ===========
   head stage, 73 bits           1      a grant in the cycle before            65.5
   FIFO entry, 64 bits           4      a push with the output register full   16.1 each
                                        at the entry's write pointer
   ============================  =====  =====================================  ===========

The head stage loads in most cycles of the workload, but is gated because
an ungated stage would load zeros in every cycle without a grant and
toggle twice for each word on a lightly loaded link. The output register
(65 bits) stays ungated: it loads in most cycles of a busy link, and its
load follows ``phy_ready``, which arrives too late for a gate's enable. The
registered grant (8 bits), the sequence counts (6 bits a stream) and the
pointers stay ungated as in release 1.3, and the word count pulses are
decoded from a 1-bit pulse and the 3-bit stream number of the word that
transferred.

The worst paths of a build of commit 30e5b57 (``make timing``, placement at
6.25 ns with ideal clocks, and ``make timing-cts``, with the built clock
tree; slow corner, base budgets) are listed below, read from the stages'
databases under the flow's constraints. Release 1.3's RTL placed by the
same flow (checkout of commit f0333d8) and run r15's routed layout are
given beside them.

.. table:: Head and PHY port paths at 6.25 ns, slack in ns

   ==================================  ============  ============  ============  ============
   path                                release 1.3,  release 1.3,  30e5b57,      30e5b57,
                                       routed (r15)  placed        placed        clock tree
   ==================================  ============  ============  ============  ============
   prefetch entry to the head stage                                +1.269        +1.124
   head stage to the output register                               +1.068        +0.876
   prefetch entry to the output        -0.303        +0.025
   buffer (release 1.3)
   ``phy_ready``, 2.9 ns               +0.591        +0.563        +0.972        +1.025
   ``link_*``, 2.9 ns                  +1.676        +1.877        +2.031        +1.626
   ==================================  ============  ============  ============  ============

At the ECO revision's 3.6 ns the port slacks fall by 0.7 ns, which leaves
+0.325 ns on ``phy_ready`` and +0.926 ns on ``link_*`` after the clock tree
stage. The ``head_path`` group of the flow's timing report now ends at the
head stage register and at ``granted``; its worst path is a grant loop path
into ``granted`` (+0.705 ns after the clock tree stage).

16.2 Scheduler settings, credit returns and grant-loop arithmetic
-----------------------------------------------------------------

At 6.25 ns three groups of scheduler paths lose their margin on release
1.3's layout: the ``aclk`` settings that run about 0.7 mm from the register
file into the grant loop, ``crd_inc`` from its pins to the stream clock
gates' enables, and the token bucket's arithmetic inside the loop. The path
table of release 1.3's routed layout re-timed at 6.25 ns (run r15, slow
corner) gives the figures below.

.. table:: Scheduler paths of release 1.3 at 6.25 ns (run r15)

   ==============================  ===========  ===============================================
   group                           slack        worst path
   ==============================  ===========  ===============================================
   grant loop                      -0.009 ns    token count bit 12 to itself, 30 cells
   register file to scheduler      -0.103 ns    a quantum bit (``aclk``) to the pointer mask
   refill to macro inputs          -0.286 ns    a quantum bit (``aclk``) through the grant to
                                                a bank's ``A_WEN``
   clock gate enables              -0.243 ns    a deficit, its 13-input OR, a stream gate
   ``crd_inc``, base (3.2 ns)      +0.194 ns    to a stream gate's enable
   ``crd_inc``, ECO (3.6 ns)       -0.206 ns    to a stream gate's enable
   ==============================  ===========  ===============================================

Credit returns are registered at the ports. A return sampled at edge
k stays in its register through the cycle that edge k+1 ends. In that cycle
it selects the credit candidates and opens the stream's clock gate, and the
count takes it at edge k+1, one cycle later than in release 1.3. The port
paths end at the register's ``D`` pin and nothing else. No region holds the
eight registers, and the placement puts them between the pins and the
scheduler, 0.47 to 0.90 mm west of the east edge.

The scheduler's settings are stored in ``clk`` registers in
``lmx_settings`` inside the scheduler region. ``TOKEN_RATE``,
``TOKEN_CAP``, ``QUANTUM_N`` and ``CREDIT_LIMIT_N`` are stored there only;
the register file keeps their address decode, write checks, responses and
read-back, and its read multiplexer reads the ``clk`` registers across the
synchronous crossing. ``STREAM_ENABLE`` keeps its ``aclk`` register in the
register file, which the write checks and the fixed levels' metal-only
patch read (``u_regs.enable``), and has a ``clk`` copy beside the
scheduler. A write proceeds as follows.

1. At edge E, an edge of both clocks, the register file takes the write.
   When the write is accepted and names ``STREAM_ENABLE``, ``TOKEN_RATE``,
   ``TOKEN_CAP``, a quantum or a credit limit, it flips the setting
   toggle, a flip-flop of the register file's control group.
2. In the cycle that ends at E+1 the toggle differs from its ``clk``
   register. That difference, with the register file's select of the
   written register (decoded from the held write address), is the enable
   of that register's clock gate: one gate for each quantum, one for each
   credit limit, and one for the enables, rate, cap and the cap test's
   values. The register loads at E+1 from the held write data: the
   AXI4-Lite slave holds the write's address and data until its response
   is taken, and the response can transfer at E+2 at the earliest. The
   copy of ``STREAM_ENABLE`` loads from the register file's ``aclk``
   register, which holds the new value from E.
3. The decisions of the cycle that ends at E+2 use the new values, one
   cycle later than in release 1.3, as when the settings were copies of
   ``aclk`` registers.

Reads take their data at ``aclk`` edges. A read accepted with the write
takes it at E and returns the old value, and any later read takes it at
E+2 or later and returns the new one, as when the register file held the
settings. Along with the rate and the cap, two values of the token
bucket's cap test are loaded: 256 times the cap less the rate, and bits 21
to 11 of that value plus one, computed from the written value and the
other setting's register. Along with each quantum, its test for 0 is
loaded. These are functions of the settings alone, so loading them with
the settings keeps the one-cycle delay of every setting.
``CREDIT_RELOAD`` and the clear of ``CREDIT_ERROR`` keep their toggle and
pulse (the pulse fills the cycle that ends at E+1) and then load a
register of eight bits each at E+1, which acts in the cycle that ends at
E+2. Those registers have a clock gate that opens for the pulse and for
the cycle after it. The reload and the error clear are therefore delayed
exactly as much as a credit return, and a return and a command meet in the
same cycle as in release 1.3. The counter clear and the error injection
are not scheduler inputs and keep their timing.

The grant loop stays one cycle, and its arithmetic is shortened without
change of function.

* Token bucket. The count plus the rate less a charge of f bytes is above
  the cap exactly when the count less 256 times the cap, plus the rate, is
  above 256 times f.
  Bits 19 to 11 of the count are compared with bits 21 to 11 of that value
  and with those plus one, both from flip-flops, and a 3-bit difference
  and a comparison of the two fractions decide the rest. No sum of the rate
  lies on the cap test, and the count's next value is built as before.
* Credits. Whether a candidate count is above 0 is found before the add or
  subtract: the count less one is above 0 unless the count is 1, the count
  plus one unless it is 1,023, the limit less one unless the limit is 0 or 1.
* Stream gate enable. A deficit is not 0 when its stored sign test shows it
  above 0 or its sign bit shows it below 0, which replaces the 13-input OR
  in front of the gate.

Each of the three is equal to the logic it replaces for every input value,
as SAT proofs of the token candidates, the credit candidates and the two
cap values showed; each proof failed on a changed select. The top-up
candidates of the deficits and the refill of the bucket were not registered
a cycle ahead: a registered sum of a state and a setting would use a
setting's old value for one cycle after its copy loads, so the rate or a
quantum would act two cycles late.

Placed timing at 6.25 ns (``make timing``, ideal clocks, placement
parasitics) after these changes gives the figures below; placements of
nearly the same netlist differ by about 0.1 ns on these paths. The token
count's worst path was +0.204 ns with the copies alone and +0.166 ns with
the first form of the cap test, which took the fraction's borrow as a
select. The grant loop's worst paths now start at the ``ctl`` head's fill
field and at the output buffer's room, outside the scheduler.

.. table:: Scheduler paths placed at 6.25 ns

   ==============================  ===========  ===============================================
   group                           slack        worst path
   ==============================  ===========  ===============================================
   token count                     +0.409 ns    token count bit 0 to bit 17
   credit count                    +0.365 ns    ``ctl`` head fill to a count
   credit available                +0.903 ns    ``ctl`` head fill to an available bit
   deficit                         +0.278 ns    ``ctl`` head fill to a deficit
   round-robin pointer             +0.308 ns    output buffer room to the pointer mask
   register file to copies         +0.549 ns    ``TOKEN_RATE`` to the cap less the rate
   ``crd_inc`` to its register     +1.093 ns    3.2 ns input delay
   return register onward          +2.850 ns    to a credit count
   ==============================  ===========  ===============================================

The registers add 283 flip-flops and 4 clock gates to the synthesized
netlist (5,668 flip-flops and 88 gates against 5,385 and 84 for release
1.3's RTL synthesized for 6.25 ns), with 28,968 cells against 28,927.

In the first form of this change the ``clk`` registers were copies of
``aclk`` registers in the register file, loaded at E+1 from them, so the
quanta, credit limits, rate and cap were stored twice. The first full
layout of release 1.4's RTL (commit f9000ed, ``make final`` and ``make
spares``) missed the area bars of the spare report: 38,650 placed cells
other than spares with 751,465 um² against 745,000 um², and 764,637 um² of
all cells against 760,000 um². Storing those settings once removes 204
``aclk`` flip-flops and the quantum and limit groups' two ``aclk`` clock
gates, and one toggle and pulse replaces three, for 14 more ``clk`` gates.
Every ``STREAM_ENABLE`` and setting flip-flop has a clock gate as before.

.. table:: Storage of the settings once, against commit f9000ed (160 MHz flow)

   ===================================  ============  ==================
   figure                               f9000ed       commit c762e8f
   ===================================  ============  ==================
   synthesized cells                    28,524        27,915
   flip-flops                           6,815         6,607
   clock gates                          121           133
   placed cells other than spares       38,650        37,243
   area of cells other than spares      751,465 um²   731,294 um²
   area of all cells                    764,637 um²   744,027 um²
   ===================================  ============  ==================

The figures of commit c762e8f are those of ``make THREADS=4 final`` and
``make spares`` (base) on that commit; the synthesized counts of commit
f9000ed are those of ``make synth`` on it. The final stage's timing
summary of that build reads setup +0.339 ns at the slow corner and hold
-0.003 ns at the fast corner, at the output port ``vid0_tready`` from its
ready register against the port budgets' reference register (not traced
to a cause; the routed repair aims 0.01 ns of hold at every end). The
sign-off's slack check on the same layout passes: setup +0.333 ns and hold
+0.004 ns at 160 MHz (``signoff run signoff/lmx_s160.toml --only slack``),
setup +1.225 ns and hold +0.004 ns at 140 MHz (``signoff/lmx.toml``). The ECO
revision (``make eco``) on it has 37,245 placed cells other than spares
with 731,308 um², all cells 744,042 um², setup +0.339 ns and hold
+0.009 ns. The sign-off's power check on the base (``signoff run
signoff/lmx_s160.toml --only power`` on that build) reads 38.512 mW in the
workload at 160 MHz, against the bar of 40.0 mW.
In the path table of that build (``make path-table``, slow corner, 6.25 ns)
the worst path from an ``aclk`` register into the settings' registers
(the held write address through the rate's select into bits 21 to 11 of
the cap less the rate plus one) has +0.571 ns, into their clock gates'
enables +2.054 ns, and from the settings' registers to the read data
register +1.138 ns. A lockstep run of the RTL against commit f9000ed's
(``tests/lockstep.py --ref f9000ed``, every output of the top compared at
every falling ``clk`` edge) passed every run of ``design.json``,
``design_fix1.json``, ``design_s160.json`` and ``design_fix1_s160.json``,
and failed three runs of ``design.json`` with the settings' control gate
enable reduced to its select.

16.3 Refill pipeline
--------------------

At the slow corner the macros' clock to output is 5.04 to 5.57 ns in the
kit's Liberty, before derate, so at 6.25 ns a refill cannot both reach the
macro pins in the grant's cycle and take ``DOUT`` into the prefetch entry in
the next. Every macro input is therefore driven by a register of its queue,
with no logic between the register and the pin, and the refill loop takes
three cycles. This pipeline replaces release 1.3's two-cycle refill in both
grades, and sections 2.2 and 6 describe it. The steps of a refill started by
a grant in cycle t are listed below.

.. table:: Refill pipeline

   ==============  ================  ============================================================
   edge or cycle   step              action
   ==============  ================  ============================================================
   cycle t         grant             The scheduler grants the stream. Its prefetch buffer
                                     requests the refill, and the queue acknowledges it and
                                     selects bank, enables and address.
   edge t+1        request register  The queue loads its macro input registers: ``REN``,
                                     ``WEN``, address and write data of each single-port bank,
                                     port A and port B registers of the shared queue.
   cycle t+1       macro inputs      The registers drive the macro pins.
   before edge     macro read        The macro clock runs 0.75 to 0.95 ns ahead of the
   t+2                               channel's flip-flops, and the macro reads at its edge.
   cycle t+2                         ``DOUT`` is valid and is selected by the queue's registered
                                     bank bit and ``rd_valid``.
   edge t+3        entry load        The prefetch entry stores the word. The head valid bit and
                                     fill field follow, and the entry can be granted in cycle t+3.
   ==============  ================  ============================================================

Writes go through the same registers and reach the macro one edge after
the cycle in which they are accepted. Each single-port bank has its own
write data register. A word whose bank is taken by a read stays in that
register for one more cycle, while the holding register keeps its address,
and the next read then uses the other bank. A word accepted in one cycle
can be read from the next, because its write reaches the macro one edge
before that read. A word that waits is at least two entries past the read
that made it wait, so it is never read before it is written.

A lone stream is granted in every cycle only when it holds three entries,
so ``PREFETCH_DEPTH`` (video and Ethernet) and ``TWO_PORT_PREFETCH_DEPTH``
(audio and control) are both 3. The 32-bit inputs of the two-port streams
fill at most two cycles in three, but a backlog already held in the shared
queue is read once per cycle, and at depth 2 such a stream is granted in at
most two cycles in three. The bench's results at each pair of depths are
listed below (``tb/run_bench.sh``, 7.142 ns, on commit 03219f5, whose head
and scheduler are release 1.3's).

.. table:: Bench results by prefetch depth

   ===============  ===============  ===============================================================
   single-port      two-port         result
   ===============  ===============  ===============================================================
   3                3                11 of 11 runs pass, ``lone_stream_pct`` 100.0,
                                     ``link_busy_pct`` 100.0, ``ctrl_latency_cycles`` 9
   2                3                ``lone_stream_pct`` 66.7, and the scheduling runs see ``eth``
                                     granted where the model gives ``vid0`` and ``vid3``
   3                2                the scheduling runs see ``vid0`` granted where the model
                                     gives ``ctl`` and ``aud1``
   ===============  ===============  ===============================================================

At depths 3 and 3 every run also passes at 6.25 ns with the same figures,
and so does every run of the fixed function (``design_fix1.json``). There
a control payload took 9 cycles from input to link, one more than release
1.3's 8, through the port A and port B registers. With the head stage of
section 16.1 it takes 10 (section 2.3): every run passes with
``ctrl_latency_cycles`` 10, ``lone_stream_pct`` and ``link_busy_pct``
100.0 at 7.142 and 6.25 ns (``make bench`` and ``make bench-s160`` on
commit eefc6d7).

The enable registers load every cycle, since they follow the grant, which
comes too late for a clock gate's enable, and they must return to 0 after
each access. Each single-port bank's address register is gated on a
readable word on its bank, a write or a held write, and its data register
on a word accepted for it. The port A address and data are gated on a
write. The port B address loads every cycle, since its only condition known
from flip-flops, a readable stream, holds in 94 of 100 cycles of the
workload.

17. Derivative level ``lmx_q1k``
================================

Release 1.6 adds a derivative level, ``lmx_q1k``, for chips whose sources
deliver longer bursts than the queues of ``lmx`` hold (LMX architecture
plan, section 14). Its queues are twice as deep, and it is a new tape-out
with a layout of its own. This section gives its plan. Where a figure will
come from a run of the derivative, the section gives the target, and the
result goes to the release note of release 1.6; the only figures of the
derivative measured so far are those of its first synthesis (section
17.8).

17.1 Names and function
-----------------------

The derivative's names are listed below. Its GDS cell and its views never
share a name with those of ``lmx``, so that a top level can hold both.

.. table:: Names of the derivative

   ==========================  ====================================================
   item                        name
   ==========================  ====================================================
   level and top module        ``lmx_q1k`` (``rtl/lmx_q1k.sv``), which holds ``lmx``
                               as ``u_core``
   GDS cell and views          ``lmx_q1k``
   design description          ``design_q1k.json``
   sign-off configuration      ``signoff/lmx_q1k.toml``
   locked limits               ``signoff/lmx_q1k.limits.toml``
   flow                        ``DESIGN=lmx_q1k`` on make's command line
   hand-off folder             ``build/handoff/lmx_q1k/``
   ==========================  ====================================================

The clocks ``clk`` and ``aclk``, the modes ``func`` and ``shift``, the port
names and prefixes, the stream numbers, the pin edges and the base
revision's port budgets are the base's. The derivative has no ECO revision
and no metal-only fixed level. It carries the reload check (LMX interface
specification, section 3.5) in its RTL, as ``design_q1k.json`` defines
``LMX_RELOAD_CHECK``, so its function is that of ``lmx_fix1``. The base's
levels took the check as a metal-only change of their layouts (section
15.4); the derivative is a new tape-out and takes it in its RTL. It holds
spare cells as the base does (section 17.11).

Apart from the queue depths, the derivative's function differs from
``lmx_fix1``'s only in the region fields and the ``ID`` value of the
register map (section 17.3).

17.2 Memories
-------------

Each of ``vid0`` to ``vid3`` and ``eth`` has a queue of 1,024 entries in
two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks (784.48 um by 191.34 um),
which makes ten macros. ``aud0``, ``aud1`` and ``ctl`` share two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (685.49 um by 219.77 um), side by
side, addressed together and holding bits 31:0 and 63:32 of one codeword,
512 entries in all. The macros are compared with the base's below.

.. table:: Memories of the base and of the derivative

   ==========================  ================================  ================================
   item                        ``lmx``                           ``lmx_q1k``
   ==========================  ================================  ================================
   single-port macro           ``RM_IHPSG13_1P_256x64_c2_bm_``   ``RM_IHPSG13_1P_512x64_c2_bm_``
                               ``bist``, 784.48 um by 118.78 um  ``bist``, 784.48 um by 191.34 um
   entries of each             512                               1,024
   single-port queue
   two-port macro              ``RM_IHPSG13_2P_256x32_c2_bm_``   ``RM_IHPSG13_2P_512x32_c2_bm_``
                               ``bist``, 702.83 um by 136.97 um  ``bist``, 685.49 um by 219.77 um
   entries of the shared       256                               512
   queue
   regions after reset         0 to 95, 96 to 191, 192 to 255    0 to 191, 192 to 383, 384 to 511
   macro area                  1,124,339 um²                     1,802,324 um²
   ==========================  ================================  ================================

The wrappers (``lmx_sram_sp512x64``, ``lmx_sram_tp512x32``) tie the
macros' unused pins as the base's do (section 4.3). The bank rules, the
write that waits one cycle in its bank's data register, the port order of
the shared queue and the conflicts of sections 4.1, 4.2 and 4.4 are the
base's. The pointers, counts, addresses and region fields are one bit
wider.

In the RTL the queue depths and the ``ID`` value are parameters of ``lmx``
(``SP_ENTRIES``, ``TP_ENTRIES`` and ``ID_VALUE``), whose defaults are
release 1.4's (512, 256 and 32'h4C4D_5801); ``lmx_q1k`` sets them to
1,024, 512 and 32'h4C4D_5131. The wrappers of the 512-word macros are
picked by the define ``LMX_MACROS_512`` and not by a generate branch on the
parameters: a generate branch around the macro would add a scope to the
instance names of the base's macros and change the released layouts, whose
final DEF files must stay byte for byte those of run r18 (section 17.15).
Elaboration stops if the define and the depth parameters disagree
(``g_bank_check`` in ``lmx_queue_sp``, ``g_macro_check`` in
``lmx_queue_tp``).

17.3 Registers
--------------

The base of each ``REGION_N`` register widens by one bit to bits 8:0, and
its size by one bit to bits 25:16. After reset ``aud0`` holds entries 0 to
191, ``aud1`` 192 to 383 and ``ctl`` 384 to 511. A region write answers
SLVERR when its base plus its size is above 512, and by the base's other
region rules. No register reads write data bits 29 to 26 (29 to 25 in the
base). The ``ID`` register reads 32'h4C4D_5131 (ASCII "LMQ1"), against the
base's 32'h4C4D_5801, so that software can tell the two register maps
apart. The LMX interface specification, section 6.3, gives these fields.

17.4 Grade and the SRAM read
----------------------------

The derivative has one grade, 140 MHz (``clk`` 7.142 ns, ``aclk``
14.284 ns), and the flow closes it there (``FLOW_GRADE_lmx_q1k`` in
``constraints/grades.mk``, which stops on ``GRADE=s160`` with
``DESIGN=lmx_q1k``).

At the slow corner the kit's Liberty gives the 512-entry macros a clock to
output of 6.42 to 6.56 ns on the single-port macro and 6.56 to 6.70 ns on
the two-port macro, 1.27 to 1.31 ns more than the 256-entry macros, or
1.33 to 1.37 ns with the 5% derate. The SRAM read of the derivative is set
against release 1.4's, as below.

.. table:: SRAM read at 140 MHz, slow corner (ns)

   ================================================  ====================
   item                                              value
   ================================================  ====================
   release 1.4's worst path at 140 MHz: ``eth``'s    +1.202
   bank 1 ``A_DOUT[9]`` to its prefetch entry
   that macro's clock lead                           0.944
   the same read without the lead                    +0.258
   longer clock to output of the 512-word macro,     1.33 to 1.37
   derated
   the derivative's read                             about the lead less
                                                     1.07
   ================================================  ====================

The worst path and its slack are those of the sign-off of ``lmx`` at
140 MHz in run r18 (``runs/r18_signoff.txt``, ``g_queue_sp[4]``), and the
lead that of run r18's clock report (``runs/r18_clock_report.txt``). The
read therefore needs a lead of about 1.07 ns to keep zero slack, and the
window of section 17.5 gives it more.

At 6.25 ns the clock to output alone exceeds the period, so the read would
need a second cycle, which the refill pipeline of section 16.3 does not
have. There is therefore no 160 MHz grade of the derivative.

17.5 Macro clock window
-----------------------

Each single-port macro and each two-port macro's read port (``B_CLK``) is
to be clocked about 1.30 to 1.60 ns before the mean arrival at its
channel's registers, at the slow corner (release 1.4: 0.75 to 0.95 ns,
section 7.2). The window's floor is the read's setup bar of section 17.7,
a lead of at least about 1.27 ns, from the Liberty's clock to output. Its
width takes the shift of 0.10 to 0.25 ns by which the routed lead of
release 1.4's macros came out above the tree's placement estimate
(section 7.2). The
two-port write ports (``A_CLK``) feed no channel register, and their
window comes from their own paths: the setup and hold of the port A
registers' paths to the pins.

Every macro input comes from a register of its queue with no logic between
the register and the pin (section 16.3), which leaves the write and
address side room for such a lead. The macros' setup time at ``WEN``,
``REN`` and ``MEN`` is 0.31 to 0.97 ns at the slow corner, and the budget
takes it: at a lead of 1.60 ns, 0.97 ns of setup and the 0.2 ns
uncertainty, a path from a macro input register to its pin keeps more than
4 ns of the 7.142 ns period. The lead is also taken from the hold need at
the address pins (0.85 ns at the slow corner) and the data pins (1.05 ns)
(section 12.2), so the hold padding there shrinks.

The clock report (``make clock-report``) gives each macro's lead, and the
release note gives each routed lead against this window.

17.6 Clock tree
---------------

Release 1.4's tree feeds each macro's tap chain from an ungated net above
its channel's flip-flops (section 7.2), and its macro taps arrive at 1.23
to 1.43 ns at the slow corner (run r18's clock report). A lead of 1.5 ns on
that tree would put the channel's registers at a mean of 2.73 to 2.93 ns
and its last registers at about 3.1 ns, over the 3.0 ns cap on insertion
delay.

The derivative's macro tap chains therefore branch from the trunk near the
clock root and are to reach the macros at about 1.0 ns or earlier at the
slow corner, while the register trees bring the registers to a mean of
about 2.4 to 2.6 ns. Insertion delay, skew and slew keep the base's
limits, which the project's clock report reads, as it gives each macro's
lead.

As built (``flow/cts.tcl``, settings in ``flow/config.mk``), the clock
structure of the derivative has three parts, and the base's tree is
unchanged by them (its settings leave each part out):

- Register trees delayed at the root. The tree builder builds the
  register trees as for the base; then ``sg13g2_buf_8`` buffers
  (``clk_root_delay*``) go onto the ``clk`` port's net ahead of the trees'
  root until the mean arrival at the ``clk`` registers on placement wires
  reaches ``CLOCK_ROOT_MEAN``, 2.47 ns: four buffers in run r22 (2.458 ns).
  The ``aclk`` root is delayed to the same mean, as in step 4 of section 7.2.
- A macro clock trunk. A chain of ``sg13g2_buf_16`` buffers
  (``macro_clock_trunk_*``) runs from the ``clk`` port, ahead of the root
  delay, west along the north strip to the spine's centre line (the middle
  between the west column's east edge and the east column's west edge,
  x = 1,129.5 um) and down it, one buffer every 600 um of path. Five
  buffers were placed over 1,839 um in run r22, and the two at the tail
  that fed no tap were removed.
- Macro taps from the trunk. Each macro's tap chain feeds from the trunk
  net nearest its channel, and routes round the macros along the spine
  where a straight line would cross one; the chain is sized to the
  lead's aim of 1.38 ns on placement wires (``MACRO_LEAD``), low in the
  window, since routed leads come out later than the estimate.

After routing, the clock ECO stage (section 7.2) holds the leads inside
the window at 1.55 ns (``CLOCK_ECO_LEAD``). Run r22's routed leads are
1.305 to 1.434 ns, the macro taps arrive at 1.025 to 1.149 ns and the
registers at a mean of 2.445 ns, with insertion 2.674 ns and skew
0.362 ns at the slow corner (``runs/r22_clock_report.txt``).

.. table:: Clock tree targets of the derivative

   ==================================  ==============================================
   item                                target
   ==================================  ==============================================
   insertion delay                     at most 3.0 ns to the latest register
   skew                                at most 0.6 ns, within and between the trees
   slew                                at most 0.150 ns at every clock pin
   macro taps                          about 1.0 ns or earlier, slow corner
   registers                           mean arrival about 2.4 to 2.6 ns, slow corner
   macro clock lead                    section 17.5
   ``aclk`` root                       delayed to the ``clk`` registers' mean, as in
                                       step 4 of section 7.2
   ==================================  ==============================================

17.7 Setup and hold bars
------------------------

The sign-off's bar is setup slack of at least 0 with the 5% OCV and the
0.2 ns uncertainty, as for every level. The project's own margin for this
level is +0.20 ns of setup slack at 140 MHz, which on the SRAM read of
section 17.4 means a lead of at least about 1.27 ns. The released levels
keep their +0.45 ns at 140 MHz (LMX releases, release 1.4, section 2); on
the derivative's read that margin would need a lead of about 1.52 ns,
near the top of the window. Hold slack is to be at least +0.020 ns at the
fast corner, in the sign-off and in the hand-off views.

17.8 Sizing
-----------

The prefetch depth is 3 for all eight streams (``PREFETCH_DEPTH`` and
``TWO_PORT_PREFETCH_DEPTH``): the refill loop is the base's three cycles
(section 6), and the deeper queues lie behind it.

Against release 1.4 the derivative adds about 47 scan flip-flops for the
wider pointers, addresses and region fields (about 3,200 um²), and the
larger core about 14 more spare groups at the 240 um pitch of section 10.7
(about 3,400 um²). On release 1.4's 758,227 um² of all cells (LMX
releases, release 1.4, section 2) that gives about 765,000 um².

The first synthesis of commit ce772ed (``make synth DESIGN=lmx_q1k``) has
28,692 cells and 6,655 registers, 2,344,291.6 um² with the macros; the
base on the same commit has 27,927 cells and 6,607 registers. These counts
include the 12 macros, which the counts of sections 13 and 16.2 leave out.

The derivative's cell bars come from its own first full pass; the base's
bars of 745,000 um² on the cells other than spares and 760,000 um² on all
cells do not bind it. The ceiling of the locked limits is 60,000 cells.

17.9 Outline
------------

The locked limits hold the die to at most 4,925,000 um²
(``die_area_um2``). The project's rule of section 10.1, 53% utilization at
1.4:1, applied to 760,000 um² of cells rounds to 492 rows and a die of
4,932,002 um², over that goal. The outline is therefore frozen on the site
and row grid before the first full pass, as derived below.

.. table:: Outline of the derivative

   ===============================  =================================  ==================
   item                             basis                              value
   ===============================  =================================  ==================
   single-port macros               10 x 784.48 um x 191.34 um         1,501,024 um²
   two-port macros                  2 x 685.49 um x 219.77 um          301,300 um²
   macros                                                              1,802,324 um²
   core on the site and row grid    5,420 sites of 0.48 um,            2,601.60 um by
                                    491 rows of 3.78 um                1,855.98 um
   core area                                                           4,828,518 um²
   die                              the base's margins                 2,621.76 um by
                                                                       1,877.40 um
   die area                         at most 4,925,000 um²              4,922,092 um²
   die aspect                                                          1.3965
   cells and macros over the core   760,000 um² of cells               53.1%
                                    765,000 um² of cells               about 53.2%
   ===============================  =================================  ==================

17.10 Floorplan
---------------

The base's data flow stays (section 10.2): three bands of macro pairs, each
pair facing its channel, ``lmx_sched`` in the spine at the middle band
beside the two-port pair, ``lmx_head`` in the east strip facing the link
pins, and the input registers at their pins in the west and north strips.
The floorplan script is to find the macros by master and stream as for
the base, with the strips, channels and gaps below as its figures.

The macros take 1,205 um of the core's 1,856 um height (base: 749 um of
1,568.70 um), which leaves 651 um for the channels, the band gaps, the
south margin and the north strip (base: 820 um). The heights are set as
follows.

- Channels are sized from the area of the channel logic and its pin
  access. The first estimate was 130 um for a single-port channel and
  180 um for the two-port channel (base: 150 um and 200 um).
- The band gaps are as narrow as the row grid and the routes past the
  macros' backs allow. With the first estimate of the channels the bands
  take 1,644.9 um, and a 20 um south margin and a 150 um north strip
  leave about 41 um for the two gaps (base: 60 um each).
- The north strip keeps at least 150 um, the floorplan script's minimum,
  and has no slack.

Across the core, the two single-port columns keep their 784.48 um, and the
core is 403.2 um wider than the base's: the spine takes 470 um (base:
270 um) and the east strip the remaining 462.6 um (base: about 260 um).
The two-port macros are 98.99 um narrower than the single-port ones.

The floorplan as built (``flow/floorplan.py``, run r22) came from five
trials, each judged by the overflow of its two global routes (the run
record of r22 gives each trial's figures and where its overflow lay):

.. table:: Floorplan of lmx_q1k as built

   ==============================  ==========================================
   item                            value
   ==============================  ==========================================
   single-port channels            130 um
   two-port channel                196 um
   band gaps                       16 um each
   south margin                    12 um
   north strip                     151.1 um (minimum 150 um)
   west strip                      100 um
   spine                           470 um; 519.5 um beside the two-port pair
   two-port pair                   centred in the east column: 49.5 um of
                                   open width at each end of its channel
   east strip                      462.6 um
   global-route overflow           0 and 0 tracks (run r22)
   ==============================  ==========================================

The first trial (130 and 180 um channels, 20 um gaps and margin) kept the
base's rule that the two-port pair keeps the east column's east edge, so
that the spine widens beside it for the scheduler. It overflowed at both
mouths of the two-port channel: the placement puts ``vid1``'s prefetch
entries inside that channel, and their 192 entry wires to the head, with
the two-port streams' own, leave by its east mouth straight into the
head's cells. A wider two-port channel moved little of it; the pair
against the spine cleared the east mouth and left one track at the west
mouth, where the scheduler's region then met the channel. With the pair
centred, both mouths have 49.5 um of open width before the spine's
scheduler and the east strip's head, and neither global route overflows.
The spine, twice the base's width, holds the scheduler without the
widening.

Each choice is judged by the overflow of its global route before detailed
routing. In the larger floorplan the grant loop's wires grow by about
0.1 mm each way. Against that, the grant loop's worst path keeps
+0.465 ns at 6.25 ns in run r18's path table
(``runs/r18_paths_s160.txt``), about 1.36 ns at 7.142 ns.

17.11 Grid and test
-------------------

The power grid is the base's (section 11): Metal1 rails, Metal5 straps
over the macros at a pitch of 25.2 um per net, which are to cross every
``VDD!`` and ``VDDARRAY!`` pin span of the new macros, and TopMetal1 straps
over the whole core height. In the kit's LEF the Metal4 spans of ``VDD!``
and ``VDDARRAY!`` are at least 38.8 um and 145.9 um high on the
single-port macro and 47.1 um and 166.4 um on the two-port macro, each
more than the pitch. The static IR drop is at most 3% per rail, of which the
block takes at most 1%.

Test is the base's (section 9): eight scan chains, ``clk`` on chains 0 to 6
and ``aclk`` on chain 7, the clock gates of the RTL with their test enable
on ``scan_en``, and the macros outside the chains. Spare cells are placed as
in section 10.7, at 1% to 3% of the standard-cell area, with every standard
cell within 250 um of a spare gate or flip-flop (``make spares``).

17.12 Power
-----------

The workload run of ``design_q1k.json`` at 140 MHz gives the derivative's
power, which is reported against the base's (``lmx`` at 140 MHz, from the
same run's sign-off) with the macros' share given apart. Its bar is set from
the first full pass.

17.13 Verification
------------------

- The bench, the reference model and the project's tests run on
  ``design_q1k.json`` at 7.142 ns (``make bench-q1k``), with cases that
  depend on the depths, in the registers run (``+fill``): every
  single-port queue filled to 1,024 entries and drained, ``tready`` low
  at a full queue and its stages, the shared queue's regions filled at
  192, 192 and 128 entries and at 200, 300 and 12, the wider region fields
  and their SLVERR rules at 512, and the ``ID`` value.
  ``make bench-q1k-broken`` plants six faults in copies of the RTL (the
  base's ``ID``, a size field one bit short, the limit at 256, the base's
  reset regions, a single-port queue full at 512, region room from 8 bits)
  and sees each fail its case.
- A transaction comparison with the base's fixed function (``lmx_fix1``'s
  RTL), each in a simulation of its own, compares each stream's link words
  and accepted beats, in full in fixed-count runs, as the comparison with
  release 1.3 does (LMX design review, section 10.6): ``make
  txn-compare-q1k``, and ``make txn-compare-q1k-broken`` on three faulty
  copies.
- The netlist bench runs on the derivative's final netlist (``make
  q1k-netlist-bench``), with the scan flush, the equivalence of the final
  netlist and the reading of its views (``flow/derivative.mk``).
- The sign-off's function checks (design, bench, coverage, mutants,
  gatesim) run on ``lmx_q1k``; ``make ci`` runs its design and bench
  checks (``ci-signoff-q1k``).

17.14 Hand-off
--------------

The hand-off views are the base's (LMX integration notes, section 8): the
netlist, a Liberty model and a SPEF file for each corner, the LEF, the
constraints of both modes, the GDS and the pin list, named ``lmx_q1k`` and
written into ``build/handoff/lmx_q1k/``, with hold met at the fast corner
(section 17.7). The LMX integration notes, section 14, give the
derivative's outline and pin map.

17.15 Released levels
---------------------

The released levels, ``lmx``, ``lmx_eco``, ``lmx_fix1`` and
``lmx_eco_fix1`` in both grades, keep their configurations, limits and
bars, and their floorplan, grid, clock structure and flow settings; their
RTL takes the parameters at their defaults with ``LMX_MACROS_512``
undefined. Release 1.6's region check (section 4.2) changes the RTL of
every level, so their layouts are made again by the same stages (run
r24): the ECO revision from the new base, and the fixed levels in metal
only on the new revisions.
