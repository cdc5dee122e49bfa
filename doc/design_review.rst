.. ===========================================================================
.. design_review.rst: findings of the design reviews and their fixes
.. ===========================================================================

===================
LMX design review
===================

1. Review
=========

The architecture was reviewed before any RTL was written, by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only the faults that they could show, each with its failing case.
Findings R1 to R10 come from that review. Cases C1 to C4 come from a second
review, which worked the credit and scheduling rules through again, and
findings M1 and M2 come from the model checks of the credit protocol. Findings P1
to P8 come from a review of the floorplan change of run r09 (wider spine
and gaps, narrower east and north strips), made the same way on the
requirements and the changed design specification alone. Every fix is now
part of the LMX design specification or the LMX interface specification,
and no requirement was eased.

A finding is rated high where a requirement fails or data is lost in
ordinary operation. It is rated medium where it fails only in a limit case,
where a rule was left open, or where a margin was wrong before any data was
at risk.

Runs of the testbench are named by their plusargs, and each check by its
message or its task. A row is closed where the run that covers it passed.
The testbench runs and the layout checks are those of the whole sign-off
run r09 on the base layout (section 6). The first synthesis at
each depth and the model checks run outside it. Every other row is open,
and its state gives the reason.

2. Findings
===========

The findings of the first review are listed below.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 24 8 24 31 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The frame mark was kept in the codeword but had no place in the
       header. ``vid0_tuser`` high on a frame's first beat gave a link word
       that could not be told from any other line start, and ``eth_tuser``
       high on ``tlast`` delivered a bad frame as good.
     - high
     - The header holds stream (3 bits), sequence (6), flags (4: start,
       end, frame mark, uncorrectable) and fill (3). LMX interface
       specification, section 4.
     - ``+test=errors``: "no frame mark reached the link", for ``vid0`` to
       ``vid3`` and ``eth``. Every run compares each link word, flags
       included, with the model ("differs from the model").
     - closed
   * - R2
     - The counters sat in the ``aclk`` register file, which sees every
       other ``clk`` edge. A lone stream at one word per cycle read 50% on
       its word counter, a corrected error between ``aclk`` edges was never
       counted, and a counter clear lasting one ``aclk`` cycle acted twice.
     - high
     - Counters and scheduler state live in ``clk``. Commands from
       ``aclk`` are toggles that ``clk`` turns into one-cycle pulses, and
       the two clocks are timed as related. LMX design specification,
       section 7.1.
     - ``+test=errors``: ``check_counters`` after the injections
       (``WORDS``, ``CORRECTED``, ``UNCORRECTABLE`` against the words
       received and the errors injected), "lone stream at full rate", and
       "after a clear in mid-traffic" (the clear acts once).
       ``+test=credit``: "reload while granted" (the reload acts once).
       ``+test=workload``: ``check_counters`` after the sustained mix.
     - closed
   * - R3
     - Credits had no start value, limit or restart. Starting at 0, no
       return ever came and the link stayed dead. Starting at the buffer
       size while the receive buffer still held 40 words overflowed it by
       40 words, and late returns pushed the count past the limit.
     - high
     - Each stream has a credit limit register. The count is 0 after reset
       and is loaded with the limit by ``CREDIT_RELOAD``. A return beyond
       the limit saturates and sets a sticky error bit. LMX interface
       specification, section 3.5. The first fix loaded the limit on
       enable, and case C1 replaced it.
     - ``+test=credit``: "count after reset", "enabled without credit",
       "count after exhaustion", "three credits returned", "count after a
       return beyond the limit" and "error after a return beyond the
       limit". ``+test=sched +first=4 +last=8``: case
       ``credit_exhaust_and_reload`` against the model's grant order. In
       place of an assertion, every run fails a word "sent without
       credit".
     - closed
   * - R4
     - ``ctl`` was served only by tokens. With a cap of 48 bytes, a slow
       rate and the bucket emptied by a burst, a 4-byte GPIO payload
       waited about 64 cycles on an idle link. A cap under 6 bytes stopped
       ``ctl`` for good.
     - high
     - ``ctl`` without tokens competes in the round-robin. The cap runs
       from 6 to 4,095 bytes and the rate from 1 up, and writes outside
       these ranges answer SLVERR. LMX interface specification, sections
       5.2, 5.3 and 6.1.
     - ``+test=workload``: the control latency with the bucket empty (cap
       6 bytes, rate 1), "control latency ... above 12", measured at 8
       cycles. ``+test=registers``: "TOKEN_RATE kept after SLVERR",
       "TOKEN_CAP kept after SLVERR" and "TOKEN_CAP minimum".
     - closed
   * - R5
     - The round-robin had no top-up rule and no range for quanta. A
       ``phy_ready`` stall of 1,000 cycles with 1,536-byte quanta
       overflowed a 17-bit deficit in about 85 cycles. A top-up in a cycle
       of its own left seven backlogged streams with 7 words in 8 cycles.
     - high
     - Quanta are added in the grant's own cycle and never in a stall.
       The deficit stays from -5 up to the quantum and is cleared only when
       the stream's queue, prefetch buffer and pending reads are empty.
       Quanta run from 6 to 4,095 bytes, and 0 leaves the stream out. LMX
       interface specification, section 5.3.
     - ``+test=sched +first=4 +last=8``: case ``phy_stall_then_shares``, a
       1,000-cycle ``phy_ready`` stall at quanta up to 1,536 bytes, then
       "byte share ... outside" over the window, and case
       ``credit_exhaust_and_reload``, a zero-credit stall, then the model's
       grant order. ``+test=workload``: "link busy ... with all eight
       backlogged" at quanta of 6 bytes, measured at 100%.
       ``+test=registers``: "QUANTUM kept after SLVERR".
     - closed
   * - R6
     - Write priority on the single-port banks put the read and write
       pointers in one bank again and again. A lone ``vid0`` with a
       300-entry backlog and writes in a 1, 1, 0 pattern got 2 link cycles
       in 3 at depth 2.
     - high
     - The refill read takes the bank, and a colliding write waits one
       cycle in its write register. LMX design specification, section 4.1.
     - ``+test=workload``: a lone ``vid0`` after a 300-cycle backlog, with
       writes in the 1, 1, 0 pattern, "lone stream sent in ... of cycles"
       (at least 99%), measured at 100%.
     - closed
   * - R7
     - On the shared port B the granted audio refill always won. With
       both audio streams saturated and video and Ethernet idle, a GPIO
       message written at cycle 3 was never read while audio flowed.
     - high
     - Port B reads a waited read first, then a ``ctl`` fill, then the
       granted refill, then the other fills. LMX interface specification,
       section 5.5.
     - ``+test=workload``: the control latency under saturating ``aud0``
       and ``aud1``, "control latency ... above 12", measured at 8 cycles.
     - closed
   * - R8
     - The west strip could not hold the input registers and segmenters of
       its band's streams. About 190 um of strip beside the bottom band had
       to hold about 3,500 cells, 95 to 110% full before buffering.
     - medium
     - Each segmenter and encoder sits at the west end of its own pair's
       channel, and the west strip keeps only the input registers. LMX
       design specification, section 10.
     - The placement of r09 at commit be5ddc3: the west strip is 41% full
       over its length, 32% beside the top band, 56% beside the middle band
       and 64% beside the bottom band (cell area over strip area, from the
       placed DEF). The estimated routing demand is in
       runs/lmx_congestion.png; the strip is not among the global router's
       hot spots.
     - closed
   * - R9
     - The SRAM read had about 0.5 ns of room, not 1.2 ns. The period less
       0.2 ns uncertainty, 0.35 ns setup and 5.50 ns of derated clock to
       output leaves 1.09 ns, less 0.45 ns of select and 0.1 ns of clock
       variation. The address and data pins need 0.85 to 1.05 ns of hold,
       about 0.7 ns of padding on some 816 pins. ``MEN`` on the grant path
       cost 0.61 ns of setup, and there are 14 macro clock pins, not 12.
     - high
     - The macros are clocked 0.3 to 0.5 ns before their channel's
       flip-flops, ``MEN`` is tied to 1, the scheduler sits in a central
       spine, and the hold cells are counted in the cell budget. LMX design
       specification, sections 7.2 and 12.
     - The routed timing of every path, the SRAM read, grant to ``REN``
       and macro pin hold paths included, in the sign-off run r09: worst
       setup slack +0.569 ns at the slow corner (an SRAM read), worst hold
       slack +0.092 ns at the fast corner. The clock report on the routed
       layout of r09 (``make clock-report``): macro lead 0.344 to 0.477 ns
       at the slow corner.
     - closed
   * - R10
     - Choosing the prefetch depth by cell count alone could pick depth 1,
       which halves a lone stream. A first synthesis above about 30,500
       cells would pick depth 1 and miss the lone-stream target.
     - medium
     - The depth is chosen from 2 to 4, nearest 30,000 placed cells. LMX
       design specification, section 13.
     - The first synthesis at depths 2, 3 and 4: 30,379, 31,443 and
       32,899 cells. Depth 2 is chosen, and ``+test=workload`` measures the
       lone stream at 100% at that depth.
     - closed

One request was not adopted. The budget reading asked for a cell count of
30,000 in the specification's limits. The limits keep 60,000 as a ceiling on
the synthesized count instead, because synthesis settings alone move the
count by half, and the 30,000 estimate is followed through the project's own
count and the prefetch depth.

3. Second review
================

The cases of the second review and their outcome are listed below. Each
decision is stated in the LMX interface specification, section 5 or 3.5.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 24 8 24 31 8

   * - id
     - failing case
     - severity
     - outcome
     - covered by
     - state
   * - C1
     - Enabling a stream loaded its full credit. A stream disabled while
       the receive buffer still held 40 of its words, then enabled again,
       could send 40 words more than the buffer could take.
     - high
     - Fixed. The count is kept across disable and enable, the limit is
       loaded only by ``CREDIT_RELOAD``, and the count is 0 after reset.
       LMX interface specification, section 3.5.
     - ``+test=credit``: "count after enable", "count after disable" and
       "re-enabled stream keeps its count". ``+test=random +seed=1`` to
       ``+seed=3``: a stream disabled and enabled again in every episode,
       then ``check_counters`` compares each ``CREDIT_COUNT`` after the
       drain.
     - closed
   * - C2
     - A stream without credit collected quanta without bound. While it
       waited for returns, every top-up added its quantum, and when credit
       came back it held the link for a long burst.
     - medium
     - Fixed. Only competitors receive quanta. A competitor is eligible in
       every respect but its deficit and has a quantum other than 0. LMX
       interface specification, section 5.3.
     - ``+test=sched +first=4 +last=8``: case
       ``creditless_stream_collects_nothing`` (``vid0`` with 3 credits
       beside ``vid1`` with 300), "the scheduling model gives" on every
       grant, reloads included.
     - closed
   * - C3
     - It was not stated which account a ``ctl`` grant charges. Charging
       both the tokens and the deficit on a priority grant made ``ctl``
       pay twice, and the model and the RTL could take different readings.
     - medium
     - Fixed. A priority grant charges only the tokens, a round-robin
       grant only the deficit, and ``ctl`` competes in the round-robin only
       while it lacks tokens. LMX interface specification, sections 5.2
       and 5.3.
     - ``+test=sched +first=0 +last=3``: case
       ``priority_and_round_robin_charges``, "the scheduling model gives"
       on every grant, and the bench's own token count ("while ctl had
       ... bytes of tokens").
     - closed
   * - C4
     - The top-up condition cancelled the weights. With two backlogged
       streams at quanta of 96 and 960 bytes, every time the first ran out
       both were topped up again, so the first never waited for the second
       to spend its deficit and the byte shares no longer followed the
       quanta.
     - high
     - Fixed. Quanta are added only when no competitor has a positive
       deficit, and a stream with a quantum of 0 is never a competitor.
       LMX interface specification, section 5.3.
     - ``+test=sched +first=0 +last=3``: cases ``quanta_600_to_6``
       (``vid0`` at 600 bytes beside ``eth`` at 6) and ``quantum_zero``,
       "the scheduling model gives" on every grant.
     - closed

4. Protocol model
=================

The findings of the model checks are listed below. The models and their
runs are described in the LMX credit and pipeline protocol models.

.. list-table:: Findings of the model checks
   :header-rows: 1
   :widths: 5 24 8 24 31 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - ``CREDIT_RELOAD`` was allowed once the stream's part of the receive
       buffer was empty and no return was in flight. A reload while a
       granted word still waited in the output buffer, in the PHY or on
       the link loaded the full limit, and that word overflowed the
       receive buffer.
     - high
     - The reload is allowed only while no word of the stream is on its
       way as well. LMX interface specification, section 3.5.
     - The credit model (``make model``): no error with the rule, 608,372
       states (release 1.3's timing, ``credit_release13``), and the
       counterexample ``credit_reload_in_flight`` with the rule taken out.
     - closed
   * - M2
     - Release 1.4 loads the count two cycles after the ``CREDIT_RELOAD``
       write. An enabled stream with credit and a head word, with nothing
       on its way at the write, was granted in the cycle between; that
       grant was not counted against the loaded limit, and its word
       overflowed the receive buffer.
     - medium
     - The reload is allowed only for a stream disabled by an earlier
       write or at a count of 0 as well. LMX interface specification,
       section 3.5. The restart order and the reload check keep the rule;
       the RTL is unchanged.
     - The credit model with release 1.4's timing (``make model``): no
       error with the rule, 992,836 states (``credit``), and the
       counterexample ``credit_reload_window`` with it taken out.
     - closed

5. Floorplan review
===================

The findings of the review of the floorplan change are listed below. The
reviewer worked the cases with the figures of the specification; where a
run measured the figure, the measurement decides the state.

.. list-table:: Findings of the floorplan review
   :header-rows: 1
   :widths: 5 24 8 24 31 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The refill enable had no budget of its own. With the scheduler's
       region against the two-port pair, the farthest ``REN`` (``vid0``
       and ``vid2``) lies about 1.11 mm from the region's centre, against
       0.98 mm before, while the budget table still planned about 5.0 ns.
     - medium
     - The specification gives the refill enable's wire length (section 5)
       and the measured worst path of each group (section 12.1).
     - ``make timing-final`` on the routed layout of r09: refill enable
       worst slack +1.256 ns at the slow corner; the sign-off's setup slack
       in section 6.
     - closed
   * - P2
     - The link output budget was read as counting the launch clock's
       insertion delay: at the 3.0 ns insertion limit a 3.6 ns output
       budget would miss by 0.31 ns.
     - medium
     - No change to the design. The port budgets count from the mean clock
       arrival at the block's registers, so the insertion delay does not
       count against them; the specification says so (section 12.1).
     - The PHY report of the final stage of r09: every PHY path keeps at
       least +0.714 ns at the revised 3.6 ns budgets; the ECO revision's
       sign-off in section 6.
     - closed
   * - P3
     - The two-port channel is closed at both ends by the scheduler's and
       the head's regions. On the planned counts its logic would fill 69 to
       78% of its rows, and the audio and control writes cross the
       scheduler's cells.
     - medium
     - No change. The narrow streams' segmenters and encoders are placed
       outside the channel, so the channel holds only the two-port queue's
       write and read sides and three prefetch buffers.
     - The placement of r09: cells fill 27.6% of the two-port channel
       (cell area over channel area, from the placed DEF), and the global
       routes of r09 have no overflow.
     - closed
   * - P4
     - The routing evidence stopped at the first global route, and the
       repair worked on the parasitics of a route that the second global
       route then replaced.
     - medium
     - The record of r09 gives the second global route too, and the route
       stage repairs again on the extracted routed layout after the
       detailed route. The global route's own log gives its time (0.5 s).
     - Route stage of r09: 0 tracks over at both global routes; hold and
       setup in section 6.
     - closed
   * - P5
     - The 3% IR-drop limit was taken whole by the block, though the top
       level's drop down to the block's straps adds to it.
     - medium
     - The block takes at most 1% of the 3% and leaves 2% to the top
       level. LMX design specification, section 11.
     - The sign-off's IR check on r09: 0.08% on ``VDD`` and ``VSS``.
     - closed
   * - P6
     - The grant-loop wire lengths still measured from the old spine's
       centre (0.70, 0.46 and 0.25 mm).
     - low
     - Measured again from the scheduler's region: 1.15 mm to the ``eth``
       and ``vid3`` fill fields, 0.89 mm to the west column's. LMX design
       specification, section 5.
     - ``make timing-final`` on r09: grant loop worst slack +0.738 ns.
     - closed
   * - P7
     - The head path was given as up to about 2 mm of wire; from the west
       end of ``vid2`` to the head's region it is about 2.1 to 2.5 mm.
     - low
     - Given as up to about 2.5 mm. LMX design specification, section 12.1.
     - ``make timing-final`` on r09: head path worst slack +0.921 ns.
     - closed
   * - P8
     - The text said the bands' edges lie on the row grid (only the macros'
       do), the two-port pair's east edge is 0.05 um off the column's, and
       the strip table left out the credit input registers.
     - low
     - The text and the table were corrected. LMX design specification,
       section 10.
     - Read against the plan written by the floorplan script of r09.
     - closed

6. Sign-off run
===============

The states above rest on the release run r13 of commit 7d1df4b (release
1.1): one ``make release`` from a clean checkout after the install step
alone, which rebuilt both revisions from the RTL, ran the sign-off command
at the release bars on each and ran the project's own checks. Both
revisions ended SIGNOFF PASS, with nothing open. The checks and figures of
the base are listed below; release 1.0's run r10 had the same results but
for the figures given beside them.

.. table:: Release run r13, base

   =========================  ===================================================
   check or figure            result
   =========================  ===================================================
   testbench                  10 runs passed; ``tb/`` equal to its locked copy
   coverage                   100% of lines, 99.3% of branches
   mutants                    100% caught over all modules and 100% in control
                              logic
   gate-level simulation      20 of 20 runs passed
   netlist equivalence        final netlist equal to the synthesized one and
                              to the RTL
   clock domain crossings     passed
   setup slack                +0.564 ns at the slow corner (r10: +0.569 ns)
   hold slack                 +0.009 ns at the fast corner (r10: +0.092 ns)
   clock trees                insertion delay 1.90 ns, skew 0.29 ns (r10: 1.64
                              and 0.24 ns)
   die area                   3,527,777 um², within the outline fixed at RTL
                              freeze (3,528,000 um²)
   cell area, placed cells    659,233 um², 38,446 (r10: 684,838 um², 40,931)
   power in the workload      41.12 mW (r10: 43.30 mW)
   DRC, LVS                   0 DRC errors, LVS clean
   static IR drop             0.08%
   control latency            8 cycles on the RTL and on the final netlist
   grant loop                 1 cycle on the RTL and on the final netlist
   lone stream                100%
   link busy, eight streams   100%
   ECO revision               76 changed instances; clock tree, outline,
                              logic, pins, pin order, TopVia1 and TopMetal1
                              unchanged (sign-off command); macros and supply
                              wiring unchanged (``make eco-frozen``)
   =========================  ===================================================

7. Known weaknesses
===================

The weaknesses below were found while the design was built and checked.
None fails a check, and each is left as it is for the reason given.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 40 60

   * - weakness
     - state
   * - The bench does not wrap a 32-bit counter.
     - The outcome is specified (interface specification, section 6); no
       run reaches 2^32 events. The clear of ``CREDIT_ERROR`` against an
       over-return in the same cycle is swept in ``+test=credit``.
   * - The bench keeps its own token bucket only in the saturated
       scheduling windows of ``+test=sched``.
     - Elsewhere control priority is checked through latency and order
       only.
   * - A clear or reload that acts twice cannot be told from one that acts
       a cycle late at the ports.
     - The bench checks both against a window around the write.
   * - The protocol models use two streams, depths 1 and 2, a credit limit
       of 1 in the pipeline model, and no three-stream port B.
     - Written down in the protocol model document with what each
       reduction leaves out.
   * - On placement seeds other than the committed one, the global routes
       leave up to 4 tracks over at single gcell edges in the spine and at
       the east ends of the gaps (runs/r09_spine.rst).
     - Every such edge has free tracks left and the detailed route is
       clean; the committed seed has none.
   * - The macro clock leads rest on a placement estimate that the
       extracted chains miss by up to about 0.07 ns.
     - The tap search keeps each estimate within 0.03 ns of its 0.41 ns
       aim, and the clock report checks the routed leads at every corner
       (0.344 to 0.477 ns at the slow corner in r09); a layout that left
       the window would fail ``make signoff``.
   * - The flow's placed-database check compares supply nets, not shapes,
       and did not see the macros cut off the grid by 2 um straps.
     - The sign-off's grid, IR and macro supply checks did (runs/r09_spine.rst).
   * - The two netlist benches under ``tests/`` repeat the top-level port
       connections of the design.
     - Kept apart so that each bench reads alone.
   * - ``make netlist-bench`` runs only the bench's workload run on the
       final netlists, without cell delays (the kit's models without their
       specify blocks), and its own test faults a port bit, not the
       scheduler's grant, which has no named net after synthesis.
     - The run gives the cycle figures, which do not depend on cell
       delays; timing rests on the sign-off's static timing. A faulted
       link header bit stops the run at the first word it changes.
   * - Hold slack at the fast corner is +0.009 ns in release 1.1 (+0.092 ns
       in release 1.0).
     - The repair on the extracted layout aims 0.01 ns past the 0.05 ns hold
       uncertainty at register and port ends and 0.06 ns at the macros'
       pins (LMX design specification, section 10.5), and pads no end that
       meets its aim. The flow's hold tables read the sign-off's figure
       within 0.003 ns in release run r13, so the aim holds, but a layout
       change that moves a clock leaf late needs the repair run again.
   * - The repair on the extracted layout extracts the nominal process,
       while the sign-off times the slow corner at maximum and the fast at
       minimum RC.
     - Its aims (0.25 ns setup; 0.01 and 0.06 ns hold) cover the gaps
       measured on one build (specification, section 10.5); the recovery
       stage and the final timing read each corner at its RC corner and
       fail on a miss.
   * - Setup repair after the clock trees and at global route still puts
       a few hold delay cells in on wire estimates (36 after the clock
       trees and 24 at global route in the build of release 1.1; stage
       DEF files and route log).
     - The recovery stage judges them on the extracted layout like every
       other hold delay cell; no option of the repair was found to stop it.
   * - The transition limit of 1.5 ns rests on the growth of slews from
       placement estimate to the sign-off's extraction measured on one
       netlist (1.64, ``make slew-growth`` on run r10).
     - The sign-off's electrical check holds the kit's own limits, so a
       larger growth would show there.
   * - The reset trees keep 1,256 repair cells (specification, section
       13.2).
     - A balanced reset tree kept from repair left nets that the router's
       repair flags as open to coupling on reset pins; the trees are left to
       repair.
   * - 2,307 registers have no clock gate and draw 78% of the sequential
       power in the workload (``make clock-power``, specification, section
       7.4).
     - The list by unit is the input to a clock gating change of the RTL,
       which release 1.1 does not make.
   * - The macro tap search ranks its chains by power at the slow corner on
       placement estimates, not by the sign-off's workload power.
     - The clock report checks every routed lead, and the sign-off's power
       check measures the result.
   * - The block has no memory self-test, and the macros are outside the
       scan chains.
     - The integration notes, section 7, say what reaches the macros in
       test and what the top level must provide.
   * - The views' constraints name one reference register a clock for all
       corners, where the sign-off takes one at each corner.
     - Release 1.1's base views read -0.007 ns of hold at the fast corner
       for it (run r13). Since release 1.2 the register is picked with the
       slow and fast corners loaded, the repair aims 0.03 ns at the input
       ports' registers, and ``make handoff-read`` fails on a negative
       slack; the views then read within 0.005 ns of the sign-off's hold
       (integration notes, section 8).
   * - ``make eco-frozen`` compares the DEF statements of the supply wiring
       and the macros, not the drawn shapes.
     - A change of the GDS alone would pass it; the sign-off command holds
       the GDS to the database in its DRC and LVS checks.
   * - Release 1.2's reload check refuses only reloads of enabled streams. A
       reload that follows the disable of a stream while words of the
       stream still wait in the output buffer, in the PHY or on the link is
       taken, and overflows the receive buffer on the fixed levels too
       (credit model run ``credit_reload_check_in_flight``). No register
       shows words in the output buffer: ``STATUS`` covers the queue, the
       prefetch buffer and pending reads.
     - The interface specification, section 3.5, leaves the wait for a
       disabled stream to drain (step 2 of the restart order) to software.
       With the count loaded and no return lost, the count reads the limit
       again once every granted word has returned its credit, which
       ``+test=reload`` checks after the drain of ``vid3`` ("vid3 count
       once drained") on both functions.
   * - Spare cells whose pins other nets' wires cover can't be used in a
       metal-only change without moving those wires: 182 spare cells of the
       patch's types in the base of release 1.2 (``eco/fix1_patch.py``).
     - The patch takes only spare cells whose pins are reachable, and its
       route holds every other wire as it is. Routing the base with the
       spare cells' pins kept clear was not tried.
   * - The reload check's patch is built of the spare cells' size-1 gates
       and runs about 6 mm of new wire; one inverter drives a net of about
       1 mm to the response flag's data input. Its mapping weighs the late
       reload path 4 times and starts a branch at the net's driver within
       100 um of the nearest pin, both settings tuned on one layout.
     - The paths are in the 70 MHz ``aclk`` domain and the fixed levels'
       sign-off times them; their slack is in the run record of release
       1.2.
   * - The metal-only ECO stage's test on release run r13's layout (``make
       eco-route-test``, ``make eco-route-broken``: a branch on Metal5, an
       untouched net moved, a pin missing, an added short, a spare input
       shut in) needs that layout and is not in ``make signoff``.
     - ``make fix-route-broken`` runs the route's checks on faulty copies of
       the base's fixed level (a wire across a macro, an anchor cut off,
       nets without guides), and the sign-off's frozen, routing, DRC and
       LVS checks judge each fixed level.
   * - Hold at the fast corner stays thin: +0.007 ns at the sign-off in
       release 1.2's base, on the input path from ``vid1_tdata[49]``,
       where the repair aims 0.03 ns and the flow's final timing reads
       +0.027 ns at the fast corner (build of commit 6671c8f).
     - The views read +0.008 ns, within 0.001 ns of the sign-off. The
       0.02 ns between the flow's final timing and the sign-off on this
       path was not traced to a cause. In release 1.3 the sign-off reads
       +0.025 ns (base, ECO) and +0.023 ns (fixed levels), and the views
       +0.024 and +0.023 ns (run r15's build).

   * - Eleven mutants on release 1.3's gate enables change the function
       and survive the locked bench (``make enable-mutants``, both
       functions, build/enable_mutants/FUNCTION/summary.txt): the stream
       gate of ``lmx_sched`` without its clear term (an empty stream that
       is not eligible keeps its deficit, so it starts its next backlog with
       it); the AXI4-Lite write address, write data and read address gates
       held open or inverted (the registers load in cycles other than the
       handshake) or without their ready term (a payload presented while
       the slave is busy overwrites the held one); and the read data gate
       held open (the read data register follows the addressed register
       until the response is taken).
     - Cases for the bench's next unlocking: a stream that empties with a
       deficit while another is granted, then refills, with its byte share
       checked over the next window; AXI4-Lite masters that change
       ``awaddr``, ``wdata`` and ``araddr`` in the cycle after each
       handshake, that present the next write's address and data while the
       slave holds the previous one, and that hold ``rready`` low while the
       read register is written. The design and the draw are left as they
       are. The other survivors widen an enable whose group keeps its own
       load condition behind the gate or whose extra loads are never read
       (a word loaded while the encoder holds none, the output buffer's
       entry 3 while it is free, an AXI4-Lite register while its channel is
       idle), or hold open a gate whose group holds its value itself (the
       register file's groups, the stream, token and error gates of
       ``lmx_sched``, the null-beat and injection gates); they are
       equivalent. The script does not judge which held-open survivors are
       equivalent; that is done here, by reading each group's RTL. Release
       1.4's reading (section 9.3) finds the read address gate held open or
       without ``arready`` equivalent, as ``ar_addr`` is read only in the
       cycle after the handshake that loads it; the inverted read address
       gate still changes the function.
   * - The spare flip-flops draw 0.926 mW in release 1.3 (0.386 mW of
       their own, 0.529 mW in 91 clock buffers that serve them alone and
       0.011 mW of shared leaves; release 1.2: 0.249 mW): with most
       registers behind gates, 39 of the 58 spare flip-flops have no
       ungated register of their clock within 100 um and get branches of
       their own from the tree builder (``make clock-power`` on run r15's
       build).
     - Left as it is: the power targets are met with 3.3 mW in hand, and a
       spare flip-flop hung on a leaf 200 um away broke the clock report's
       150 ps edge (specification, section 7.2). Placing the spare groups'
       flip-flops by the ungated leaves, or giving the ``aclk`` spares
       ``clk``, was not tried.
   * - Release 1.3's fixed levels are not a metal-only change of release
       1.2's masks: the gated RTL gives a new base layout.
     - A chip that has release 1.2's masks stays on release 1.2 or takes
       release 1.3 as a new mask set (integration notes, section 11).
   * - Two mutants in the scheduler's token bucket change the function and
       survive the locked bench (``signoff run signoff/lmx.toml --only
       design,bench,coverage,mutants`` on commit d67d98e, 27 of 30 caught):
       bit 4 of ``TOKEN_CAP`` inverted in the settings' 256 times the cap
       less the rate (the bucket is clamped to its cap once it passes the
       cap less or plus 16 bytes), and bit 6 of the byte sum with a carry
       held at 1 (a count below 512 bytes that crosses a multiple of 8
       bytes upward gains 512 bytes, and the next refill clamps it to the
       cap). A third, the control settings' toggle read as 1 in its pulse,
       makes every second write to the control group act one cycle late
       and changes the function too (section 9.3, with its case).
     - Case for the bench's next unlocking, for both: ``TOKEN_CAP`` 48 and
       ``TOKEN_RATE`` 256 (one byte per cycle), the bucket emptied by a
       ``ctl`` burst, 40 idle cycles, then a burst of 6-byte ``ctl``
       payloads with ``vid0`` backlogged. The model's count is then 40 to 45
       bytes, and it gives 7 or 8 priority grants before ``ctl`` falls back
       to the round-robin. The first mutant holds
       the bucket at 48 bytes and gives every payload priority, the second
       fills it to 48 bytes by the ninth idle cycle and gives 9.
       A script (not part of the repository) that steps release 1.5's
       reference model (``CaseScheduler`` with ``bytes_high_more[6]`` stuck
       at 1) through such spans confirms the second for a burst of 9 grants
       and 38 to 42 idle cycles (8 priority grants against 9), and gives
       equal counts from 45 idle cycles on; the bench can't set
       the length of an idle span to the cycle at the ports, so it runs a
       saturated window instead: scheduling case 12
       (``bucket_crosses_eight_bytes_upward``, run ``+test=sched +first=9
       +last=14``), ``vid0`` and ``ctl`` backlogged with 6-byte payloads,
       ``TOKEN_RATE`` 0x280 (2.5 bytes a cycle), ``TOKEN_CAP`` 48, 600
       grants. ``ctl``'s burst takes the bucket from 48 to 2.5 bytes in 13
       priority grants; round-robin grants to ``vid0`` then refill it, and
       at grant 19 a refill takes it from 5.5 to 8 bytes, across a multiple
       of 8. The model gives ``vid0`` grant 21; the mutant's count jumps to
       520 bytes, is clamped to 48 at the next refill, and ``ctl`` takes
       grants 20 to 33, 14 in a row, by priority. The model gives 257
       priority grants in the case, and the bench compares its own count
       with that. With the mutant planted by hand in a copy of ``lmx_sched``
       (the RTL left as it is), that run fails, and no other, in all four
       descriptions: "case 12: grant 21 went to ctl, the scheduling model
       gives vid0" (edge 3850).
       That mutant sets the bit in ``bytes_high_more`` itself, so every
       candidate of the sum takes it. The sign-off's draw (section 9.3) holds
       the bit at the select of candidate 5 alone (line 264), which a
       refill takes only with a priority grant that charges 4 bytes, or 5
       with the fraction's carry; case 12 charges 0 or 6 bytes, and the
       model gives its order unchanged under that mutant. Scheduling case
       13 (``bucket_crosses_eight_bytes_on_four_byte_charge``, same run)
       reaches it: ``vid0``, ``vid1`` and ``ctl`` enabled, the mixed part,
       ``QUANTUM_7`` 0, the other quanta 96, ``TOKEN_RATE`` 0x520 (5.125
       bytes a cycle), ``TOKEN_CAP`` 16, 56 grants (the model's backlog
       check holds to grant 58). At grant 30 a 5-byte ``ctl`` payload,
       granted with the count at 7.875 bytes, leaves 8 bytes with the
       fraction's carry, across a multiple of 8 in candidate 5; the
       mutant's count jumps to 520 bytes and is clamped to 16 at the next
       refill, and ``ctl`` takes grant 37, where the model gives ``vid0``.
       With that mutant planted by hand in a copy of ``lmx_sched``, the
       run fails, and no other, in all four descriptions: "case 13: grant
       37 went to ctl, the scheduling model gives vid0" (edge 5076).

   * - The sign-off's mutant draw on the head of release 1.4 (``signoff run
       signoff/lmx.toml --only design,bench,coverage,mutants`` on commit
       30e5b57) leaves one survivor, which changes the function: in
       ``lmx_head_decode``, bit 0 of the syndrome stuck at 0 in the
       comparison with the column of spare bit 55 (0xE0). A syndrome of
       0xE1, which only an error of even weight gives (codeword bits 55
       and 56, for example), then reads as a single error in bit 55: the
       word goes out without its uncorrectable flag and counts as
       corrected. No run of the locked bench gives that syndrome.
     - Case for the bench's next unlocking: a word of each stream with
       codeword bits 55 and 56 flipped, whose link word must carry the
       uncorrectable flag and count one uncorrectable error, not a
       corrected one. The design and the draw are left as they are; the
       draw still catches 29 of 30 and 20 of 20 control mutants.

       Release 1.5's bench takes the case in the decoder sweep of
       ``+test=errors``: on each of the eight streams, every codeword bit
       alone and every data bit (0 to 55) with every check bit (56 to 63),
       512 words whose link words and counters the model gives
       (``tests/cases/lmx_sweep.hex``). A copy of ``lmx_head_decode`` with
       this mutant fails the errors run at 7.142 and 6.25 ns on both
       functions with "vid0 word 311 differs from the model" (data bit 30
       and check bit 63, syndrome 0xE1: error flag 0 on the link, 1 in the
       model); release 1.4's bench passes all eleven runs on the same copy.
       The other copies with a column comparison bit or a pair of the
       uncorrectable test changed are listed in section 9.3.
   * - The held-open mutant of the head stage's clock gate (``make
       enable-mutants``, both functions) survives.
     - It is equivalent: the head stage then loads the select's zero in
       cycles without a grant, and ``stage_valid`` is low in the cycle
       that would read it, so no FIFO entry, output register or event
       pulse takes it. The seven other mutants of the head's five gates
       are caught.
   * - With the scheduler's settings stored only in ``clk`` registers
       (specification, section 16.2), the sign-off's draw (``signoff run
       signoff/lmx_s160.toml --only design,bench,coverage,mutants`` on
       commit c762e8f, 27 of 30 and 20 of 20 caught) leaves one survivor
       in ``lmx_settings`` that changes the function: bit 18 of 256 times
       the cap less the rate stuck at 1. For a cap below 1,024 bytes that
       bit is 0, so the cap test's comparison at the level of bits 21 to 11
       (``high_level`` in ``lmx_sched``) never holds, while the one at that
       level plus one keeps its own register. A refill that starts from a
       count whose bits 19 to 11 equal those of 256 times the cap less the
       rate, and passes the cap, is then not clamped: the bucket holds up
       to one rate step more than its cap for one cycle, and the next
       refill clamps it. With integer byte rates and counts the clamp and
       the sum agree, so only a rate with a fraction shows it. The other
       two survivors are the head decode's (above) and bit 6 of the token
       bucket's high byte sum plus one stuck at 1.
     - Case, in the bench since release 1.5: scheduling case 11 of the
       reference model (``bucket_near_cap_after_round_robin_grant``, run
       ``+test=sched +first=9 +last=14``), and case 14 for the level of
       this row's own figures, below. The mutant loses the clamp when
       the count before a refill lies above 256 times the cap less the rate,
       plus the charge, and below the cap, at the level of bits 21 to 11;
       one level up the other comparison catches it. For ``TOKEN_CAP`` 48
       and ``TOKEN_RATE`` 0x400 (4 bytes a cycle) that is 44 bytes plus the
       charge to 48: from 46 bytes with no ``ctl`` charge the model clamps
       the refill to 48 and the mutant holds 50. From 50 the next refill is
       clamped to 48 unless it pays a priority grant of 5 or 6 bytes (the
       mutant then holds 48 where the model has 47 or 46), so the excess
       lasts only where such a grant follows. The earlier text of this row, ``TOKEN_CAP``
       48 and ``TOKEN_RATE`` 0x180 with 6-byte payloads, never brings the
       count into it: at 1.5 bytes a cycle with 6-byte charges the count
       stays a multiple of 1.5 bytes from a full bucket, and none lies
       between 46.5 bytes (the cap less the rate) and the cap; in a
       saturated window the count falls from 48 bytes by 4.5 bytes a
       priority grant and does not come back near the cap while ``ctl`` has
       payloads. A search with the reference model (a script
       not part of the repository) over saturated windows with cap 48,
       rates of 1 to 5.75 bytes a cycle in steps of 0.25, both parts of the
       vectors, four enable masks and ``ctl`` quanta 0, 6 and 96 finds the
       order changed only on the mixed part at rates of 4.25 to 5.25 bytes
       a cycle, first at grant 50 to 105, while the model's backlog check
       (the words of ``ctl`` surely queued when granted) holds only to
       grant 54 to 61: a few grants at 4.25 and 4.5 bytes a cycle, none at
       the higher rates. With a cap of a few bytes the count stays near the
       cap, and case 11 takes that instead:
       all eight streams, the mixed part (fills 1 to 6), ``QUANTUM_7`` 0
       (``ctl`` served by priority alone), the other quanta 96,
       ``TOKEN_RATE`` 0x140 (1.25 bytes a cycle), ``TOKEN_CAP`` 6, 450
       grants. At grant 6 of the model's order ``vid0`` is granted with the
       count at 5.5 bytes; the refill gives 6.75 bytes, which the model
       clamps to 6. The mutant keeps 6.75 (with a cap below 8 bytes every
       count below 8 bytes is at that level, so nothing is clamped there),
       stays 0.75 bytes ahead, and gives ``ctl`` a priority grant at grant
       16, where the model gives ``vid0``. The model gives 98 priority
       grants, and the bench compares its own count with that. With the
       mutant planted by hand in a copy of ``lmx_settings`` (the RTL left
       as it is), that run fails, and no other, in all four descriptions:
       "case 11: grant 16 went to ctl, the scheduling model gives vid0"
       (edge 2785).

       Scheduling case 14 (``bucket_clamp_after_one_idle_ctl_cycle``, same
       run) takes the level with this row's figures, ``TOKEN_RATE`` 0x400
       and ``TOKEN_CAP`` 48, and places the one cycle without a ``ctl``
       charge by the timing of credit returns (LMX interface
       specification, sections 3.5 and 6.2). After reset, ``QUANTUM_0`` 96
       and ``QUANTUM_7`` 0 (each ``ctl`` grant is then a priority grant,
       section 5.3), both streams are reloaded with ``CREDIT_LIMIT_0``
       1,023 and ``CREDIT_LIMIT_7`` 1, and ``CREDIT_LIMIT_7`` is then
       written 1,023 while ``ctl`` is disabled, which leaves its count at 1
       (the bench reads it back). ``vid0`` and ``ctl`` are filled while disabled
       with 24 and 40 payloads of 6 bytes (the bulk part), and the bucket is
       at its cap. One ``STREAM_ENABLE`` write on the fixed-timing master
       starts both: its address and data transfer at ``clk`` edge A, the
       register file takes it at E = A+2, and the first grants are those of
       the cycle that ends at E+2: ``ctl`` by priority, its count 1 to 0,
       the bucket 48 to 46 bytes. The bench drives ``crd_inc[7]``, timed
       from edge A and from nothing inside the design, so that it is first
       sampled at E+2 and then at each edge for 39 returns; the first
       counts in the cycle that ends at E+3, in which ``ctl`` has a count
       of 0 and is not eligible. ``vid0`` is granted, and the refill from
       46 bytes passes the cap: the model clamps it to 48 bytes, the mutant
       holds 50. From E+3 on each cycle's return and grant leave ``ctl``'s
       count at 1 or more, and ``ctl`` takes every cycle while the bucket
       covers a payload: 22 priority grants in the model (48 to 4 bytes),
       23 with the mutant (50 to 4), which takes grant 24 where the model
       gives ``vid0``. The model gives 64 grants, 24 to ``vid0`` and 40 to
       ``ctl``, all 40 by priority. The model's self check places the
       first return one cycle earlier (no cycle without a ``ctl`` grant)
       and one cycle later (two such cycles; the second refill clamps the
       mutant's 50 bytes too) and finds the mutant's order unchanged in
       both, so the span must be exactly one cycle. The bench checks that
       the return is first sampled at E+2, the stream of all 64 link words
       against the model's order, and that the 22 ``ctl`` words between
       the first two ``vid0`` words leave in consecutive cycles, the
       model's count of priority grants in the burst. On the RTL with the
       first return moved to E+3 or E+1 (the case's word 28 changed in a
       copy of ``lmx_sched.hex``) the case fails at grant 2 ("grant 2 went
       to vid0, the scheduling model gives ctl") or grant 1, so the RTL
       takes the return at the edge that the specification gives; a copy
       of the bench that requests the return one edge late fails the
       bench's own check of that edge ("ctl's first return sampled at edge
       9, expected E + 2 = 8", edges counted from the write's start). With
       the mutant planted by hand in a copy of ``lmx_settings`` (line 86,
       the RTL left as it is), case 14 run alone (``+test=sched +first=14
       +last=14``) fails at 7.142 and 6.25 ns on both functions: "case 14:
       grant 24 went to ctl, the scheduling model gives vid0" (edge 729 in
       all four descriptions); the whole run ``+test=sched +first=9
       +last=14`` fails on it as well, first in case 11 (edge 3119). On the
       RTL that run passes in all four descriptions (``make bench``,
       ``bench-fix``, ``bench-s160`` and ``bench-fix-s160``, 48 of 48
       runs). The design and the draw are left as they are.

8. Clock gating review (release 1.3)
====================================

Release 1.3 gates the register groups that load in a minority of the
workload's cycles (specification, section 7.3). The change was worked
through against the plan in the same way as the first review, with the
faults below found on the RTL and on builds of it; each has its fix and
the test or run that covers it.

.. list-table:: Findings of the clock gating review
   :header-rows: 1
   :widths: 5 24 8 24 31 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - A gate whose enable misses one of its group's load conditions
       drops that load, and the bench, locked for this release, might not
       see it: the bench reads outputs, not registers.
     - high
     - Each enable is its group's load condition in the RTL, or a
       condition that every such load needs.
     - ``make lockstep``: release 1.3's RTL against release 1.2's
       (commit d66b583) on every run of the bench, both functions, every
       output compared at every falling ``clk`` edge; ``make
       lockstep-broken``: a copy whose counter gate drops ``clear`` fails.
     - closed
   * - G2
     - The grant and the read acknowledges settle at the end of the grant
       loop; as a gate enable they would have to arrive about 0.7 ns
       earlier than at a flip-flop, since the gate sees the clock before
       the registers behind it (clock report of a build of commit 33e0bcc:
       gate inputs at 1.259 ns mean, registers at 1.963 ns, slow corner).
     - high
     - Groups whose load follows the grant open on a flop-based
       condition that every such load needs (an eligible stream, a bucket
       below its cap); where that condition is true in most cycles (the
       queues' read side, the round-robin pointer) the group stays
       ungated, with its reason in section 7.3 of the specification.
     - Sign-off timing with the gates' enable checks; the grant loop
       stays one cycle (bench figure on the RTL and the final netlists).
     - closed
   * - G3
     - Mutants on the new enables: a widened enable is equivalent where
       the group keeps its own load condition behind the gate or its
       extra loads are never read, but a narrowed one or a widened one on
       a group without its own condition need not be seen by the locked
       bench.
     - medium
     - None to the design; survivors are listed as weaknesses for the
       bench's next unlocking (section 7).
     - ``make enable-mutants``: stuck-at-0, stuck-at-1, inverted and each
       term dropped, on every gate of both functions.
     - open (section 7)
   * - G4
     - The spare-cell mapping of the fixed levels was tuned on release
       1.2's layout, and a taken-over pin can hang on wiring that the
       metal-only stage may not change: on the gated base, the control
       gate's enable net reached the gate on Metal5.
     - medium
     - The stage cuts a lost pin's branch below the layers it may not
       change and leaves that wiring on the old net as a stub.
     - ``make fix`` and ``make eco-fix`` on the new bases, with the
       patch proof, the route checks and the mask comparison; the
       mapping and its wire lengths in the run record.
     - closed
   * - G5
     - With most registers behind gates, few ungated leaves are left for
       the spare flip-flops, and a gate at its registers' centre can sit
       far from its enable logic: a spare flip-flop saw a 0.370 ns clock
       edge, and an enable driven by an ``sg13g2_inv_1`` over 420 um left
       a path +0.171 ns (typical and slow corners, builds of the gated
       RTL).
     - medium
     - Spare flip-flops with no ungated register of their clock within
       100 um are left to the tree builder; long enables get a buffer
       beside their driver; gates move between their branches after the
       tree (specification, section 7.2).
     - Clock report at every corner (slew at every pin of the trees);
       sign-off timing.
     - closed

9. Review of release 1.4
========================

Release 1.4 adds the 160 MHz grade: a head stage and an output FIFO,
``clk`` copies of the scheduler's settings, registered credit returns, and
a refill of three cycles from registered macro inputs with prefetch depth
3 (specification, sections 16.1 to 16.3). The link words, the stream ready
outputs and most register read data move in time against release 1.3, and
the control latency measured by the workload run grows from 8 to 10
cycles. Release 1.3's RTL therefore stays a cycle-exact reference only for
the outputs whose logic and inputs the release leaves alone, and the locked
bench and its model judge the rest at 7.142 and 6.25 ns.

9.0 Findings S1 to S5
---------------------

The review of the 160 MHz plan (LMX architecture plan, section 12) found
five faults, S1 to S5. The table gives each one's fix as built and the run
or test that shows it. "Before" is release 1.3's routed layout (run r15,
commit f70e388) re-timed at 6.25 ns by ``make path-table`` and recorded in
``runs/r15_paths_s160.txt``; "after" is the same table on the build of
commit 1e939e4 (``make path-table``, slow corner, maximum RC, OCV and
uncertainty, clock gate enable checks included). The release run's own
table and sign-off verdicts are in its run record.

.. list-table:: Findings S1 to S5 of the 160 MHz plan
   :header-rows: 1
   :widths: 6 26 30 38

   * - id
     - finding
     - fix as built
     - shown by
   * - S1
     - The SRAM read does not close at 6.25 ns with a 0.3 to 0.5 ns macro
       clock lead, and the two-cycle refill loop cannot close.
     - Registered refill with every macro input from a register beside
       its channel; three-cycle refill loop; prefetch depth 3 for all
       eight streams (the two-port streams failed the bench's
       back-to-back grants at depth 2); macro clock window 0.75 to
       0.95 ns at the slow corner, aimed at 0.80 ns by the tree
       (specification, sections 16.3 and 13).
     - Path table: SRAM read -0.131 ns before, +0.198 ns after; refill
       to the macro inputs -0.286 ns before, +2.426 ns after (the grant
       no longer reaches a macro pin). ``make clock-report`` gives each
       macro's lead against its channel. ``lone_stream_pct`` 100.0 at
       7.142 and 6.25 ns (``make bench``, ``make bench-s160``);
       ``make model`` fails a lone stream at depth 2.
   * - S2
     - ``phy_ready`` and ``crd_inc`` miss the ECO revision's 3.6 ns
       budgets at 160 MHz, and the ECO may not change logic.
     - ``crd_inc`` registered at the ports (a return counts one cycle
       later); output buffer as a FIFO behind an output register, so
       ``phy_ready`` only selects between precomputed next states.
     - Path table, base at 2.9/3.2 ns and ECO at 3.6 ns: ``crd_inc``
       +0.194 / -0.206 ns before, +1.309 / +0.909 ns after;
       ``phy_ready`` +0.591 / -0.109 ns before, +1.261 / +0.561 ns
       after; ``link_*`` +1.676 / +0.976 ns before, +1.560 / +0.860 ns
       after. The sign-off of ``lmx_s160_eco`` and ``lmx_s160_eco_fix1``.
   * - S3
     - One shared SDC and one design description cannot sign one layout
       at two periods.
     - ``constraints/lmx_func.sdc`` reads the grade's periods and reset
       bound from three variables; mode files and design descriptions
       per grade; ``constraints/grades.mk`` for the flow.
     - Each configuration's report gives its own ``period_ns`` (7.142 or
       6.25 ns); ``make grades`` and ``make grades-broken`` (six faulty
       copies fail); ``make power-targets`` and
       ``make power-targets-broken`` on both grades' bars.
   * - S4
     - The fixed levels were to be signed off at 140 MHz only, though
       their masks serve the 160 MHz grade too.
     - ``lmx_s160_fix1`` and ``lmx_s160_eco_fix1`` with the same frozen
       tables; the metal-only stage weighs late nets by their drivers'
       drive resistance, takes each write data bit from a copy beside
       the register block, and may drive a late net through a spare
       ``sg13g2_buf_4``, one of which each spare group now holds
       (specification, section 10.7).
     - The first sign-off of ``lmx_s160_fix1`` on the new layout failed
       with -1.837 ns on the response flag and a 420.7 fF load on a
       write data register; SIGNOFF PASS of both fixed levels in both
       grades is the release run's.
   * - S5
     - The ``aclk`` settings reach the scheduler over about 0.7 mm within
       one ``clk`` period.
     - The scheduler's settings are stored in ``clk`` registers beside it
       (``lmx_settings``), loaded from the held write data one ``clk``
       cycle after the write's ``aclk`` edge, and read back from there;
       the interface specification, section 6.2, gives when each write
       acts.
     - Path table: register file to scheduler -0.103 ns before, +3.877 ns
       after; the grant loop -0.009 ns before, +0.467 ns after. The
       bench's register runs (``+test=registers``, ``+test=sched``,
       ``+test=credit``) pass at 6.25 ns.

9.1 Lockstep scope
------------------

``make lockstep`` runs the RTL of the checkout beside release 1.3's
(commit f70e388, with its own parameter defaults) on the eleven bench runs
of each function, and compares the outputs that ``LOCKSTEP_COMPARE`` names
(``tests/lockstep.mk``) at every falling ``clk`` edge. Each output was
placed by what it depends on in the RTL of both releases. A diagnostic run
then compared every output: ``tests/lockstep.py --compare '*'`` built the
pair, and each run of that build was repeated with Verilator's error limit
raised, so that every differing cycle was counted. The base and the fixed
function differ in the same outputs and runs. Once a ready output differs,
the two RTLs take different input beats, so the later differences include
consequences of the first.

The table below gives each output's dependence and the result of the
diagnostic run.

.. list-table:: Outputs against release 1.3
   :header-rows: 1
   :widths: 20 40 26 14

   * - output
     - depends on
     - runs with a difference, first difference
     - compared
   * - ``link_valid``, ``link_data``
     - the head stage and output FIFO, grants that use the settings'
       copies and the registered returns, and the refill pipeline
     - 11 of 11; 807 ns (``+test=errors``, ``+test=reset``)
     - no
   * - ``vid0_tready`` to ``ctl_tready``
     - the fill of the stream's queue or region, whose reads follow the
       grant, the three-cycle refill and the prefetch depth (3, was 2), so a
       full queue frees an entry in other cycles
     - 8 of 11, all but ``+test=errors``, ``+test=registers`` and
       ``+test=reset``; 1,985 ns (``ctl``, ``+test=random +seed=1``)
     - no
   * - ``s_axil_rdata``
     - ``CREDIT_COUNT_N``, ``CREDIT_ERROR``, ``STATUS`` and the event
       counters follow the grants, returns and read side; the other
       registers keep their timing but share the port
     - 8 of 11, all but ``+test=credit``, ``+test=registers`` and
       ``+test=reload``; 1,093 ns (``+test=errors``)
     - no
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - ``lmx_axil`` alone, unchanged since release 1.3, on the AXI4-Lite
       inputs
     - none
     - yes
   * - ``s_axil_rresp``
     - the decode of the read address
     - none
     - yes
   * - ``s_axil_bresp``
     - the decode of the write address, the strobes and the value checks,
       ``STREAM_ENABLE`` (credit limit check, reload check of the fixed
       function) and the region check, which reads the streams' empty flags
     - none
     - yes, see below
   * - ``scan_out``
     - tied to 0 in both RTLs (the chains are stitched in the netlist)
     - none
     - yes

``s_axil_bresp`` is compared only because no run of the locked bench
exercises its one difference. The region check reads the empty flags of
``STATUS``, which follow the read side, and a stream that has just been
disabled can hold words in one release and none in the other, since the
two grant it in different cycles and ``STREAM_ENABLE`` reaches the
scheduler one cycle later in release 1.4. A region write in those cycles
answers SLVERR in one release and OKAY in the other. The bench writes
regions only while their streams are stopped and empty, or while ``aud0``
holds words that neither release grants (``+test=registers``,
"REGION_AUD0 kept while not empty"). A bench that adds such a write must
take ``s_axil_bresp`` out of ``LOCKSTEP_COMPARE``.

With these eight outputs (17 bits), ``make lockstep`` passes 11 of 11 runs
of each function: 74,151 cycles compared on the base function and 74,309
on the fixed function. The same two builds run by hand with
``+period_ns=6.25`` show no difference either. ``make lockstep`` itself
runs at 7.142 ns, because the script reads the reference's design
description at the reference commit, which has no 160 MHz description.

``make lockstep-broken`` drops ``hit_enable`` from the enable of the
register file's control gate (``lmx_regs``, ``u_control_gate``), so
``STREAM_ENABLE`` keeps 0. The handshake outputs come from flip-flops with
no gate. The two responses come from the address and data registers
behind the AXI4-Lite gates, whose surviving faults need a master that the
bench does not have (section 7), and ``s_axil_bresp`` also from the
register file's settings
and the empty flags, so a gate fault that the lockstep can see must reach
``s_axil_bresp`` before the bench sees anything else. This one does so in
the fixed function, whose reload check reads ``STREAM_ENABLE``. A reload of an enabled stream then answers OKAY where
release 1.3 answers SLVERR, and ``+test=credit`` and ``+test=reload`` fail
with "BENCH FAIL lockstep: s_axil_bresp current 0 release 1.3 2" (at 5,735
and 2,278 ns) ahead of the bench's own checks. The other nine runs fail on
the bench's checks. In the base function the bench sees the missing link
words, or reads ``STREAM_ENABLE`` back, before any response depends on the
register (all 11 runs fail, none on the lockstep), so the test runs on the
fixed function. Release 1.3's fault, an event counter's gate without its
clear, shows only on the read data, which is no longer compared.

9.2 Checks of the retired outputs
---------------------------------

The outputs taken out of the lockstep are checked by the locked bench
against its model, at both clock periods (``make bench``, ``make
bench-fix``, ``make bench-s160`` and ``make bench-fix-s160``, 11 of 11 runs
each). The table below names the checks that now cover each of them.

.. list-table:: Checks of the outputs that the lockstep no longer compares
   :header-rows: 1
   :widths: 16 30 54

   * - output
     - why the lockstep no longer applies
     - checked by
   * - ``link_valid``, ``link_data``
     - the head stage adds a cycle, the settings and credit returns reach
       the grant one cycle later, and the refill takes three cycles
     - The scoreboard takes every transferred word and checks it against
       the model (stream, sequence, flags, fill and corrected payload), in
       order for each stream; a word must stay unchanged while
       ``phy_ready`` is low. ``+test=sched`` checks the grant order in its
       saturated windows against the model's order. A word sent without
       credit fails at once, and ``+test=credit`` and ``+test=reload``
       check exhaustion, refill and reloads. The workload run measures
       ``ctrl_latency_cycles`` 10 (at most 12), ``grant_loop_cycles`` 1,
       ``lone_stream_pct`` and ``link_busy_pct`` 100.0.
   * - ``vid0_tready`` to ``ctl_tready``
     - a queue's fill follows its reads, which move with the refill
       pipeline and the prefetch depth
     - Every accepted beat must reach the link once and in order, and no
       word may leave before its beat was accepted. ``+test=reset`` checks
       ready low during reset and through the first edges after its
       release, and high from the edge that the specification gives, also
       in ``test_mode``. Ready must be known in every cycle, and the random
       runs must see backpressure on every stream.
   * - ``s_axil_rdata``
     - the credit counts, ``CREDIT_ERROR``, ``STATUS`` and the event
       counters follow the grants, returns and read side
     - ``+test=registers`` reads every register's reset value, written
       values, ranges and the zero data of SLVERR reads. After each drain
       the bench reads every word counter, ``NULL_BEATS``, ``CORRECTED``,
       ``UNCORRECTABLE``, ``CREDIT_ERROR``, every ``CREDIT_COUNT_N`` and
       ``STATUS`` against its own counts (the workload, the random runs,
       ``+test=sched``, ``+test=credit`` and ``+test=errors``).
       ``+test=credit`` and ``+test=reload`` read the credit counts after
       returns and reloads, and ``+test=errors`` a counter clear in
       mid-traffic against its window.

9.3 Mutants
-----------

``make enable-mutants`` on a build of commit a06b60c planted 151 mutants on
the 27 clock gates of each function (stuck at 0, stuck at 1, inverted and
each term of the enable dropped) and ran the bench's eleven runs on each
(``build/enable_mutants/FUNCTION/summary.txt`` and ``mutants.tsv``; the
numbers below are the mutant numbers there, the same in both functions).
Both functions give the same verdicts: 109 killed, 15 gates held open that
survive and 27 other survivors. In ``lmx_settings``, all ten mutants of the
quantum and credit limit gates are killed, four of the five of the control
gate and six of the seven of the command gate. The script does not judge
which survivors are equivalent; the table below does, by reading each
group's RTL. Of the 42 survivors, 31 are equivalent and 11 change the
function.

Two verdicts differ from section 7: the read address gate of ``lmx_axil``
held open (116) and without ``ar_ready`` (119) are equivalent. ``make
axil-side`` (``tests/axil_side.py`` and ``tests/axil_side_tb.sv``, one of
the checks of ``make signoff``) tests the table's verdicts on the thirteen
AXI4-Lite survivors. It plants each mutant in a copy of ``lmx_axil`` with
the module renamed, and runs the copies, one copy without a mutant and the
RTL side by side for 200,000 ``aclk`` cycles under one random AXI4-Lite
master. The master keeps each payload steady from valid to handshake,
changes it in every cycle in which its valid is low, raises valid whatever
ready is, gives a write's address and data in either order or together, and
holds ``bready`` and ``rready`` for random spans; each copy's read data,
read error and write error are functions of its own addresses and of a
value that changes in every cycle. The comparison is of what the rest of
the design and the master read: the ready and valid outputs and ``wr_en``
in every cycle, ``bresp`` while ``bvalid`` is high, ``rdata`` and ``rresp``
while ``rvalid`` is high, ``wr_addr``, ``wr_data`` and ``wr_strb`` in the
write's cycle and in the cycle after it (in whose first ``clk`` cycle the
settings load), and ``rd_addr`` in the cycle after the read handshake. On
commit a764155, with seed 1 (33,767 writes: 3,668 with the address first,
3,454 with the data first and 26,645 with both together; 37,799 reads), it
found no difference for 108, 113, 116, 118, 119 and the copy without a
mutant, and a difference for each of the eight AXI4-Lite mutants that the
table gives as changing the function, all within the first 13 ``aclk``
cycles (``build/axil_side/summary.txt``): at the write port in the cycle
after the write for 106, 109, 111 and 114, in the write's cycle for 107 and
112, at ``rd_addr`` for 117 and at ``rdata`` while ``rvalid`` is high for
121. The target fails on any other outcome; ``make axil-side-broken``, which
lists 106 as equivalent, fails on 106.

.. list-table:: Survivors of ``make enable-mutants`` (both functions)
   :header-rows: 1
   :widths: 28 14 58

   * - mutants
     - verdict
     - reason
   * - 10: ``lmx_in_skid`` ``u_head_gate`` without
       ``(spare_valid | accept)``
     - equivalent
     - The head register also loads when ``head_free`` holds and no beat is
       taken or waiting in the spare; ``head_valid`` falls to 0 at that edge.
       ``lmx_seg`` reads the beat only with ``in_valid`` (``take``,
       ``null_beat``), and its ``in_ready`` reaches ``head_free`` only while
       ``head_valid`` is set. A beat that sets ``head_valid`` again is loaded
       by the gate's own enable.
   * - 16: ``lmx_in_skid`` ``u_spare_gate`` without ``~head_free``
     - equivalent
     - The spare also loads a beat accepted into the head, and
       ``spare_valid`` stays 0. The spare is read only while ``spare_valid``
       is set, which needs a load with ``~head_free & accept``; while it is
       set ``s_tready`` is low, so no beat is accepted and the spare holds.
   * - 26: ``lmx_secded_enc`` ``u_word_gate`` without ``in_valid``
     - equivalent
     - ``word`` also loads in cycles with ``in_ready`` and no payload, and
       ``word_valid`` falls to 0 at that edge. The queues read ``wr_data``
       only with an accepted word (``din_load`` of ``lmx_queue_sp`` needs
       ``accept``; the port A data of ``lmx_queue_tp`` is masked by
       ``write_grant``, which needs ``wr_valid``). ``inj_done`` keeps its
       own term, ``load & inj_en``.
   * - 29: ``lmx_queue_sp`` ``addr_gate`` held open; 32, 33, 36, 37: the
       same without ``readable``, ``read_index[0] == k``, ``hold_valid`` or
       ``hold_bank == k``
     - equivalent
     - A bank uses its address only in a cycle with ``bank_ren[k]`` or
       ``bank_wen[k]`` set. Both load in every cycle from ``ren_next[k]``
       and ``wen_next[k]``, and each of those implies ``addr_load[k]``
       (``ren_next`` needs ``rd_ack``, so ``readable``, on that bank;
       ``wen_next`` needs the holding register on that bank or an accept
       on it, which is ``din_load[k]``). Every access therefore uses the
       address loaded at the edge that set its enable; the extra loads
       precede cycles without an access, and the kit's model keeps
       ``A_DOUT`` without ``A_REN``.
   * - 41: ``lmx_queue_sp`` ``din_gate`` without ``accept``
     - equivalent
     - ``bank_din[k]`` is written only in a cycle with ``bank_wen[k]``: the
       cycle after the accept, with the word loaded at the accept's edge,
       or, after a collision, the cycle after ``hold_valid``. The accept's
       edge moves ``write_index`` to the other bank, so in the
       ``hold_valid`` cycle the widened enable ``write_index[0] == k`` is
       low and the data register holds the waiting word until its write.
   * - 49: ``lmx_queue_tp`` ``u_write_gate`` held open
     - equivalent
     - ``a_addr`` and ``a_din`` also load the select of the granted stream,
       0 without a grant. The macros write only with ``a_wen``, which loads
       ``write_load`` in every cycle, so each write uses the values loaded
       at the edge that set ``a_wen``.
   * - 58: ``lmx_settings`` ``u_control_gate`` without ``select_control``
     - equivalent
     - The control group also loads at the pulse of a quantum or credit
       limit write. ``token_rate_next`` and ``token_cap_next`` then keep
       ``token_rate`` and ``token_cap`` (``select_rate`` and ``select_cap``
       are low), ``cap_less_rate`` and ``cap_less_rate_high_next`` are the
       same functions of them (their reset values are those of
       ``RATE_RESET`` and ``CAP_RESET``), and ``enable`` loads
       ``enable_reg``, the register file's ``STREAM_ENABLE``, which changes
       only with a write whose own pulse loads the copy (``select_control``
       includes ``hit_enable``, and one write is in flight at a time).
   * - 70: ``lmx_settings`` ``u_command_gate`` held open
     - equivalent
     - With ``command_load`` low, both pulses are low and ``credit_reload``
       and ``error_clear`` are 0 (a value other than 0 opens the gate for
       the next edge, which loads 0 unless a new pulse comes). The next
       values, ``{8{reload_pulse}} & credit_reload_mask`` and
       ``{8{error_pulse}} & error_clear_mask``, are then 0 too.
   * - 77: ``lmx_sched`` ``u_error_gate`` held open
     - equivalent
     - With ``error_load`` low, ``error_clear`` is 0 and no return comes at
       the limit, so the next value of ``credit_error`` is
       ``credit_error``.
   * - 82: ``lmx_sched`` stream gate ``u_gate`` held open; 88: without
       ``stream_empty[i]``; 89: without
       ``(deficit_positive[i] | deficit[i][12])``
     - equivalent
     - With ``stream_load[i]`` low the stream has no reload, no return and
       is not eligible, so it has no grant and no top-up (both need
       ``eligible[i]``). ``count`` then loads ``credit_if_idle``, which is
       ``credit``, and ``available`` loads ``|credit``, which it holds
       already (every load sets it to whether the loaded count is above 0).
       The deficit holds, or on an empty stream loads 0.
       ``deficit_positive`` is stored as "the loaded deficit is above 0",
       so an empty stream that the gate leaves closed has a deficit of 0.
       88 also opens the gate for a stream that is not empty and has a
       deficit (it holds), 89 for an empty stream whose deficit is 0 (it
       loads 0).
   * - 87: stream gate without
       ``(stream_empty[i] & (deficit_positive[i] | deficit[i][12]))``
     - changes the function
     - An empty stream that is not eligible keeps its deficit until a
       return, a reload or its next eligible cycle, and starts its next
       backlog with it (section 7; case below).
   * - 90: stream gate without ``deficit_positive[i]`` in the clear term
     - changes the function
     - An empty stream keeps a deficit above 0 in the same way (case
       below).
   * - 91: stream gate without ``deficit[i][12]`` in the clear term
     - changes the function
     - An empty stream keeps a deficit below 0 in the same way (case
       below).
   * - 93: ``lmx_sched`` ``u_tokens_gate`` held open
     - equivalent
     - With ``tokens_load`` low, ``eligible[CTL]`` is low, so there is no
       priority grant, and the bucket is ``{token_cap, 8'd0}``. The
       register then loads ``tokens_next[0]``, which is the clamp
       ``{token_cap, 8'd0}``: the cap plus the rate passes the cap, and the
       register file refuses a rate of 0.
   * - 103: ``lmx_head`` ``u_stage_gate`` held open
     - equivalent
     - The stage also loads the select's zero in cycles without a grant,
       while ``stage_valid`` falls to 0. The output FIFO pushes only with
       ``stage_valid``, and ``corrected`` and ``uncorrectable`` are ANDed
       with it.
   * - 106: ``lmx_axil`` ``u_aw_gate`` held open; 107: inverted; 109:
       without ``aw_ready``
     - changes the function
     - The write address register loads in cycles other than the handshake
       (section 7). Since release 1.4 the settings also read the held
       address in the ``clk`` cycle after the write, so with 106 a setting
       loads from a changed address even when the write's address and data
       are taken in the same cycle.
   * - 108: ``u_aw_gate`` without ``s_axil_awvalid``
     - equivalent
     - ``aw_ready`` is low from the take until the response is taken (it
       loads ``~aw_held_next & ~b_valid_next``), which covers every cycle
       in which ``wr_addr`` is read: the ``wr_en`` cycle and the settings'
       load in the ``clk`` cycle after it. The extra loads fall while the
       channel holds no address, and the take loads it again.
   * - 111: ``u_w_gate`` held open; 112: inverted; 114: without
       ``w_ready``
     - changes the function
     - The write data register loads in cycles other than the handshake
       (section 7); with 111 the settings read the changed data in the
       ``clk`` cycle after the write.
   * - 113: ``u_w_gate`` without ``s_axil_wvalid``
     - equivalent
     - As for 108, with ``w_ready``, which is low while ``wr_data`` and
       ``wr_strb`` are read.
   * - 116: ``u_ar_gate`` held open; 119: without ``ar_ready``
     - equivalent
     - ``rd_addr`` is read only by the register file's read multiplexer,
       whose result loads into ``r_data`` only at the edge that ends the
       cycle after the take (``u_r_gate``, enable ``ar_held``, which is the
       take of the cycle before). In that cycle ``ar_addr`` holds the
       address loaded at the take's edge whatever the gate does; a load at
       the end of that cycle or later is not read before the next take
       loads the address again. Section 7 counts both as changing the
       function.
   * - 117: ``u_ar_gate`` inverted
     - changes the function
     - The read address register skips the take's edge and keeps the
       address of the cycle before the handshake (section 7).
   * - 118: ``u_ar_gate`` without ``s_axil_arvalid``
     - equivalent
     - ``ar_ready`` is low in the cycle after the take, in which ``rd_addr``
       is read; the extra loads fall while no read is held.
   * - 121: ``u_r_gate`` held open
     - changes the function
     - The read data register follows the addressed register until the
       response is taken (section 7).
   * - 124: ``lmx_regs`` ``u_control_gate`` held open; 126: without
       ``write``; 127: without the address hits
     - equivalent
     - Every register of the group loads under its own condition
       (``write && hit_enable``, ``write && hit_reload`` and so on; the
       setting toggle under ``write`` and a setting's hit), so it holds
       whatever the gate does.
   * - 138: ``lmx_regs`` ``u_region_gate`` held open; 140: without
       ``write``; 141: without ``hit_region``
     - equivalent
     - ``region_base[r]`` and ``region_size[r]`` load only under
       ``write && hit_region && wr_region == r``.
   * - 143: ``lmx`` ``u_inject_gate`` held open
     - equivalent
     - ``inject_pending[s]`` changes only with ``inject_pulse`` for its
       stream or ``inj_done[s]``, and both are 0 while the enable is low.
   * - 148: ``lmx`` ``u_null_gate`` held open
     - equivalent
     - With the enable low, ``clear_pulse`` and every ``null_beat`` are 0,
       so ``null_sum`` is 0 and ``null_count`` loads ``null_count + 0``.

The cases below were written for the bench's next unlocking. Release 1.5's
bench runs those for 87, 90 and 91 (scheduling cases 9 and 10 of the
reference model); the design is left as it is.

.. list-table:: Cases for the survivors that change the function
   :header-rows: 1
   :widths: 25 75

   * - mutants
     - case
   * - 106, 107, 109, 111, 112, 114, 117, 121 (``lmx_axil``)
     - Section 7's case: masters that change ``awaddr``, ``wdata`` and
       ``araddr`` in every cycle in which their valid is low, so also in
       the cycle after each handshake and in the cycle before valid rises
       with ready high (117 keeps the address of that cycle), that present
       the next write's address and data while the slave holds the
       previous one, and that hold ``rready`` low while the read register
       changes. For the settings of release 1.4, a write of ``QUANTUM_0``
       with address and data taken in the same cycle, after which the
       master drives the address of ``CREDIT_LIMIT_0`` and other data with
       valid low: ``QUANTUM_0`` must read the written value and
       ``CREDIT_LIMIT_0`` its old one.
   * - 87, 90 (deficit above 0 kept)
     - In the bench since release 1.5: scheduling case 9 of the reference
       model (``deficit_above_zero_across_idle_span``), run by ``+test=sched
       +first=9 +last=14`` in all four design descriptions. After reset,
       with credit for all their payloads (limit 40) loaded into ``vid0``
       and ``vid1`` by a reload while both are disabled, ``vid0`` alone
       enabled, with ``QUANTUM_0`` 96, sends one 6-byte payload: the top-up
       and the grant leave its deficit at 90. Once it is empty,
       ``STREAM_ENABLE`` is written 0, ``vid0`` and ``vid1`` are filled with
       20 payloads each, and one write enables both. No return on
       ``crd_inc[0]`` and no reload of ``vid0`` may come between its grant
       and the enable: each opens the gate, and the empty stream then clears
       its deficit in the mutants too. The model clears ``vid0``'s deficit
       when it empties. At the enable it tops both streams up to 96, and the
       pointer, which stays on ``vid0``, gives ``vid0`` 16 payloads while its
       deficit is above 0, then ``vid1`` its 20 (16, then 4 after the next
       top-up, with the pointer on ``vid1``), then ``vid0`` its last 4. The
       mutants keep 90 on the empty ``vid0``, which then needs no top-up,
       and send all 20 payloads of ``vid0`` first: the order differs at the
       17th payload after the enable. An earlier text of this row had the
       words alternate and the mutants send 15 payloads of ``vid0`` first;
       the model gives neither, and a check written from it fails the RTL.
       The bench checks the stream of every link word of the case, from the
       first phase on, against the model's order (``lmx_order.hex``).
       With 87 or 90 planted by hand in a copy of ``lmx_sched`` (the RTL
       left as it is), that run fails, and no other, in all four
       descriptions: "case 9: grant 17 went to vid0, the scheduling model
       gives vid1" (edge 1045).
   * - 87, 91 (deficit below 0 kept)
     - Scheduling case 10 (``deficit_below_zero_across_idle_span``), in the
       same run: the same with ``QUANTUM_0`` and ``QUANTUM_1`` 8 and a first
       phase of two 6-byte payloads on ``vid0``: its grants leave 2 and then
       -4. After the enable the model tops both streams up to 8 and gives
       ``vid0`` two payloads, then ``vid1`` three (two, and one more after
       the next top-up, with the pointer on ``vid1``). The mutants top
       ``vid0`` up from -4 to 4 and give it one, so the order differs at the
       second payload after the enable. With 91 planted, the run fails in
       all four descriptions: "case 10: grant 3 went to vid1, the
       scheduling model gives vid0" (edge 2104); case 10 run alone fails
       the same way with 87 and passes with 90, and case 9 alone passes
       with 91.

The sign-off's mutant check, in the sign-off runs of ``make signoff`` on the
same build (``signoff run signoff/lmx.toml`` and ``signoff/lmx_s160.toml``
with ``--record``), caught 27 of 30 mutants of its draw (90%) and 20 of 20
control mutants, and the same in all eight configurations
(``build/signoff/CONFIG/mutants/mutants.csv``); one more mutant, an encoder
word that is never reset, was proved equivalent, and one, ``b_ren`` of the
two-port macros stuck at 1, was set aside by rule. Coverage is 100% of lines
(761 of 761) and 99.4% of branches (315 of 317) in both grades. The three
survivors change the function and are those of section 7, with their cases
there: bit 18 of ``cap_less_rate_next`` stuck at 1 (``lmx_settings``, line
86), bit 0 of the syndrome stuck at 0 in its comparison with a column
(``lmx_head_decode``, line 61), and bit 6 of ``bytes_high_more`` stuck at 1
where a candidate's byte count takes it (``lmx_sched``, line 264).
Section 7 refers here for the case of a survivor of an earlier draw, the
settings' toggle read as 1 in its pulse (``lmx_toggle_pulse``,
``toggle ^ toggle_q``); this draw does not hold it. On the RTL of commit
a06b60c one toggle serves all settings, and the mutant makes
``setting_load`` the inverse of the delayed toggle. While the toggle rests
at 0, the register that the held write address selects reloads from the
held write data in every cycle: a write of a setting that the register file
refuses still reaches the settings, a write that sets the toggle acts from
the edges that take its address and data, and one that returns the toggle
to 0 acts one cycle late. Case: after reset, a write of 3 to ``QUANTUM_0``,
which takes SLVERR; ``QUANTUM_0`` must still read 0x060. Release 1.5's bench runs that case in
``+test=registers`` (section 10.2).

9.4 Known weaknesses of release 1.4
-----------------------------------

None of the items below fails the sign-off. The first two failed the
project's own clock report (``make signoff-clocks``) in release run r17 on
commit 59d3c0d; the clock ECO stage of section 9.5 mends both on the
layouts of release run r18.

- One single-port macro's clock lead, ``g_queue_sp[4]`` bank 1, was
  1.006 ns at the slow corner, above the window's 0.95 ns (the others
  0.790 to 0.949 ns; specification, section 7.2). The tree aims the leads
  on placement wires, and routing moved them by 0.10 to 0.25 ns, by
  different amounts per macro; aims of 0.85, 0.68, 0.74 and 0.80 ns were
  built (run record r16). Mended after routing (section 9.5).
- The clock pin of a prefetch entry's gate, ``g_prefetch[1]`` entry 2, saw
  a 0.197 ns edge at the typical corner against the clock report's 0.150 ns
  at every pin of the trees: the tree builder hung it on a leaf buffer
  480 um away, round a macro row. The report names only the worst pin;
  eight more were over 0.150 ns. Five ways of buffering long tree wires
  after the tree broke the tree's balance (run record r16). Mended after
  routing (section 9.5).
- Margins are thin: hold +0.012 ns at the fast corner in the sign-off's
  timing of the 160 MHz base after the clock ECO (run r18; +0.020 ns in
  run r17), and the cells other than spares take 744,231 (base) and
  744,577 um2 (ECO revision) of their 745,000 um2.
- The global route before detailed routing kept an overflow of 153 tracks
  on 189 gcell edges, mostly on Metal3 and Metal5 around the two-port
  macros and the scheduler (release 1.3: 6 tracks); detailed routing
  closed it with no violation.
- The lockstep against release 1.3 compares only the AXI4-Lite handshake
  and response outputs (section 9.1); the locked bench and its model judge
  the rest. Release 1.5 adds a per-stream comparison of the link words and
  accepted beats in separate simulations (section 10.6).
- Eleven enable mutants and three of the sign-off's draw change the
  function and survive the locked bench (sections 7 and 9.3), with their
  cases for its next unlocking; the sign-off's draw caught 27 of 30, where
  release 1.3's caught 30 of 30. Release 1.5's bench kills all fourteen
  and the settings' toggle mutant (section 10).
- A credit reload of an enabled stream with credit and a waiting word can
  lose one grant's count (finding M2, protocol model); the interface
  specification (section 3.5) states the rule that avoids it.
- The fixed levels' patch found 113 of the 116 spare ``sg13g2_a21oi_1``
  cells with a pin shut off by other nets' wires on this layout, and makes
  its pairs from NAND and NOR cells instead.
- The clock ECO stage (section 9.5) holds its worst pin 7 ps under the
  clock report's limit (0.143 against 0.150 ns), and its route step
  repeats the last lines of ``flow/route.tcl`` and ``flow/recover.tcl``
  (fill, supply connection, detailed route): a shared procedure belongs in
  ``flow/common.tcl``, which every stage's stamp reads, so moving it there
  rebuilds every stage from the floorplan on.
- The prefetch depth of 4 lies nearer the estimate of 30,000 cells at first
  synthesis (29,705 against 28,524 at depth 3 on commit eefc6d7); depth 3
  is the plan's and keeps the area bars.

9.5 Clock ECO after routing
---------------------------

Release run r17 (commit 59d3c0d) passed the sign-off of all eight
configurations and failed one of its 52 steps, the project's clock report,
on one macro lead and one clock pin's slew (section 9.4). Commit e8431d7
adds a clock ECO stage between the recovery of hold delay cells and the
final stage (``make clock-eco``, ``flow/clock_eco.tcl``; specification,
section 7.2), and release 1.4 is built again from commit 954dc24, which
records its layouts' figures (run r18).

Cause. The clock report named only its worst pin; read pin by pin on the
layout of run r17, nine pins of the trees were over 0.150 ns at the typical
corner (0.153 to 0.197 ns). Each lay on a wire from one channel of the
floorplan to the next, round the end of the macro row between them: the
prefetch entry gate of section 9.4 on a leaf net of 1,608 um, three gated
subtrees of the stream 4 prefetch entries whose root buffers, in the
channel between the two-port macros and the stream 4 queue, drive loads on
both sides, and two gates whose output nets run 204 and 268 um to their
subtrees. The latest registers of the tree, the head's, hung on the same
leaf net as that gate. The macro lead moves with the channel's registers,
which the same subtrees clock.

Drafts. Each draft was built on the recovered layout that run r17 builds
(``build/lmx/5_recover``) and read with the clock report at the three
corners; none was committed.

.. table:: Drafts of the clock ECO stage

   ======================================================  ==============================================
   draft                                                   result
   ======================================================  ==============================================
   a buffer halfway between driver and pin, per pin        the wire round the macro row came out 944 um
                                                           long after the buffer; skew 0.92 to 1.09 ns
   wider and wider-spaced wires on the worst nets          slew at the pin 0.173 to 0.259 ns (0.255 ns
                                                           with width alone)
   the driver moved to the point nearest its loads         the gate's own output net longer: 0.188 ns at
   round the macros                                        the moved buffer, skew 0.706 ns
   leads aimed at 0.85 ns and held 0.02 ns inside the      every figure in its limits; 101 hold delay
   window, lead round first                                cells after the edits, 73 on the stream 4
                                                           queue's write data
   the stage as committed (two slew rounds, one lead       clock report passes at every corner; 48 hold
   round, then repair)                                     delay cells
   ======================================================  ==============================================

Result on the base of release run r18 (``build/lmx/5_clock_eco``): 22 edits
in three rounds. The gate of section 9.4 is fed from the tree net above its
old leaf, in its own channel, by a new buffer beside it; the two gate nets
get a buffer beside their gate; four drivers keep the loads on their side
of the macro row and a copy of each, beside it, takes the others; five
buffers take a larger size; one more pin is fed from a net of its own
subtree; nine tap chain buffers of five macros are resized. The repair then
added 48 hold delay cells. The worst pin of the trees reads 0.143 ns at the
typical corner; every lead lies in its window (0.861 to 0.944 ns on the
single-port macros, 0.915 and 0.937 ns on the two-port read ports, 0.635
and 0.671 ns on their write ports); skew 0.550 ns at the slow corner. The
cells other than spares grow by 56 to 38,627 and by 1,243 um2 to
744,231 um2 (ECO revision 38,634 and 744,577 um2). The sign-off's figures
of the four levels are in run record r18.

The stage reads the timer on the extraction of the layout before each
round, but the changed nets are routed again, and the next round reads what
the routes made of them: after the first round of the committed stage, a
pin that no edit had touched read 0.168 ns (``clkbuf_7_3_0_clk``, under
0.120 ns before; the cause was not traced), and a split pin read 0.163 ns
(0.173 ns before); the second round mended both.
A stage whose rounds end with a pin over its limit fails, and the flow
stops there.

10. Review of release 1.5
=========================

Release 1.5 changes the bench, its reference model, the project's tests and
the documents; the RTL, constraints, flow, ECO scripts and the layouts of
release 1.4 (commit 954dc24) stay as they are: ``git diff 954dc24 -- rtl
constraints flow eco`` is empty, and the release run's final DEF files are
byte for byte those of run r18. From this release on the bench is the
project's own: the sign-off's lock holds the limits of both grades only. The
release answers the survivors of sections 7 and 9.3: eleven clock gate
enable mutants and three mutants of the sign-off's draw that change the
function, and the settings' toggle mutant of an earlier draw. Each new test
is derived from the LMX interface specification, not from a mutant, and each
expected order, word and count comes from the reference model.

10.1 Findings V1 to V5
----------------------

The review of the plan for this release (LMX architecture plan, section 13)
found five ways in which the plan as first written would go wrong. The table
gives each finding's fix as built and the test or run that shows it.

.. list-table:: Findings of the release 1.5 plan review
   :header-rows: 1
   :widths: 6 28 36 30

   * - id
     - finding
     - fix as built
     - test or run that shows it
   * - V1
     - A comparison with release 1.3 on shared stimulus fails on correct
       RTL: the bench reacts to the current RTL's handshakes, and the two
       releases' ready and link timing differ.
     - ``make txn-compare`` (section 10.6): release 1.3's RTL (commit
       f70e388) and the current RTL each run the bench in a simulation of
       their own, with their own sources, PHY and credit returns, from the
       same seed; each stream's link words and accepted beats are compared
       per reset epoch up to the shorter list, and in full where the
       sources stop at a fixed beat count and drain (``+txn_beats=500`` on
       three random seeds) or took a whole part of the vectors. The
       handshake lockstep of section 9.1 stays.
     - ``make txn-compare`` passes on both functions, and
       ``make txn-compare-broken`` sees the comparison fail on a copy with
       one payload bit flipped, one with two header fields exchanged and one
       that drops a stream's last words (section 10.6, with the release
       run's figures).
   * - V2
     - Single-bit injections cannot kill the decoder survivor (syndrome bit
       0 stuck at 0 in the comparison with column 0xE0); only a syndrome of
       0xE1 shows it.
     - The decoder sweep in ``+test=errors``: on each of the eight streams,
       every codeword bit alone (64) and every data bit with every check bit
       (448 pairs, both bit fields of ``ERROR_INJECT``), each link word and
       the ``CORRECTED`` and ``UNCORRECTABLE`` counters after each word
       against the model (``tests/cases/lmx_sweep.hex``).
     - Mutant b of section 10.2 fails the errors run in all four
       descriptions: "vid0 word 311 differs from the model" (data bit 30
       with check bit 63, syndrome 0xE1, error flag 0 on the link and 1 in
       the model).
   * - V3
     - The design review's token bucket case (cap 48, 1.5 bytes a cycle)
       never reaches the compared level.
     - Scheduling case 14 (``bucket_clamp_after_one_idle_ctl_cycle``):
       ``TOKEN_RATE`` 0x400, ``TOKEN_CAP`` 48, the bucket full, ``ctl``
       with a credit count of 1 and ``vid0`` backlogged. The
       ``STREAM_ENABLE`` write taken at edge E gives ``ctl`` a priority
       grant in the cycle that ends at E+2 (48 to 46 bytes); ``crd_inc[7]``,
       timed from the write's handshake, is first sampled at E+2, so
       ``ctl`` has no credit in the cycle that ends at E+3 (specification,
       sections 3.5 and 6.2), ``vid0`` is granted there and the refill
       from 46 bytes is clamped to 48; from E+3 ``ctl`` is granted while the
       bucket covers it. The model gives 22 priority grants in the burst,
       and 23 with the mutant (50 bytes kept). Section 7's row is corrected.
     - Mutant a of section 10.2 fails case 14 alone in all four
       descriptions: "case 14: grant 24 went to ctl, the scheduling model
       gives vid0"; the whole run fails first on case 11 (a cap of 6 bytes).
       The model's run of the mutant differs at grant 24, and the vector
       writer fails unless each case's named mutant changes its order.
   * - V4
     - Random ``rready`` stalls do not reach the read data gate held open:
       one transfer at a time, so no write completes while a read waits.
     - The bench's AXI4-Lite master drives the five channels from separate
       processes (section 10.5); in ``+test=registers`` a read of
       ``QUANTUM_0`` is held by ``rready`` while a write of new data to
       ``QUANTUM_0`` completes, and must return the old value; a sweep
       places the read's address from 3 cycles before to 2 after the write
       on three registers. The interface specification, section 6.1, now
       states when a read takes its data.
     - Mutant 121 of section 10.2 fails the registers run in all four
       descriptions.
   * - V5
     - The expected order of the deficit case in section 9.3 was wrong: the
       pointer stays on a stream with a positive deficit.
     - Scheduling cases 9 and 10 (run ``+test=sched +first=9 +last=14``)
       take their order from the model (``span_order``): after the enable
       ``vid0`` 16 payloads, ``vid1`` 20, ``vid0`` 4 in case 9; section
       9.3's cases are corrected to the model's orders.
     - Mutants 87 and 90 fail case 9 ("case 9: grant 17 went to vid0, the
       scheduling model gives vid1") and 91 case 10, in all four
       descriptions.

10.2 The fifteen mutants
------------------------

``make plant-mutants`` (``tests/plant_mutants.py``) plants each of fifteen
mutants in a copy of a design description and runs the whole bench on it
(``tb/run_bench.sh``, unchanged), for each of the four descriptions: both
functions at 7.142 ns (``design.json``, ``design_fix1.json``) and at
6.25 ns (``design_s160.json``, ``design_fix1_s160.json``). The enable
mutants are planted as ``make enable-mutants`` plants them (its numbers,
``--only``); the four others are text changes of a copied RTL file, each of
which must match exactly once (``make plant-mutants-broken`` shows that
check failing on a description that already holds the change). The settings'
toggle mutant (d) is planted in a renamed copy of ``lmx_toggle_pulse`` that
serves ``u_setting_pulse`` alone, as section 9.3 describes it; ``rtl/`` is
left as it is. Mutant c sets bit 6 in ``bytes_high_more`` itself, so every
candidate of the sum takes it; the sign-off's draw holds the bit at the
select of candidate 5 alone (``lmx_sched``, line 264), which scheduling case
13 catches in the sign-off's mutant check (section 10.3).

On the bench of the release commit, the script killed all fifteen in all
four descriptions: 60 of 60 (``make plant-mutants LOCKSTEP_JOBS=3`` on a
clean checkout of commit 1d45623 beside release run r20, 2,438 s with three
runs at a time; the table is ``runs/r20_plant_mutants.tsv``). On the bench
of commit 8bb8fbd, whose AXI4-Lite channels also drew their timing before
the first reset, it killed 60 of 60 too (1,880 s, four at a time), with
other first lines for 109, 111, 114, 121 and d. Each mutant fails the same runs with the
same first line in all four descriptions; only the time of the edge differs
with the period. The table gives the failing runs and the first failing line
of the first run that fails. On commit c4b5d58 (release 1.5.1), whose
scheduling run of cases 0 to 3 ends with the read-turn case of section
10.3, ``make plant-mutants`` beside release run r21 gave the same table
line for line (1,414 s, four at a time).

.. list-table:: The fifteen mutants on release 1.5's bench (both functions, 7.142 and 6.25 ns)
   :header-rows: 1
   :widths: 30 20 50

   * - mutant
     - runs that fail (of 12)
     - first failing line, clk edge
   * - 87: ``lmx_sched`` stream gate without
       ``(stream_empty[i] & (deficit_positive[i] | deficit[i][12]))``
     - 1: ``sched,first=9,last=14``
     - "case 9: grant 17 went to vid0, the scheduling model gives vid1",
       edge 1145
   * - 90: the same without ``deficit_positive[i]`` in the clear term
     - 1: ``sched,first=9,last=14``
     - "case 9: grant 17 went to vid0, the scheduling model gives vid1",
       edge 1145
   * - 91: the same without ``deficit[i][12]`` in the clear term
     - 1: ``sched,first=9,last=14``
     - "case 10: grant 3 went to vid1, the scheduling model gives vid0",
       edge 2372
   * - 106: ``lmx_axil`` ``u_aw_gate`` held open
     - 11: all but the workload
     - random, seed 1: "write 040 = 00000060 strobe 1111 answered SLVERR,
       expected OKAY", edge 34
   * - 107: ``u_aw_gate`` inverted
     - 11: all but the workload
     - the same, edge 34
   * - 109: ``u_aw_gate`` without ``aw_ready``
     - 4: the three random runs and registers
     - random, seed 1: "write 041 = 79c202da strobe 1111 answered OKAY,
       expected SLVERR", edge 134
   * - 111: ``u_w_gate`` held open
     - 11: all but the workload
     - random, seed 1: "write 064 = 00000027 strobe 1111 answered SLVERR,
       expected OKAY", edge 58
   * - 112: ``u_w_gate`` inverted
     - 11: all but the workload
     - random, seed 1: "write 040 = 00000060 strobe 1111 answered SLVERR,
       expected OKAY", edge 34
   * - 114: ``u_w_gate`` without ``w_ready``
     - 4: the three random runs and registers
     - random, seed 1: "read 018 with its address taken at edge 854
       returned 00000004, expected 00000030", edge 858
   * - 117: ``u_ar_gate`` inverted
     - 11: all but the workload
     - random, seed 1: "read 060 answered SLVERR with 00000000, expected
       OKAY", edge 32
   * - 121: ``u_r_gate`` held open
     - 3: random with seed 1, errors and registers
     - random, seed 1: "read 018: data withdrawn or changed before rready:
       00000030 OKAY, then valid 1 00000038 OKAY", edge 350
   * - a: bit 18 of ``cap_less_rate_next`` stuck at 1 (``lmx_settings``)
     - 1: ``sched,first=9,last=14``
     - "case 11: grant 16 went to ctl, the scheduling model gives vid0",
       edge 3213; case 14 alone: "case 14: grant 24 went to ctl, the
       scheduling model gives vid0", edge 729
   * - b: syndrome bit 0 stuck at 0 in the comparison with the column of
       bit 55, 0xE0 (``lmx_head_decode``)
     - 1: errors
     - "vid0 word 311 differs from the model" (data bit 30 with check bit
       63, syndrome 0xE1), edge 24979
   * - c: bit 6 of ``bytes_high_more`` stuck at 1 (``lmx_sched``)
     - 1: ``sched,first=9,last=14``
     - "case 12: grant 21 went to ctl, the scheduling model gives vid0",
       edge 4392
   * - d: the settings' toggle read as 1 in its pulse
       (``lmx_toggle_pulse`` of ``u_setting_pulse``)
     - 10: all but the workload and reset
     - random, seed 1: "read 040 with its address taken at edge 280
       returned 000002da, expected 00000060", edge 284; registers: the
       case of section 9.3, "QUANTUM_0 after a refused write of 3 after
       reset: register 040 reads 00000003, expected 00000060"

The registers line of mutant d is from the bench's run of the base function
with the mutant planted by hand (the same planting) on the tree of commit
9305620; the table's own first lines are those of the random run, which the
script reports first.

Other decoder mutants against the decoder sweep: copies of
``lmx_head_decode`` with one change each, in the build folder and in a
copy of the design description that lists them (``rtl/`` unchanged), were
run through the eleven runs of the bench of release 1.4 (commit bf3a252)
and of release 1.5's bench with the decoder sweep (``tb/run_bench.sh`` at
7.142 ns, then the same binary at 6.25 ns as the 160 MHz descriptions run
it; base function, and the fixed function for the first). Word N of the
sweep is injection N: bit N alone below 64, else data bit (N - 64) / 8 with
check bit 56 + (N - 64) mod 8. Only ``+test=errors`` failed, with the
same first failure at both periods.

.. list-table:: Decoder mutants against the benches of releases 1.4 and 1.5
   :header-rows: 1
   :widths: 36 14 50

   * - mutant
     - release 1.4
     - release 1.5, first failure of ``+test=errors``
   * - comparison with column 55 (0xE0), syndrome bit 0 stuck at 0 (the
       sign-off's survivor, section 7)
     - 11 of 11 pass, both functions
     - vid0 word 311 (data bit 30, check bit 63; syndrome 0xE1), error
       flag 0 against 1, both functions
   * - comparison with column 0 (0x07), syndrome bit 7 stuck at 0
     - 11 of 11 pass
     - vid0 word 71 (data bit 0, check bit 63; syndrome 0x87), error
       flag 0 against 1 and payload bit 0 flipped
   * - comparison with column 0 (0x07), syndrome bit 0 stuck at 1
     - 11 of 11 pass
     - vid0 word 64 (data bit 0, check bit 56; syndrome 0x06), error
       flag 0 against 1 and payload bit 0 flipped
   * - the uncorrectable test without its pair of syndrome bits 1 and 6
     - 11 of 11 pass
     - vid0 word 224 (data bit 20, check bit 56; syndrome 0x42), error
       flag 0 against 1
   * - the uncorrectable test without its pair of syndrome bits 2 and 5
     - errors run fails (aud0 word 58 of the injection plan)
     - the same failure, ahead of the sweep
   * - comparison with column 20 (0x43), syndrome bit 6 stuck at 1
     - errors run fails (vid2 word 56 of the injection plan)
     - the same failure, ahead of the sweep
   * - comparison with column 33, syndrome bit 2 inverted
     - errors run fails (ctl word 25 of the injection plan)
     - the same failure, ahead of the sweep

Over all column comparison mutants of this kind (each of 8 bits of each
of 56 comparisons inverted, stuck at 0 or stuck at 1), the model
(``model/lmx_model.py vectors --seed 1``, whose summary prints the figures;
its self check requires the first pair) finds that the 162 syndromes of the
sweep show all 1,344 in a link word or a counter and hold all 28 syndromes
of weight two, each the only case of one pair of the uncorrectable test;
the 80 syndromes of the injection plan (``lmx_inject.hex``) show 978 and
hold 9.

10.3 The sign-off's draw and coverage
-------------------------------------

The sign-off's mutant check draws the same mutants as in release 1.4, since
the RTL is unchanged. Release 1.5's bench catches the three survivors of
section 9.3: bit 18 of ``cap_less_rate_next`` stuck at 1 and bit 6 of
``bytes_high_more`` stuck at 1 at the select of candidate 5 in the
scheduling run ``+test=sched +first=9 +last=14`` (cases 11 and 13), and the
syndrome bit of ``lmx_head_decode`` in the decoder sweep of
``+test=errors``. In the release run (r20) every configuration's check
caught 30 of 30 mutants of the draw and 20 of 20 control mutants (one more
proved equivalent and one set aside by rule, as in release 1.4), where
release 1.4's bench caught 27 of 30.

Release 1.5's bench reaches one of the two branches that coverage missed in
release 1.4, and the other is unreachable. The then arm of the guard in
``lmx_sched``, line 202 (a reload's candidate count for a grant at a credit
limit of 0), is taken by a case in the credit run: ``vid0`` is reloaded at a
limit of 0, in the base function while it sends a word in every cycle on the
credit of a limit of 100 (it must stop within the write, and its count reads
0), and in the fixed function while it is disabled, as the reload check
refuses the reload of an enabled stream. On a copy of ``lmx_sched`` without
the guard the credit run fails, its count reading 0x3FF. The else arm of
``s + 6 < SLOTS`` in ``lmx_seg``, line 96, is never taken: with a payload
out, every slot below the bytes left has a slot six above it. The count
never passes ``SLOTS``: a beat is taken only with at most 5 bytes left, or
with none behind a packet end, and adds at most ``LANES`` bytes,
``SLOTS - 5``. A full payload takes 6 bytes and leaves at most
``SLOTS - 6``; a packet end's payload of 5 bytes or fewer takes them all.
``signoff/lmx.common.toml`` excludes that line from the coverage with this
reason; the exclusion, matched on the line's text, leaves out both of its
points, the covered then arm too. With the credit case and without the
exclusion, ``signoff/lmx.toml`` gave 761 of 761 lines and 316 of 317
branches (commit 752ec60), and on the merged bench of commit 7886194
``signoff run signoff/lmx.toml --only lock,design,bench,coverage,mutants``
gave 759 of 759 lines and 315 of 315 branches.

In run r20 (release 1.5, commit 1d45623) the coverage was 757 of 759
lines (99.74%) and 314 of 315 branches (99.68%) in every configuration,
above the sign-off's bar of 90% but short of the release's aim of every
line and at least release 1.4's 315 branches. The branch missed was the
else arm at line 152 of ``lmx_queue_tp`` and the two lines under it: port
B's arbitration when both audio streams ask for a fill read in the same
cycle, neither of them a granted refill, so that the read turn decides.
Release 1.4's bench reached it by the timing of its runs, and so did the
benches of commits 7886194, 359d867 and 8bb8fbd (``signoff run
signoff/lmx.toml --only design,bench,coverage`` on a clean checkout of
each: 100% of lines and branches). Commit 1d45623 stops the AXI4-Lite
channels from drawing their random timing before the first reset, which
shifts the channels' timing in every run that uses them, and with it no run
reached the branch.

Commit c4b5d58 (release 1.5.1) adds a directed case for it,
``check_shared_read_turns``, at the end of ``+test=sched +first=0
+last=3`` after the write-turn case. The turn decides only in a cycle in
which both audio prefetch buffers wait for a fill, their queues hold a
word each, no ``ctl`` read competes and the cycle's grant refills neither
audio stream. The case gives ``aud1`` a backlog of 60 cycles of input,
offers ``aud0`` a beat in two cycles of three, so that its queue runs
empty and its buffer waits for each new word, and enables ``ctl`` with an
input faster than its share of the link, at quanta of 300 bytes for the
audio streams and credit limits of 1023, for 400 cycles before the drain. A
``ctl`` refill then takes port B in a cycle in which both audio fills ask;
both lose and wait, and when the next grant is ``ctl``'s again they meet in
the turn. The scoreboard checks every word of the three streams and the
counter check their counts. A probe outside the repository, a copy of the
bench with a counter on ``read_candidates`` and ``rd_refill`` of
``u_queue_tp`` by hierarchical reference (which the netlist simulations
cannot take, so the bench has none), counted 10 cycles in which the turn
decides in this case at both periods, and none in any of the twelve runs of
1d45623's bench; of ``+test=random`` with seeds 4 to 15, seeds 6 and 14
reach it. With the case, ``signoff run --only
design,bench,coverage,mutants`` gave 759 of 759 lines and 315 of 315
branches, 30 of 30 and 20 of 20, on ``lmx``, ``lmx_fix1``, ``lmx_s160``
and ``lmx_s160_fix1``, and ``--only gatesim`` on ``lmx`` passed 24 of 24.
The release run of 1.5.1 (r21) gave 759 of 759 lines and 315 of 315
branches, and 30 of 30 and 20 of 20 mutants, in every configuration.

10.4 Enable mutants
-------------------

``make enable-mutants`` on the bench of release 1.5 (commit 1d45623, in the
checkout that holds release run r18's layouts; its runs are twelve now)
kills 120 of the 151 mutants in each function, where release 1.4's bench
killed 109 (``build/enable_mutants/FUNCTION/summary.txt``; base 181 s,
fixed function 211 s). The eleven mutants that section 9.3 gives as
changing the function are killed. Both functions leave the same 31
survivors, each of which section 9.3's table of survivors gives as
equivalent, with the reading of its group's RTL:

- held open (12): 29, 49, 70, 77, 82, 93, 103, 116, 124, 138, 143 and 148;
- an enable widened by a dropped term (19): 10, 16, 26, 32, 33, 36, 37, 41,
  58, 88, 89, 108, 113, 118, 119, 126, 127, 140 and 141.

The equivalence of the five ``lmx_axil`` survivors (108, 113, 116, 118 and
119) is also tested: ``make axil-side`` (``tests/axil_side.py``,
``tests/axil_side_tb.sv``) runs ``lmx_axil`` beside a renamed copy with each
of its thirteen surviving enable mutants of release 1.4 and a copy without a
mutant, for 200,000 ``aclk`` cycles under one random AXI4-Lite master, and
finds no difference for these five and a difference for each of the eight
that change the function (section 9.3 gives its design and figures). No
test shows the others' equivalence: it rests on the reading in section 9.3.

In release run r21 (commit c4b5d58) ``make enable-mutants`` killed 120 of
151 in each function again, with the same 31 survivors (base 186 s, fixed
function 194 s).

10.5 AXI4-Lite master
---------------------

The bench's AXI4-Lite master drives the write address, write data, write
response, read address and read data channels from five processes, fed by
one request queue for writes and one for reads, so that a write can complete
while a read response waits and the other way round. Each channel draws its
timing from its own generator, seeded from ``+seed``: a run repeats exactly.

- ``awaddr``, ``wdata``, ``wstrb`` and ``araddr`` take a new random value in
  every ``aclk`` cycle in which their valid is low, the cycle after each
  handshake and the cycle before valid rises included.
- An address or data item waits 0 to 5 cycles before its valid rises (0 in
  half the draws), so address and data come in the same cycle or in either
  order, and valid rises with ready high or low.
- A queued request raises its valid as soon as the channel has handed over
  the one before, while the slave still holds that one.
- ``bready`` and ``rready`` are high or low for spans of 1 to 6 cycles.
- Once valid is high, it and its payload hold until the handshake (AMBA AXI
  protocol specification, section A3.2.1).

The channels drive a quarter ``clk`` period after the rising ``aclk`` edge,
as the bench's other stimulus does. In the random runs a background process
reads ``ID``, ``STREAM_ENABLE``, ``TOKEN_RATE``, ``TOKEN_CAP``,
``QUANTUM_N``, ``CREDIT_LIMIT_N`` and the three regions between the main
process's writes, checks each value against a copy of the registers kept
from the bench's own writes by the rule of the interface specification,
section 6.1, and issues writes that the slave must refuse. Each random run
also counts eleven channel situations (valid rising with ready high, a
valid waiting behind a held transfer, address and data together and in
either order, a write response taken while a read waits and the reverse),
and fails if one of them never occurred.

The register tasks of every run go through these channels, with four
exceptions that keep the fixed-timing loops of release 1.4's bench (valid
from the first cycle, response taken at once), each because the
specification fixes an edge that the check counts from:

- the sweep of a ``CREDIT_ERROR`` clear against an over-return in
  ``+test=credit``, which places each return at a fixed offset from the
  clear's edge (section 6.2);
- the sweep of a reset against a command crossing in ``+test=reset``;
- in ``+test=credit`` and ``+test=reload``, the write responses are taken at
  once (``bready`` high, the other channels random), since the checks count
  a stream's words from the return of the write that enables or reloads it;
- ``+test=workload``, which gives the block's figures (control latency,
  grant loop, link use) and the sign-off's power activity: its writes and
  reads keep the fixed-timing loops and the port holds its payloads between
  transfers, so its figures and the power stay those of release 1.4
  (``FIGURE cycles 9028``; with the random channels the run took 9,372
  cycles).

Directed cases in ``+test=registers``: a write of ``QUANTUM_0`` with address
and data taken in one cycle, after which the master drives the address of
``CREDIT_LIMIT_0`` and other data with valid low (``QUANTUM_0`` must read the
written value and ``CREDIT_LIMIT_0`` its old one); the held read of V4 and
its sweep; a write of 3 to ``QUANTUM_0`` after reset, which answers SLVERR
and must leave 0x060 (the settings' toggle case of section 9.3); data four
cycles before its address and the reverse; and eight writes queued at once,
one of them refused.

10.6 Transaction comparison against release 1.3
-----------------------------------------------

The lockstep of section 9.1 drives both RTLs from one bench, which reacts
to the current RTL's handshakes only. Compared on that shared stimulus, the
link words and stream beats of release 1.3 would differ on correct RTL: its
``tready`` and link timing differ, so it would take a beat twice, and the
credit returns for release 1.4's words would reach it early and be clipped.
``make txn-compare`` (``tests/txn_compare.py``, ``tests/txn_compare.mk``)
therefore runs each RTL in a simulation of its own, and compares what each
stream carries, not when.

- Reference: release 1.3's RTL (commit f70e388), with its own file list from
  the description of the same name at that commit, built with the present
  bench (``tb/lmx_tb.sv``) as top. It has its own sources, PHY and
  credit-return model, which react to its own handshakes, from the same
  seed. Its defines must equal the current description's: the fixed
  function is ``LMX_RELOAD_CHECK`` at f70e388 as now.
- Current: the RTL of the description, in a second simulation of the same
  bench.
- Both run every run of the description's bench plusargs, and three
  fixed-count runs (below), through ``tb/run_bench.sh``, unchanged, with
  two more plusargs. ``+txn`` makes the bench print each link word as it transfers and each accepted beat, with
  its epoch (resets counted from 1), stream and index, on lines that begin
  with ``- txn``, which the bench's pass rule ignores; without it the
  sign-off's runs print nothing more. ``+max_failures=1000000`` (the bench's
  own plusarg) keeps a failing check from ending the run: on release 1.3, a
  check of timing that release 1.4 changed must not stop the reference,
  which is judged only by the comparison; on the current RTL, a failing
  check must not cut its lists short. On the bench of commit 38561fa
  release 1.3 passes all fourteen runs of both functions anyway.
- Fixed-count runs: ``+test=random`` with seeds 1, 2 and 3 and
  ``+txn_beats=500`` (``TXN_BEATS`` and ``TXN_BEATS_SEEDS`` in
  ``tests/txn_compare.mk``). With ``+txn_beats=N`` the bench stops every
  source after exactly N accepted beats in each epoch, or at the end of its
  part when the part is shorter. Its drain at the end of the test does not
  stop the sources where they are: it lets each one run on to that count,
  with the link always ready, every stream enabled and the credits
  returned at once, and ends only when every source has reached the count,
  every word of the accepted beats has left and every receive buffer is
  empty. The number of words of each stream is then fixed by the model's
  vectors, not by time. The plusarg is read by ``+test=random`` only (any
  other test fails with it, seen on ``+test=workload +txn_beats=5``); the
  sign-off's runs (the descriptions' plusargs) do not use it, and their
  sources and drain are unchanged. In these runs the bench's own checks
  pass on the current RTL of both functions (scoreboard against the
  model's words, counters after the drain, coverage goals). On the bench
  of commit dff6b93, 400 beats missed one observed coverage bin with
  seeds 1 and 2 (on commit 38561fa all three pass at 400), so 500 was
  taken; every part of the mixed vectors is longer (600 to 621 beats), so
  the count, not the end of the part, stops every source.

Per run, epoch and stream, the link words are compared whole (stream,
sequence, start, end, frame mark, error, fill and payload; LMX interface
specification, section 4) and the beats by the data, keep, last and user
bits that reach the port. Every list is compared up to the shorter one.
Where release 1.3's list is one whole part of the model's vectors for the
stream, its length is fixed by the vectors, and the current list must have
the same length. In the fixed-count runs every list is compared in full,
same length and content, after the drain; release 1.3's run must show N
beats on every stream (or a whole part), and both benches must pass, else
the script fails, since a drain that did not end leaves the lists short.
The two runs must see the same number of epochs, each run must compare at
least one word and end at the bench's ``$finish``. In the description's
runs, the random runs send every word of the mixed part on ``vid0`` to
``eth`` and ``ctl``, and on ``aud1`` with seeds 2 and 3;
``+test=sched +first=4 +last=8`` ends with a case that drains the mixed
part on ``vid0`` to ``eth``; and one epoch of ``+test=errors`` sends the
mixed part on ``eth``: those groups are compared in full. The other groups are prefixes: the workload, sched,
credit, errors, registers, reset and reload runs stop their sources after a
number of cycles or at the reset that ends a scheduling case, and a reload
in mid-traffic sets the number of words in the base function's credit and
reload runs.

.. list-table:: Left out of the transaction comparison
   :header-rows: 1
   :widths: 24 14 62

   * - what
     - runs
     - reason
   * - the edge of each transfer
     - all
     - the head stage, output FIFO, registered returns and three-cycle
       refill move the link words and ready outputs in time (section 9.1);
       the edge is printed only to report a difference
   * - register read data
     - all
     - the counters, ``CREDIT_COUNT_N``, ``CREDIT_ERROR`` and ``STATUS``
       read in mid-traffic follow the grants, returns and read side
       (section 9.1); no register read is compared
   * - words and beats past the shorter list
     - the prefix groups of the description's runs
     - a source stopped after a number of cycles, or a reload in
       mid-traffic (specification, sections 3.5 and 6.2), ends the lists at
       counts that depend on time

No header field is left out. The sequence number counts the stream's words
since reset; fill and flags follow the bytes, ``tlast`` and ``tuser`` of
the beats; and the error flag follows an injection, which hits the next
codeword that the stream's encoder writes after the arm (specification,
section 6.2). The bench arms each injection only while its stream's source
waits before the named beat (``+test=errors``), so the codeword hit is
fixed. A run that arms one in mid-traffic of its stream would make the
error flag and the payload of the hit word depend on time, and needs an
entry in the script's ``EXCLUDE`` table.

On the release commit 1d45623, whose bench has twelve runs (the scheduling
run of cases 9 to 14 added), ``make txn-compare`` passes on both functions
with fifteen runs each (the twelve and the three fixed-count runs): 45,408
words (15,513 in full) and 81,833 beats (34,351 in full) on the base
function, 45,276 words (15,513 in full) and 81,752 beats (34,351 in full)
on the fixed function, in 307 s from empty bench folders; ``make
txn-compare-broken`` sees all three faulty copies fail (15, 15 and 5 of
15 runs), in 297 s (both in the checkout that holds run r18's layouts,
before the release run; the release run's own results are in its record).
On commit c4b5d58 (release 1.5.1, run r21), whose scheduling run of cases
0 to 3 ends with the read-turn case of section 10.3, the fifteen runs
compare 45,907 words and 82,583 beats on the base function and 45,775 words
and 82,502 beats on the fixed function, the words and beats in full
unchanged; the three faulty copies fail as before. The figures below are of
commit 38561fa, before the twelfth run.

``make txn-compare`` on commit 38561fa passes on both functions. The
table gives the words and beats compared in each run, with the part
compared in full in brackets.

.. list-table:: Transactions compared with release 1.3 (commit 38561fa)
   :header-rows: 1
   :widths: 26 8 22 22 22

   * - run
     - epochs
     - words, base (full)
     - words, fixed (full)
     - beats, base / fixed (full)
   * - ``+test=workload``
     - 1
     - 5,935 (0)
     - 5,935 (0)
     - 5,716 / 5,716 (0)
   * - ``+test=random +seed=1``
     - 1
     - 2,441 (2,095)
     - 2,441 (2,095)
     - 4,569 / 4,569 (3,622)
   * - ``+test=random +seed=2``
     - 1
     - 2,442 (2,311)
     - 2,442 (2,311)
     - 4,572 / 4,572 (4,228)
   * - ``+test=random +seed=3``
     - 1
     - 2,455 (2,311)
     - 2,455 (2,311)
     - 4,608 / 4,608 (4,228)
   * - ``+test=sched +first=0 +last=3``
     - 5
     - 3,733 (0)
     - 3,733 (0)
     - 7,639 / 7,639 (0)
   * - ``+test=sched +first=4 +last=8``
     - 5
     - 5,165 (1,870)
     - 5,165 (1,870)
     - 14,780 / 14,796 (6,032)
   * - ``+test=credit``
     - 2
     - 824 (0)
     - 734 (0)
     - 1,398 / 1,330 (0)
   * - ``+test=errors``
     - 3
     - 6,682 (366)
     - 6,682 (366)
     - 8,000 / 8,000 (604)
   * - ``+test=registers``
     - 3
     - 1,462 (0)
     - 1,462 (0)
     - 2,832 / 2,832 (0)
   * - ``+test=reset``
     - 63
     - 5,705 (0)
     - 5,705 (0)
     - 8,232 / 8,232 (0)
   * - ``+test=reload``
     - 2
     - 1,075 (0)
     - 1,052 (0)
     - 807 / 789 (0)
   * - ``+test=random +seed=1 +txn_beats=500``
     - 1
     - 2,108 (2,108)
     - 2,108 (2,108)
     - 4,000 / 4,000 (4,000)
   * - ``+test=random +seed=2 +txn_beats=500``
     - 1
     - 2,108 (2,108)
     - 2,108 (2,108)
     - 4,000 / 4,000 (4,000)
   * - ``+test=random +seed=3 +txn_beats=500``
     - 1
     - 2,108 (2,108)
     - 2,108 (2,108)
     - 4,000 / 4,000 (4,000)

In all, 44,243 words (15,277 in full) and 75,153 beats (30,714 in full) on
the base function, 44,130 words (15,277 in full) and 75,083 beats (30,714
in full) on the fixed function. Each fixed-count run compares, on both
functions and every seed, the same lists in full:

.. list-table:: Fixed-count runs (``+txn_beats=500``), per stream, commit 38561fa
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - stream
     - ``vid0``
     - ``vid1``
     - ``vid2``
     - ``vid3``
     - ``eth``
     - ``aud0``
     - ``aud1``
     - ``ctl``
   * - words
     - 297
     - 316
     - 318
     - 322
     - 301
     - 189
     - 178
     - 187
   * - beats
     - 500
     - 500
     - 500
     - 500
     - 500
     - 500
     - 500
     - 500

``build/txn/FUNCTION/runs.tsv`` gives the same per run and stream. Against
the figures of commit db93ee0 the description's runs changed with the
bench merged since: ``+test=errors`` now has three epochs, one of which
sends the whole mixed part on ``eth``, and ``+test=random +seed=1`` no
longer sends the whole mixed part on ``aud0``. The fixed-count runs' lists
do not depend on such changes of timing: on commit dff6b93, whose bench
ordered the processes at a rising ``clk`` edge differently (the
description's runs changed; see below), they had the same lengths.

``make txn-compare-broken`` builds three faulty copies of the current top
in ``build/txn/broken`` (never in ``rtl/``) and runs the description's runs
and the fixed-count runs on each; on commit 38561fa:

- payload bit 5 of ``link_data`` inverted: fails 14 of 14 runs, first at
  ``vid0``'s word 0 of ``+test=workload``;
- the start and end fields of the header exchanged: fails 14 of 14 runs,
  first at the same word;
- ``aud1``'s words from word 177 of each reset on kept off the link
  (``link_valid`` held low for them while the design still sees
  ``phy_ready``, so that the words are lost): every ``aud1`` list is then
  a prefix of the correct one, which no prefix comparison can see. It fails
  5 of 14 runs, all on the length of a list compared in full: the three
  fixed-count runs (177 words against release 1.3's 178) and
  ``+test=random +seed=2`` and ``+seed=3`` (177 against a whole part of
  216). The nine other runs pass with it, ``+test=random +seed=1``
  included, whose ``aud1`` group is a prefix.

The target passes only when each copy fails the comparison with
"txn-compare: FAIL: transactions differ". The length check of the full
groups and the comparison of a header field were each seen to fail once on
a log with one word taken out and one with a sequence bit changed; on
commit 38561fa, with release 1.3's log of ``+test=random +seed=1
+txn_beats=500`` edited, the script failed on one ``aud1`` beat taken out
(499 beats, neither the count nor a whole part), on its verdict changed to
BENCH FAIL, and on one ``aud1`` word taken out (178 words against 177).

Limits: in the description's runs, only the groups where release 1.3's
source ran to the end of its part, or sent every word of it, are compared
in full; the fixed-count runs add full lists of every stream, but only for
the random test. The workload stops and restarts its sources at the times
of its phases (the lone stream, the credit limit, the control latency
phases), so a fixed count would need a count of its own in each phase; its
groups stay prefixes. The scheduling cases
before the last one of each sched run send a fixed number of words (their
credits, with the returns held) and end at a reset, but the vectors do not
give that number, so they are compared as prefixes. The comparison runs at
7.142 ns only, since release 1.3 has no 160 MHz description; the bench
counts its waits in ``clk`` cycles, so the period does not change what it
sends.

Order of processes: a first version of the plusarg's check (commit
dff6b93) waited for a rising ``clk`` edge in an ``initial`` block of its
own. With it, the description's runs, which do not give ``+txn_beats``,
printed other lines than the bench of commit 1474a6d in all eleven runs
(``+test=credit``'s reload while granted at edge 2831 instead of 2849),
with ``+verilator+seed+7`` and ``+8`` alike, so not through Verilator's
random initial values: the bench's results depend on the order in which
Verilator runs the processes woken at one ``clk`` edge. The
cause in the bench was not traced. On commit 38561fa the check fails at
time 0, without waiting, and all eleven runs of ``design.json`` print the
same lines as on commit 1474a6d (Verilator's own lines aside).

Time: ``make txn-compare`` took 267 s on commit 38561fa from empty bench
folders (258 s on commit db93ee0, without the fixed-count runs): four
Verilator builds and their fourteen runs of 63 to 70 s, of which the runs
take a few seconds (each fixed-count run under 0.2 s). With the builds up
to date it took 18 s, since Verilator skips a build whose inputs are
unchanged. ``make txn-compare-broken`` took 258 s on commit 38561fa from
empty bench folders (four builds: release 1.3 and the three faulty
copies). Both are in ``make signoff``'s checks (``SIGNOFF_CHECKS``), not in
``make ci``.

10.7 Netlists and continuous integration
----------------------------------------

``make netlist-bench`` and ``make eco-netlist-bench`` run, after the
workload, the runs that hold the new stimulus on each revision's final
netlist (four-state in the event-driven simulator with the kit's cell and
SRAM models, no cell delays): ``+test=random +seed=1`` (the AXI4-Lite master
with independent channels), ``+test=registers`` (its directed cases),
``+test=errors`` (the decoder sweep) and ``+test=sched +first=9 +last=14``
(the cases across idle spans and of the token bucket). On the final netlists
of release run r18's layouts, which the release run rebuilds byte for byte,
all five runs pass on both revisions: the errors run takes 228,317 cycles
and 5 to 6 s, each other run about 1 s. The sign-off's own simulation of the
netlists runs all twelve runs on the synthesized and final netlists of every
configuration from three random starts and from all ones.

Time of ``make ci``: the test command of commit 954dc24 and of commit
1d45623 (which adds ``make axil-side`` to its steps, the twelfth bench run,
the longer errors run and the AXI4-Lite master) were run side by side, each
from a clean checkout with an empty build folder, on the same machine while
a release run was building: 568.4 s before and 555.1 s after, 12 and 13
steps passed. A run of 954dc24 earlier the same day took 559.5 s. The
difference lies within the spread of the machine's load; the new runs
stay far within the quarter above the old time that the plan allows.
For release 1.5.1 the test commands of 954dc24 and c4b5d58 were run side
by side again, each from a clean checkout with an empty build folder and an
empty home folder, after release run r21 had ended and with nothing else
running: 411.4 s before and 417.3 s after (1.4% above), 12 and 13 steps
passed. ``make txn-compare``, ``make txn-compare-broken`` and ``make
plant-mutants`` are not in ``make ci``: the first two are in ``make
signoff``.

10.8 Known weaknesses of release 1.5.1
--------------------------------------

None of the items below fails the sign-off or a check of ``make signoff``.
The items of section 9.4 that concern the layout (thin hold and area
margins, the clock ECO's 7 ps of slew in hand, the global route's overflow
before detailed routing, the spare cell patch) stand unchanged, since the
layouts are release 1.4's.

- The read-turn case of section 10.3 reaches its branch through the
  scheduler's grant timing, and the bench sees only the words and counts of
  the three streams, not port B's choice: a change of the scheduler's
  timing could move the case off the branch, which only the sign-off's
  coverage would show, and a fault that gives the turn to the other audio
  stream keeps every stream's order and is not shown to be caught.
- The bench's results depend on the order in which Verilator runs the
  processes that one ``clk`` edge wakes: a first version of the
  ``+txn_beats`` check that waited for a ``clk`` edge in an ``initial`` block
  of its own moved the timing of all eleven sign-off runs (the reload of
  ``+test=credit`` at edge 2831 instead of 2849), with Verilator's seeds 7
  and 8 alike. The cause was not traced; the check now acts at time 0.
- ``+test=random`` with seeds 5, 8, 10 and 11 misses one of its coverage
  goals and fails, as release 1.4's bench does on the same seeds; the
  design descriptions run seeds 1 to 3.
- Four tests keep the fixed-timing AXI4-Lite loops or take write responses
  at once (section 10.5), so the master with independent channels does not
  reach the workload, the clear sweep, the reset sweep, or the write
  responses of the credit and reload runs.
- The five channel processes of the AXI4-Lite master repeat one structure
  (``duplicates`` pairs the write address and read address processes over
  58 lines); they drive different ports, which the bench's tasks cannot take
  by reference. The side-by-side test's master (``tests/axil_side_tb.sv``)
  repeats the bench's in shape, and ``tests/txn_compare.py`` and
  ``tests/axil_side.py`` repeat small helpers of ``tests/lockstep.py``; each
  bench and script reads alone.
- Scheduling case 13 is short: 56 grants, the first difference under its
  mutant at grant 37, because the model's check that ``ctl``'s words are
  surely queued when granted holds only to grant 58. Section 7's idle-span
  case with a rate of 1 byte a cycle is not run as written; cases 12 and 13
  reach its mutants in saturated windows.
- The transaction comparison runs at 7.142 ns only: release 1.3 has no
  160 MHz description. The bench's own verdict on release 1.3 does not
  count. No fault that only cuts a stream's last words is caught by the
  fixed-count runs alone, since each stream also has a whole-part list in a
  random run.
- The decoder sweep's failure names the stream and word number, not the
  injected bits; the bench's comment and section 10.2 give the mapping. The
  errors run grew from 6,064 to about 229,000 cycles (about 2 s in
  Verilator).
- ``make plant-mutants`` is not part of ``make signoff`` (60 bench builds,
  about 31 minutes with four at a time); its table is the record of a run
  on a clean checkout of the release's bench commit.
- ``flow/load_rate.mk`` and ``constraints/grades.mk`` still call the bench
  locked in their comments; they stay as released with the flow and the
  constraints.

11. Review of release 1.6
=========================

Release 1.6 adds the derivative level ``lmx_q1k`` (LMX design
specification, section 17): queues of 1,024 entries for the video and
Ethernet streams, a shared queue of 512 entries, the kit's 512-word
macros, its own outline and the 140 MHz grade alone. The released levels
keep their RTL (the new parameters at their defaults), configurations,
limits and layouts. The review of the release 1.6 plan (LMX architecture
plan, section 14) found the three faults Q1 to Q3 and noted the risks of
section 11.2. Figures below are those of run r22 (``runs/r22_lmx_q1k.rst``),
the first full pass of the level, unless a row names another run.

11.1 Findings Q1 to Q3
----------------------

.. list-table:: Findings of the release 1.6 plan review
   :header-rows: 1
   :widths: 6 28 36 30

   * - id
     - finding
     - fix as built
     - test or run that shows it
   * - Q1
     - The outline that the project's own rule gives on the site and row
       grid (53% utilization at 1.4:1 on 760,000 um² of cells) is 492 rows
       high and 4,932,002 um², over the locked 4,925,000 um².
     - The core is frozen on the grid at 2,601.60 by 1,855.98 um (5,420
       sites, 491 rows) in ``flow/floorplan.py`` (``PLANS``), not
       recomputed from the cells: die 2,621.76 by 1,877.40 um. The strips,
       channels and gaps were sized in five trials judged at global route
       (specification, section 17.10).
     - Run r22: the sign-off's ``die_area_um2`` 4,922,092 um² (at most
       4,925,000); utilization (769,870 um² of cells and 1,802,324 um² of
       macros over 4,828,518 um² of core) 53.27%, above the plan's 53.1 to
       53.2% by the cells' 4,870 um² over its 765,000 um² estimate; both
       global routes without overflow.
   * - Q2
     - A macro clock lead of 1.0 to 1.3 ns fails or barely passes the
       512-word macros' read at 140 MHz, and release 1.4's tree cannot
       give a larger lead under the 3.0 ns insertion cap.
     - A window of 1.30 to 1.60 ns (``CLOCK_MIN_LEAD`` and
       ``CLOCK_MAX_LEAD`` of ``lmx_q1k``); register trees delayed at the
       root to a mean of 2.47 ns on placement wires; a macro clock trunk
       from the clock port down the spine, the taps fed from it; the clock
       ECO's lead aim 1.55 ns; the level's own setup bar +0.20 ns
       (specification, sections 17.5 to 17.7).
     - Run r22's clock report: insertion 2.674 ns, skew 0.362 ns, leads
       1.305 to 1.434 ns, taps at 1.025 to 1.149 ns, registers at a mean
       of 2.445 ns, slew 0.120 ns (``runs/r22_clock_report.txt``); the
       SRAM read +0.354 ns and the refill to the macro inputs +3.094 ns
       (``runs/r22_paths.txt``); sign-off setup +0.365 ns.
   * - Q3
     - The derivative's cells exceed the base's 760,000 um² bar: wider
       pointers and fields, and more spare groups on the larger core.
     - The level's cell bars come from its first full pass: 45,000 cells
       and 750,000 um² other than spares and 773,000 um² of all cells
       (``flow/spares.mk``), 28,800 synthesized cells and 773,000 um² of
       cells on the sign-off's figures, and a power bar of 42.5 mW
       (``flow/derivative.mk``).
     - Run r22: first synthesis 28,680 cells and 6,655 registers; 95
       spare groups, 2.98% of the standard-cell area; 38,227 other cells
       on 746,945 um², 769,870 um² in all (``make q1k-spares``); the
       sign-off's ``cell_area_um2`` 769,870 um² (``make q1k-targets``).

11.2 Noted risks
----------------

- The north strip's zero slack. The band heights take the frozen core's
  height but for a north strip of 151.1 um against the floorplan script's
  150 um minimum, in every trial of run r22; no height can grow without
  another shrinking. The strip held the register file's cells and the
  trunk's first buffers without overflow in run r22.
- The byte-identical rebuild of the released levels. The new parameters,
  the wrappers of the 512-word macros and the flow's per-design figures
  touch RTL and scripts that the released levels build from. A generate
  branch on the depth parameters around the macro instance would add a
  scope to the base's macro instance names and change its layouts, so the
  wrapper is chosen by the define ``LMX_MACROS_512``, which
  ``design_q1k.json`` sets, and elaboration stops where the define and the
  depth parameters disagree (``g_bank_check``, ``g_macro_check``). The
  macro choice is therefore a define, not a parameter. The base's
  synthesized netlist of commit ce772ed was byte for byte run r21's, and
  ``make final eco fix eco-fix`` on the flow of commit d4cad12 rebuilt the
  four final DEF files byte for byte run r18's (md5 eec0f6b4, 540fd5f0,
  7b98e3f0, 1afd4af8).
- The ``ID`` register. Software tells the two register maps apart by it:
  0x4C4D5131 in ``lmx_q1k`` against 0x4C4D5801 (LMX interface
  specification, section 6.3). The bench reads it back on
  ``design_q1k.json``; no check keeps a later level from reusing either
  value.

11.3 Known weaknesses of release 1.6
------------------------------------

- Utilization is 53.08% in run r24 (53.27% in run r22), against the
  plan's 53.1 to 53.2%, and the spare cells take 2.98% of the
  standard-cell area against a 3% ceiling: a further spare group would
  exceed it.
- Hold at the fast corner keeps +0.030 ns in the sign-off and +0.029 ns
  in the views in run r24, within 10 ps of the level's +0.020 ns bar.
- The clock ECO stage's lead round mends macro leads that come out of the
  routed layout under the window (run r22: the two-port write port; run
  r24: two tap buffers of ``vid1``'s bank 0); in run r24 the lowest lead
  keeps 35 ps above the window's floor.
- The global routes of run r24 overflow by 5 and 6 tracks at scattered
  places, where run r22's netlist on the same floorplan gave none;
  detailed routing closes them, and the floorplan was not tried again.
- The transaction comparison with ``lmx_fix1`` (``make txn-compare-q1k``)
  compares the ``+fill`` epochs only up to ``lmx_fix1``'s 535 words per
  single-port stream; words 536 to 1,047 of ``lmx_q1k`` are checked by the
  bench's own scoreboard alone. Its reference is ``lmx_fix1``'s RTL at
  ``HEAD``, so it follows every commit, and uncommitted RTL changes reach
  only the ``lmx_q1k`` side.
- The ``+fill`` case runs in ``lmx_q1k``'s registers run only.
  ``tests/q1k_break.sh`` plants its
  six faults by exact RTL lines and expects exact message counts: a change
  of those lines makes it fail, not pass.
- The top-up case of section 11.4 checks the order of the grants against
  section 5.3 of the LMX design specification, not their cycles, and
  relies on the bulk part's 6-byte heads (its guard fails if they change).
- The bench's region checks of the two register maps
  (``check_regions_256`` and ``check_regions_512``) repeat one sequence of
  writes and reads with each map's values written out (``duplicates``
  pairs them over about 70 lines), so that each expected value can be read
  against its table in the LMX interface specification, section 6.3.
- The bench's case ``+region_edge`` of the registers run (a region write
  of ``aud0``, ``aud1`` and ``ctl`` against a beat of the stream at each
  edge from E-8 to E+6) judges the write from outside the block: an OKAY, the region
  read back and the payload's word leaving intact stand for the word
  having been written into the new region, since the bench reads no queue
  entry. It requires SLVERR at some offset of each sweep and OKAY at every
  offset after E, not SLVERR at a given offset before E. Its faulty copy
  (``make region-edge-broken``) expects exact messages that name word 37
  of each stream, which follow from the case's 32 old payloads. ``make
  lockstep``, ``make txn-compare`` and ``make txn-compare-broken`` take
  ``+region_edge`` out of the registers run, since release 1.3 loses the
  payload there (``LOCKSTEP_LEAVE_OUT``); ``make txn-compare-q1k``
  compares the case. The sign-off command holds a design description to
  12 bench runs, so the case is a plusarg of an existing run, as ``+fill``
  is.
- ``tests/region_edge_break.sh`` and ``tests/q1k_break.sh`` each hold a
  function that requires listed messages on the failing run's BENCH FAIL
  lines (``duplicates`` pairs them over 13 lines); they were not merged
  into one file.
- ``flow/cts.tcl`` delays the ``clk`` register trees' root with a loop of
  the same shape as the ``aclk`` root delay's; folding both into one
  procedure would touch the base's tree script, whose output must stay
  byte for byte, and was left.

11.4 Mutants of ``lmx_q1k``'s draw
----------------------------------

The sign-off's mutant check draws its mutants from each configuration's
own design, so ``lmx_q1k``'s draw differs from ``lmx``'s. On the bench of
commit 1c5a7a4 (run r22's sign-off) three of them survived: 23 of the
whole draw and 92 and 103 of the control draw, 29 of 30 and 18 of 20
caught, above the bars of 85% and 70%. Each was worked through on the RTL
and on hand-made copies of it with the mutant; the sign-off's own runs
give the verdicts below.

- 92, ``lmx_sched`` line 181: bit 11 of ``eth``'s top-up-and-charge sum
  less 8 stuck at 0. It changes ``eth``'s deficit by 2,048 bytes when
  ``eth`` is granted in a top-up cycle and the charge borrows from the low
  three bits, which needs a quantum of at most 12 (the sum less 8 below 0)
  or a sum less 8 of 2,048 or more; the bench's quanta for ``eth`` had been
  6 with 6-byte heads, which never borrow, or 23 and more. The bench now
  ends ``+test=sched +first=9 +last=14`` with ``check_topup_borrow``:
  ``vid0`` and ``eth`` filled while disabled, started by one enable write,
  and the order of the first grants compared with section 5.3 of the LMX
  design specification, at quanta 7 and 7 (64 grants) and 6 and 2,064
  (400 grants). On copies with the mutant it fails on all three design
  descriptions ("top-up with a borrow, quanta 7 and 7: grant 8 went to
  vid0, section 5.3 gives eth"); the sign-off's run on ``lmx_q1k`` with
  this bench counts 92 caught (19 of 20 control, 29 of 30 of the whole
  draw), and on ``lmx`` 30 of 30 and 20 of 20.
- 23, ``lmx_sched`` line 204: ``|credit_limit[i][9:1]`` stuck at 0, the
  available flag after a credit reload and a grant in the same cycle. The
  mutated value is selected only when ``credit_reload[i]`` and
  ``grant[i]`` are both 1 in one ``clk`` cycle. In the base's function a
  reload of an enabled stream is taken, and the bench kills the mutant on
  ``lmx`` (``+test=credit``: "reload while granted: 69 words in all,
  expected 151 to 173"; ``+test=reload``). In the fixed function of
  ``lmx_fix1`` and ``lmx_q1k`` it is equivalent: a reload write taken at
  ``aclk`` edge E sets ``credit_reload[i]`` for the one ``clk`` cycle that
  ends at E+2, and is refused if ``STREAM_ENABLE`` bit i is 1 before E;
  the ``clk`` copy of the enables loads one ``clk`` edge after each write
  of ``STREAM_ENABLE``, ``TOKEN_RATE`` or ``TOKEN_CAP``, and the slave
  takes one write at a time, so in the reload's cycle the copy's bit i is
  the value that the check read. A refused reload leaves
  ``credit_reload[i]`` at 0; an accepted one has bit i at 0, so
  ``eligible[i]`` and ``grant[i]`` are 0. The same holds with ``scan_en``
  high (the copy reloads every cycle with the same value) and through
  reset (both enable registers clear together). No test can kill it
  within the LMX interface specification.
- 103, ``lmx_toggle_pulse`` line 14: the error injection's ``toggle_q``
  never reset. During a reset the ``aclk`` toggle is held at 0, so the
  unreset ``toggle_q`` takes 0 at the first ``clk`` edge in reset and
  equals the original's from then on; until that edge the pulse's only
  loads, ``inject_pending`` and its clock gate's enable, are held by the
  ``clk`` reset. The state after release is the same whenever the reset
  lasts at least one ``clk`` edge, which the specification's reset of at
  least 8 ``clk`` cycles with the clocks running gives. A unit run of the
  toggle pulse (outside the repository) saw no pulse after an 8-cycle
  reset with or without the mutant, and one pulse only without it after a
  3 ns reset between two ``clk`` edges, a reset that the specification
  does not allow. No test within the specification can kill it.

23 and 103 therefore stay survivors of ``lmx_q1k``'s draw, and of
``lmx_fix1``'s where drawn, with the reasons above; the sign-off counts
them as survivors, not as equivalent.
