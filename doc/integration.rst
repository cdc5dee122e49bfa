.. ===========================================================================
.. integration.rst: clocks, ports, views and revisions for chip integration
.. ===========================================================================

=======================
LMX integration notes
=======================

1. Block
========

LMX is delivered as one flat hard block, ``lmx``, in IHP SG13G2. It sits
between the chip's stream receivers and the link PHY and is configured over
AXI4-Lite. Its function, ports and registers are given in the LMX interface
specification, and its floorplan and clocking in the LMX design
specification, sections 7 to 11. The facts that matter at the top level are
listed below. The outline, pin and strap figures in these notes are those
of the flow run at commit be5ddc3.

.. table:: Block facts

   ======================  ====================================================
   item                    value
   ======================  ====================================================
   die                     2,218.56 um by 1,590.12 um (3,527,777 um²),
                           fixed at RTL freeze
   core                    2,198.40 um by 1,568.70 um (3,448,630 um²),
                           from (10.08, 11.34)
   macros inside           10 single-port and 2 two-port SRAMs
   signal pins             west, north and east edges, none on the south
                           edge, on Metal3 and Metal4
   signal routing          Metal2 to Metal5
   supply pins             ``VDD`` and ``VSS``, straps on TopMetal1
   free for the top level  TopMetal2 over the whole block
   ======================  ====================================================

Both revisions of section 9 have the same outline and the same supply pins,
so either one fits the same place in the top level. Release 1.6 adds a
block of its own, ``lmx_q1k``, with deeper queues and a larger outline,
which does not fit the place of ``lmx`` (section 14).

2. Clocks
=========

The block has two functional clocks, listed below at the 140 MHz grade.
Release 1.4 adds a 160 MHz grade on the same layouts (section 12), with
``aclk`` at 80 MHz, again half ``clk``.

.. table:: Clocks

   ========  ==========  ==========  ==========================================
   port      frequency   period      relation
   ========  ==========  ==========  ==========================================
   ``clk``   140 MHz     7.142 ns    core clock
   ``aclk``  70 MHz      14.284 ns   from the same source as ``clk``, rising
                                     edges on every other ``clk`` rising edge
   ========  ==========  ==========  ==========================================

The crossings between the two clocks are timed as synchronous paths and
carry no synchronizers, so the top level must keep this phase relation at
the block's ports, in either grade. Any skew between the two ports takes
margin from those paths and counts against the 0.2 ns setup uncertainty.

Each clock has its own tree inside the block, and both trees are built to
one target insertion delay of at most 3.0 ns with skew of at most 0.6 ns.
The ``aclk`` tree is delayed at its root to the insertion delay of the
``clk`` tree, so the two ports are meant to be driven with coincident
edges. The Liberty model carries the insertion delay, so the top level can
balance the block against its neighbours. In scan shift both clock ports are
driven at 25 MHz (40 ns) by the tester.

The insertion delays below are the clock report's (``make clock-report``)
on the extracted final layout of each revision, release run r13. They are
rising-edge arrivals at the flip-flops' clock pins, from the clock port,
with the 5% late derate, each corner at its RC corner. The macro clock pins
are left out, since they are set to lead their channel's registers by 0.3
to 0.5 ns at the slow corner (0.365 to 0.496 ns in both revisions).

.. table:: Clock insertion delay by corner, run r13

   ========  ========  =============  =====  =====  =====  =====
   revision  clock     corner         min    mean   max    skew
   ========  ========  =============  =====  =====  =====  =====
   base      ``clk``   slow           1.826  1.977  2.126  0.300
   base      ``aclk``  slow           1.947  2.000  2.035  0.088
   base      ``clk``   typical        1.187  1.271  1.356  0.169
   base      ``aclk``  typical        1.239  1.267  1.289  0.050
   base      ``clk``   fast           0.821  0.872  0.928  0.107
   base      ``aclk``  fast           0.849  0.864  0.875  0.027
   ECO       ``clk``   slow           1.832  1.977  2.126  0.295
   ECO       ``aclk``  slow           1.947  2.000  2.035  0.088
   ECO       ``clk``   typical        1.191  1.272  1.356  0.165
   ECO       ``aclk``  typical        1.239  1.267  1.289  0.050
   ECO       ``clk``   fast           0.823  0.873  0.928  0.104
   ECO       ``aclk``  fast           0.849  0.864  0.875  0.027
   ========  ========  =============  =====  =====  =====  =====

All figures are in ns. The slow corner is 1.08 V and 125 C, the typical
1.20 V and 25 C and the fast 1.32 V and -40 C. The ECO revision's trees
have the base's cells and places; on its own extraction the base's
earliest ``clk`` register at the slow corner arrives 0.006 ns later. The
insertion delays of release 1.0 (run r10) were 0.15 to 0.39 ns shorter.
Release 1.1 changed the leaf buffers, the tap chains and the corners'
parasitics (LMX design specification, sections 7.4 and 13.1); how much
each change added was not separated.

3. Reset and test inputs
========================

``rst_n`` is active low and asynchronous. It may assert at any time and is
released inside the block through a two-stage synchronizer in each clock
domain, so the top level need not time its release. Its minimum low time,
with both clocks running, and the state after reset are given in the LMX
interface specification, section 2. The two domains are always reset
together.

``scan_en`` and ``test_mode`` are tied low in operation. During scan shift
both are high, ``test_mode`` bypasses the reset synchronizers, and
``rst_n`` must be held high so that the chains can shift.

4. Ports
========

Every budget is counted from the mean arrival of the clock at the block's
registers, not from the clock port. The minimum input and output delays are
0 ns. Every input is assumed to be driven by ``sg13g2_buf_4``, and every
port carries a load of 20 fF. The edges and the budgets of the base
revision are listed below.

.. list-table:: Ports, edges and budgets
   :header-rows: 1
   :widths: 30 20 18 16 16

   * - ports
     - edge
     - clock
     - input
     - output
   * - ``vid0_*``
     - west, top band
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``vid1_*``
     - west, middle band
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``vid2_*``, ``vid3_*``
     - west, bottom band
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``aud0_*``, ``aud1_*``
     - west, middle band
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``ctl_*``
     - north, west end
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``s_axil_*``
     - north
     - ``aclk``
     - 5.0 ns
     - 5.0 ns
   * - ``clk``, ``aclk``, ``rst_n``, ``scan_en``, ``test_mode``
     - north, centre
     -
     -
     -
   * - ``scan_in``, ``scan_out``
     - north, centre
     - ``clk``, ``aclk`` for chain 7
     - 2.9 ns, 10 ns in shift
     - 2.9 ns, 10 ns in shift
   * - ``eth_*``
     - north, east end
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``link_valid``, ``link_data``
     - east, middle third
     - ``clk``
     -
     - 2.9 ns
   * - ``phy_ready``
     - east, middle third
     - ``clk``
     - 2.9 ns
     -
   * - ``crd_inc``
     - east, lower third
     - ``clk``
     - 3.2 ns
     -

The ready outputs (``tready``) carry their stream's output budget. Scan
chain 7 is clocked by ``aclk`` and chains 0 to 6 by ``clk``. The upper third
of the east edge is empty in the base revision.

5. Pins
=======

The pin order of the base revision is written by the floorplan script,
``flow/floorplan.py``, from the data flow. It places every pin by edge, and
the floorplan stage applies the list as ``build/lmx/2_floorplan/pins.tcl``.
The ECO revision keeps every pin of the base except ``eth_*``, whose order
on the east edge is written by ``eco/eth_pins.py`` into
``build/lmx_eco/1_pins/pins.tcl``. The LEF of each revision carries the
layer and position of every pin, and each hand-off folder holds
``lmx.pins.txt``, the signal pins by edge in order with their layer and
position, written by ``flow/pin_order.py`` from the final DEF.

The pins are 0.3 um wide and 1 um deep, at the die edge. The pins of one
interface are ordered as ``tvalid``, ``tlast``, ``tuser``, ``tkeep``,
``tdata`` and ``tready``, with bus bits in rising order. The pin groups are
listed below, with spans in um from the die's south-west corner.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 34 10 10 24 22

   * - pins
     - edge
     - layer
     - span
     - order
   * - ``vid0_*``
     - west
     - Metal3
     - y 1,012.8 to 1,400.4
     - north to south
   * - ``vid1_*``, ``aud0_*``, ``aud1_*``
     - west
     - Metal3
     - y 478.9 to 952.8
     - north to south
   * - ``vid2_*``, ``vid3_*``
     - west
     - Metal3
     - y 31.3 to 418.9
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
     - west to east
   * - ``scan_in``, ``rst_n``, ``test_mode``, ``clk``, ``aclk``, ``scan_en``, ``scan_out``
     - north
     - Metal4
     - x 1,049.3 to 1,169.3
     - west to east
   * - ``eth_*``, base
     - north
     - Metal4
     - x 1,556.8 to 2,208.5
     - west to east
   * - ``eth_*``, ECO revision
     - east
     - Metal3
     - y 1,077.1 to 1,560.0
     - north to south
   * - ``link_valid``, ``link_data``, ``phy_ready``
     - east
     - Metal3
     - y 534.2 to 1,057.1
     - north to south
   * - ``crd_inc``
     - east
     - Metal3
     - y 272.8 to 514.2
     - north to south

The AXI4-Lite pins run from west to east by channel: write address, write
data, write response, read address and read data. In the ECO revision the
``eth_*`` pins take the layer and pin size of the other east-edge pins and
sit 20 um clear of the middle third and of the core's north edge. They run
from north to south in bus order, so ``eth_tvalid`` is the pin nearest the
north-east corner, where the Ethernet input registers sit. The top level
should route each bus in the same order to avoid crossings at the boundary.

6. Power
========

The supply pins are the block's TopMetal1 straps, vertical, 2.4 um wide and
60 um apart for each net, over the full height of the core. Their centre
lines lie at x 24.08 + 60k for ``VSS`` and x 54.08 + 60k for ``VDD``. The
top level connects to them from its own TopMetal2 straps, which may cross
the block anywhere. The block draws nothing on TopMetal2, so that layer is
free over the whole outline. The kit's rule TM2.bR then applies only to the
top level's own lines (5 um between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um).

The static IR drop is limited to 3% per rail for the chip. The block takes
at most 1% of it, measured from its own TopMetal1 pins with the activity of
the workload run, which leaves 2% to the top level's grid down to those
pins.

7. Memory test
==============

The block has no memory built-in self-test and gives no access to the
macros' own test ports. The wrappers tie every ``*_BIST_*`` input of the
twelve macros to 0, so each macro runs on its functional ports alone, with
``*_MEN`` and ``*_DLY`` at 1 and every bit-mask bit at 1 (LMX design
specification, section 4.3). The macros are not in the scan chains and have
no scan collar. What reaches them in test is listed below.

.. table:: Macro pins in test

   ==============================  ==============================================================
   pins                            in scan shift and capture
   ==============================  ==============================================================
   ``A_CLK``, ``B_CLK``            ``clk`` through the macro clock taps, never gated, so the
                                   macros are clocked at 25 MHz during shift
   ``A_REN``, ``A_WEN``,           driven by the block's logic from scan flip-flops, so during
   ``B_REN``, ``A_ADDR``,          shift the macros read and write at arbitrary addresses
   ``B_ADDR``, ``A_DIN``
   ``A_DOUT``, ``B_DOUT``          captured by the prefetch buffer registers and decoded there
   ``*_BIST_*``, ``*_MEN``,        tied, as in operation
   ``*_DLY``, ``*_BM``
   ==============================  ==============================================================

The top level must therefore accept three things. The memory arrays are
not covered by the block's scan test. Their contents are lost whenever the
chains shift. The registers that capture ``A_DOUT`` and ``B_DOUT`` take
unknown data in a capture cycle unless the test generator models the
macros, so they must be masked or the macros modelled.

A memory test is left to the top level. It can be run through the
functional ports: known payloads are written on each stream, so that every
entry of every queue is filled, and read back from the link words. The
SEC-DED code corrects a single-bit fault of a stored word, so the test
reads the ``CORRECTED`` and ``UNCORRECTABLE`` counters (addresses
``0x120`` and ``0x124``) after each pass, and ``ERROR_INJECT`` (``0x01C``)
checks that the counters see a fault (LMX interface specification,
sections 3.3 and 6).

8. Hand-off views
=================

The views are built from the routed database of each revision by two make
targets. ``make handoff`` writes the base revision into
``build/handoff/lmx/``, and ``make eco-handoff`` writes the ECO revision
into ``build/handoff/lmx_eco/``; since release 1.4 each also writes the
160 MHz grade's views of the same layout (section 12). Each target first builds its revision's
layout if it is out of date. Both folders hold the same files, listed below.
The views of release 1.1 are those of both revisions built by the release
run r13 from a clean checkout of commit 7d1df4b; those of release 1.0 were
built by run r10 from commit 43e7995.

.. table:: Hand-off views

   ==============================  ============================================================
   file                            content
   ==============================  ============================================================
   ``lmx.gds``                     full layout, merged with the cells' and macros' layouts
   ``lmx.lef``                     abstract with the outline, the signal pins, ``VDD`` and
                                   ``VSS`` on TopMetal1, and obstructions over the whole
                                   outline on Metal1 to Metal5 and TopMetal1
   ``lmx.slow.lib``                timing model of the routed design at the slow corner
                                   (1.08 V, 125 C), on the extracted parasitics
   ``lmx.typ.lib``                 timing model at the typical corner (1.20 V, 25 C), on the
                                   typical (nominal) parasitics
   ``lmx.fast.lib``                timing model at the fast corner (1.32 V, -40 C; the SRAM
                                   models at 1.32 V, -55 C, the kit's nearest)
   ``lmx.v``                       routed netlist with scan chains and clock trees, fill
                                   cells left out
   ``lmx.slow.spef``               parasitics of the routed layout at the slow corner, at
                                   maximum RC (capacitance 1.12 times nominal)
   ``lmx.typ.spef``                parasitics of the routed layout at the typical corner,
                                   nominal
   ``lmx.fast.spef``               parasitics of the routed layout at the fast corner, at
                                   minimum RC (capacitance 0.88 times nominal)
   ``lmx.func.sdc``                constraints of the functional mode
   ``lmx.shift.sdc``               constraints of the scan shift mode
   ``lmx.pins.txt``                signal pin order by edge, with layer and position
   ==============================  ============================================================

The timing models are written without the port drivers of the constraints,
which would otherwise be counted into every arc. The kit's extraction rules
hold the nominal process; the three SPEF files carry one extraction, with
the technology LEF's cut resistances, at each corner's RC as the sign-off
times it (``*C_UNIT`` 1.12, 1 and 0.88 pF), since release 1.1. Release
1.0's two SPEF files carried the nominal extraction under both names, with
the flow platform's cut resistances of 0.002 ohm. The functional constraints of the ECO revision
are those of the base with the revision's budgets of section 9 read over
them. Both revisions share the shift constraints.

``make handoff-read`` and ``make eco-handoff-read`` read each revision's
views once as a top level reads them, and fail on any mismatch: the LEF in
OpenROAD against the routed DEF (outline, pins with their direction and
shapes, supply pins, obstructions over every routing layer the DEF uses)
and the pin order against the LEF; the three Liberty models in OpenSTA
against the netlist's ports, with each clock-to-output arc faster at the
typical corner than at the slow one and faster again at the fast one; each
mode's constraints in OpenSTA on the netlist with each corner's SPEF, with
no unmatched object, no unconstrained endpoint and every register on one
clock; and the GDS in KLayout.
The SPEF files leave out the 64 nets of the read data outputs ``A_DOUT`` of
the two two-port SRAMs, whose port A only writes: they reach no load, so a
timer reports 64 unannotated drivers there and none elsewhere.

The views' timing is not the block's sign-off timing: the views carry the
flow's own extraction and constraints written once for all corners, where
the sign-off extracts the layout again and reads the constraints at each
corner. ``make views-gap`` times the hand-off netlist from the views' inputs
to the sign-off's, one input at a time, and splits the difference by cause;
its tables are in the run record "Hand-off views of both revisions, read by
the top level". Since release 1.2, ``make handoff-read`` and ``make
eco-handoff-read`` (and the fixed levels' readings, section 10) fail on any
negative setup or hold slack at any corner in either mode, so that a top
level that times the block with its views sees no miss. Two changes close
hold in the views:

- The repair on the extracted layout aims hold 0.03 ns past the uncertainty
  at the registers that data input ports feed (LMX design specification,
  section 10.5): the flow's 0.01 ns and the views' 0.016 ns below the
  sign-off at the fast corner in release run r13, rounded up.
- The constraints' reference registers, one a clock, are picked with the
  slow and the fast corner loaded, as the register nearest the mean
  arrival at both. Picked at the slow corner alone they moved every input
  budget of ``clk`` 0.012 ns earlier at the fast corner in run r13, and on
  a development build of release 1.2 the ECO revision's views read -0.004 ns
  of hold there.

On a build of commit dbb824b, whose layouts release 1.2 keeps, a top level
that times ``lmx.v`` with ``lmx.func.sdc`` and each corner's SPEF, one
corner to a session, should expect the worst slacks below (``make
views-gap``; the release run's own figures are in its run record).

.. table:: Functional mode: worst slack from the views and at the block's sign-off, build of commit dbb824b (ns)

   ========  =============  ============  ===========  ===============  ==============
   revision  corner         views setup   views hold   sign-off setup   sign-off hold
   ========  =============  ============  ===========  ===============  ==============
   base      slow           +0.477        +0.098       +0.532           +0.098
   base      typical        +2.016        +0.045       +2.037           +0.044
   base      fast           +2.611        +0.008       +2.623           +0.007
   ECO       slow           +0.477        +0.098       +0.532           +0.099
   ECO       typical        +1.609        +0.045       +1.625           +0.044
   ECO       fast           +2.211        +0.008       +2.223           +0.008
   ========  =============  ============  ===========  ===============  ==============

In scan shift the views give the same hold slacks and +13.756, +16.183 and
+17.532 ns of setup slack at the slow, typical and fast corners (the
recovery of ``rst_n``) against the sign-off's +13.801, +16.209 and
+17.545 ns. The remaining difference is the flow's and the sign-off's
extraction of the same layout (up to 0.056 ns of setup at the slow corner,
0.005 ns of hold) and the reference registers (-0.005 to +0.005 ns). The
worst hold of the views and of the sign-off at the fast corner is on the
input path from ``vid1_tdata[49]`` to its input register. In release 1.1 (run r13) the base's views read -0.007 ns
of hold at the fast corner on the path from ``vid3_tdata[57]``, where its
sign-off read +0.009 ns; release 1.0's views differed from its sign-off by
up to 0.154 ns of setup and 0.062 ns of hold, mostly from the two SPEF
files carrying the nominal extraction at every corner.

9. Revisions
============

The top level's revised floorplan moves the Ethernet MAC. This moves the
Ethernet pins of the block and lengthens the external delays toward the PHY
and of the credit returns. The revision awaits the PHY owner's approval, so
the base revision ships on the present budgets and both revisions are
delivered. The differences are listed below.

.. table:: Base and ECO revisions

   ============================  ============================  ============================
   item                          base                          ECO revision
   ============================  ============================  ============================
   ``eth_*`` pins                north edge, east end,         east edge, upper third,
                                 Metal4                        Metal3
   ``link_*`` output delay       2.9 ns                        3.6 ns
   ``phy_ready`` input delay     2.9 ns                        3.6 ns
   ``crd_inc`` input delay       3.2 ns                        3.6 ns
   hand-off folder               ``build/handoff/lmx/``        ``build/handoff/lmx_eco/``
   ============================  ============================  ============================

The ECO revision changes no logic and adds no flip-flop. Its clock trees,
macros, grid, outline and all other pins are those of the base, and at most
1,500 instances are added, resized, moved or removed. It is made by a script
on the base's routed database in three steps. The first moves the Ethernet
pins and the first cell behind each of them to the core's east edge at the
pin's height, the second repairs setup and hold on extracted parasitics
against the revised budgets, routes the changed nets and adds fill, and the
third writes the final layout, netlist and parasitics. The clock nets
and the cells that drive them are held throughout, and the repairs may size
and buffer but not restructure logic. The revision is signed off on its own,
at its own budgets and pins, with the same limits as the base and a check
of the frozen items against the base's layout.

The base prepares for the revision in three ways. The Ethernet input
registers sit in the north-east corner, near both pin sites. The upper third
of the east edge is left empty. The repair steps of the base flow read the
revision's 3.6 ns budgets for the link, ``phy_ready`` and ``crd_inc`` paths
over the functional constraints, so those paths close with the margin for
the longer external delays without moving logic, while the base's sign-off
and hand-off keep the functional budgets.

10. Levels of release 1.2
=========================

Release 1.2 delivers four levels, built from one checkout by one ``make
release``. Each has its own sign-off configuration, hand-off folder and
final layout:

.. table:: Levels of release 1.2

   ================  ===========  ===================  ===============================  ================================
   level             revision     reload check         configuration                    hand-off folder
   ================  ===========  ===================  ===============================  ================================
   ``lmx``           base         no (release 1.1's)   ``signoff/lmx.toml``             ``build/handoff/lmx/``
   ``lmx_eco``       ECO          no (release 1.1's)   ``signoff/lmx_eco.toml``         ``build/handoff/lmx_eco/``
   ``lmx_fix1``      base         yes                  ``signoff/lmx_fix1.toml``        ``build/handoff/lmx_fix1/``
   ``lmx_eco_fix1``  ECO          yes                  ``signoff/lmx_eco_fix1.toml``    ``build/handoff/lmx_eco_fix1/``
   ================  ===========  ===================  ===============================  ================================

The top level picks a level in two steps:

1. The revision follows the top level's floorplan and the PHY owner's
   budgets (section 9): the base on the present budgets, the ECO revision
   on the revised ones.
2. The function: the fixed levels carry the reload check of the LMX
   interface specification, section 3.5. A write to ``CREDIT_RELOAD`` that
   names a stream whose ``STREAM_ENABLE`` bit is set answers SLVERR and
   reloads no stream; the other levels leave it to software not to reload
   a stream whose words may still be on their way. Software written for the
   restart order of section 3.5 (disable, drain, reload, enable) runs on
   all four levels. A new chip takes the fixed level of its revision.

A fixed level is its revision's layout with spare cells rewired, and
nothing else: the same cells in the same places, the same clock trees,
pins, pin order and outline, and Metal5, Via4, TopVia1 and TopMetal1 as in
the revision (the sign-off command's frozen check), with Metal1 to Metal4
and Via1 to Via3 changed (``make fix-masks``, ``make eco-fix-masks``). A
chip whose masks of a revision are made already takes its fixed level with
new Metal1 to Metal4 and Via1 to Via3 masks only. The fixed level's pin
order equals its revision's, and its LEF holds the same lines in another
order (the supply pins first; compared on the build of release 1.2's
commit); its Liberty models, netlist, SPEF and constraints are its own,
written and read as in section 8.

Every level's layout holds 58 groups of spare cells (LMX design
specification, section 10.7): gates with their inputs on tie cells of the
group and their outputs open, and one resettable flip-flop a group on a
leaf of its unit's clock tree. Their names begin with ``spare_``. A top
level's netlist checks may list their open outputs; they are there for
later metal-only changes and need nothing from the top level. The fixed
levels use 18 of them.


11. Release 1.3 for the top level
=================================

Release 1.3 gates the clocks of the register groups that load in a
minority of cycles (LMX design specification, section 7.3). The ports, the
pin places and order, the outline, the supply straps, the function of
every level and the bench are those of release 1.2; the layout of every
level is new. What changes for the top level is listed below.

- Power. The workload draws 31.71 mW in the base and 31.85 mW in the ECO
  revision (sign-off runs of a build of commit 33e0bcc; release 1.2:
  41.42 and 41.56 mW). The top level's power budget and IR drop analysis
  take the new figures; the block's own drop stays within its 1%.
- Clock gates. 84 gates (release 1.2: 44), 76 on ``clk`` and 8 on
  ``aclk``, each an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.
  They are inside the block and need nothing from the top level but
  ``scan_en`` high during shift, as before. Scan chains, ports and modes
  are unchanged.
- Clock trees. Insertion delay at the registers, from the clock ports, on
  the extracted base layout of the build above (``make clock-report``):

  .. table:: Clock insertion delay by corner, release 1.3, base

     ========  =============  =====  =====  =====  =====
     clock     corner         min    mean   max    skew
     ========  =============  =====  =====  =====  =====
     ``clk``   slow           1.827  1.963  2.147  0.320
     ``aclk``  slow           1.856  1.958  2.005  0.149
     ``clk``   typical        1.202  1.273  1.368  0.166
     ``aclk``  typical        1.175  1.241  1.271  0.096
     ``clk``   fast           0.824  0.875  0.945  0.121
     ``aclk``  fast           0.803  0.841  0.861  0.057
     ========  =============  =====  =====  =====  =====

  All figures are in ns; the mean arrival is within 0.02 ns of release
  1.1's (section 2), and the macro leads are 0.356 to 0.479 ns at the slow
  corner. The two clock ports are still meant to be driven with coincident
  edges. The hand-off Liberty models carry the new delays, and the top
  level balances against them as before.
- Hand-off views. Each level's views are written and read as in section 8;
  their worst hold at the fast corner is +0.024 ns for both revisions (``make
  handoff-read`` on the build above).
- Masks. The fixed levels of release 1.3 are metal-only changes of release
  1.3's revisions, not of release 1.2's: a chip that has release 1.2's
  masks stays on release 1.2, or takes release 1.3 as a new mask set.


12. Speed grades
================

Release 1.4 adds a 160 MHz speed grade. Each level keeps one layout, which
the flow closes at 160 MHz; the same final DEF and GDS of each level is
signed off in both grades, so a chip takes either grade from the same
masks.

.. table:: Speed grades

   =====  =====================  =====================  ===================  ============
   grade  ``clk``                ``aclk``               ``rst_n`` release    scan shift
   =====  =====================  =====================  ===================  ============
   s140   140 MHz, 7.142 ns      70 MHz, 14.284 ns      at most 3.5 ns       25 MHz
   s160   160 MHz, 6.25 ns       80 MHz, 12.5 ns        at most 3.1 ns       25 MHz
   =====  =====================  =====================  ===================  ============

``aclk`` must run at exactly half ``clk`` in both grades, from the same
source and in the phase of section 2. The crossings between the two clocks
carry no synchronizers and are timed as synchronous paths, so the block
works only with that relation. A 70 MHz ``aclk`` beside a 160 MHz ``clk``
would make every crossing an asynchronous one, which the block does not
have: that combination is no grade, is not signed off, and the functional
constraints refuse it (they stop when the ``aclk`` period is not twice the
``clk`` period). The ``rst_n`` release bound is half a ``clk`` cycle at the
reset synchronizers, rounded down, so that the ``clk`` domain never leaves
reset after the ``aclk`` domain. The clock uncertainties, derates, corners
and every port budget of sections 4 and 9 are the same in both grades, in
nanoseconds: the neighbours' budgets do not follow this block's clock.

Constraints of each grade
-------------------------

The grades share the constraint files; three variables carry a grade's
figures into them, in ns.

.. list-table:: Constraints by grade
   :header-rows: 1
   :widths: 36 64

   * - file
     - use
   * - ``constraints/lmx_func.sdc``
     - functional mode of every level; reads ``LMX_CLK_PERIOD``,
       ``LMX_ACLK_PERIOD`` and ``LMX_RST_MAX_DELAY`` from the environment
       and stops when one is missing or the ``aclk`` period is not twice the
       ``clk`` period
   * - ``eco/lmx_eco_func.sdc``
     - the ECO revision's budgets (section 9), read after it in both grades
   * - ``constraints/lmx_shift.sdc``
     - scan shift, the same in both grades
   * - ``constraints/grades.mk``
     - each grade's three values; the flow's grade (``GRADE``, ``s160`` by
       default) sets them for every flow stage
   * - ``signoff/lmx.modes.toml``, ``signoff/lmx_eco.modes.toml``
     - the three values of the 140 MHz grade, as mode variables of the
       sign-off's functional mode
   * - ``signoff/lmx_s160.modes.toml``, ``signoff/lmx_s160_eco.modes.toml``
     - the same for the 160 MHz grade

A top level that reads ``constraints/lmx_func.sdc`` itself sets the three
variables of its grade. The hand-off folders hold each grade's functional
constraints written out with its numbers (``lmx.func.sdc``), which need no
variables. ``make grades`` checks that a grade's figures are the same in
``constraints/grades.mk``, the mode variables, the locked limits and the
design descriptions, with every bench run at the grade's period.

Which configuration signs what
------------------------------

Each level has one configuration in each grade, on the same layout. Both
include the settings shared by every level (``signoff/lmx.common.toml``)
and the level's layout file (``signoff/LEVEL.layout.toml``: its files, its
frozen table against its start and its goals); each includes its grade's
locked limits (``signoff/lmx.limits.toml`` or
``signoff/lmx_s160.limits.toml``) and its grade's modes, and the ECO
revision's levels the revised budgets (``signoff/lmx_eco.ports.toml``). A
140 MHz configuration times the layout at 7.142 ns, never at the flow's
6.25 ns.

.. table:: Configurations, design descriptions and hand-off folders by grade

   ================  ==================================  =============================================  ==================================
   level             140 MHz                             160 MHz                                        layout
   ================  ==================================  =============================================  ==================================
   ``lmx``           ``signoff/lmx.toml``,               ``signoff/lmx_s160.toml``,                     ``build/lmx/6_final/``
                     ``design.json``,                    ``design_s160.json``,
                     ``build/handoff/lmx/``              ``build/handoff/lmx_s160/``
   ``lmx_eco``       ``signoff/lmx_eco.toml``,           ``signoff/lmx_s160_eco.toml``,                 ``build/lmx_eco/3_final/``
                     ``design.json``,                    ``design_s160.json``,
                     ``build/handoff/lmx_eco/``          ``build/handoff/lmx_s160_eco/``
   ``lmx_fix1``      ``signoff/lmx_fix1.toml``,          ``signoff/lmx_s160_fix1.toml``,                ``build/lmx_fix1/2_final/``
                     ``design_fix1.json``,               ``design_fix1_s160.json``,
                     ``build/handoff/lmx_fix1/``         ``build/handoff/lmx_s160_fix1/``
   ``lmx_eco_fix1``  ``signoff/lmx_eco_fix1.toml``,      ``signoff/lmx_s160_eco_fix1.toml``,            ``build/lmx_eco_fix1/2_final/``
                     ``design_fix1.json``,               ``design_fix1_s160.json``,
                     ``build/handoff/lmx_eco_fix1/``     ``build/handoff/lmx_s160_eco_fix1/``
   ================  ==================================  =============================================  ==================================

The 160 MHz design descriptions are the 140 MHz ones with the clocks at
6.25 and 12.5 ns and ``+period_ns=6.25`` in every bench run, so that the
bench (``make bench-s160``, ``make bench-fix-s160``), the sign-off's runs on
the netlists and its power workload run at the grade's period. The fixed
levels are signed off in both grades since their masks are the same
silicon in either. The power targets are 35.0 mW (base, fixed base) and
35.15 mW (ECO revision, fixed ECO) in the 140 MHz workload, and 40.0 and
40.17 mW in the 160 MHz workload (``make power-targets``).

Each grade's hand-off folder holds the same GDS, LEF, netlist, SPEF and pin
list; its Liberty models and constraints are written with the grade's
figures, each timing model in a session of its own with only its corner's
libraries loaded (with several corners loaded, the fast model would get
the slow corner's delays and hide hold misses at the top level). A top
level takes the folder of its grade. Written by ``make handoff`` from a
copy of release run r15's base layout, the 140 MHz views are byte for byte
that run's, and the 160 MHz constraints differ from them only in the two
periods and the ``rst_n`` bound; the Liberty models of the two grades agree
to within 0.00001 ns. Release 1.4's figures in both grades are in section
13.


13. Release 1.4 for the top level
=================================

Release 1.4 closes every level at the 160 MHz grade of section 12 and
signs each one off in both grades. The ports, their names, widths and
budgets, the pin places and order, the outline, the supply straps, the
modes and the function of every level are those of release 1.3. The
pipeline is new (LMX design specification, section 16), and with it some
behaviour that the top level and its software see in cycles.

- Credit returns. ``crd_inc`` is registered at the ports, so a return
  counts one ``clk`` cycle after the edge at which it is sampled
  (interface specification, section 3.5). A deserializer that returns a
  credit for each word taken sees the credit back one cycle later than
  with release 1.3; its credit loop and buffer sizing are unchanged in
  words, since the credit limit and the counts are.
- Register settings. ``STREAM_ENABLE``, ``TOKEN_RATE``, ``TOKEN_CAP``,
  ``QUANTUM_N`` and ``CREDIT_LIMIT_N`` first act in the ``clk`` cycle that
  ends two ``clk`` edges after the write's ``aclk`` edge, and a credit
  reload or an error clear at that edge too: one ``clk`` cycle later than
  with release 1.3 (interface specification, section 6.2). Every write has
  acted by the edge at which its response can transfer, so software that
  waits for the write response before it counts on the setting needs no
  change. A credit reload is safe only for a stream that an earlier write
  has disabled or whose count is 0 (interface specification, section
  3.5), as the restart order already has it.
- Latency. The control latency measured by the bench's workload run is 10
  ``clk`` cycles (release 1.3: 8; the specification's bound is 12), from
  the refill of three cycles and the head stage. A lone backlogged stream
  still gets the link in every cycle, and all eight backlogged keep it
  busy in every cycle.
- Link output. ``link_valid`` and ``link_data`` come straight from an
  output register, and ``phy_ready`` reaches only that register's load,
  the read pointer of the output FIFO and the word count pulse; the
  protocol on the link is unchanged.
- Clock trees. Insertion delay at the registers, from the clock ports, on
  the extracted base layout of the build of commit e8431d7, after the
  clock ECO stage, whose layout release run r18 rebuilt byte for byte
  (``make clock-report``); the 140 MHz grade has the same trees:

  .. table:: Clock insertion delay by corner, release 1.4, base

     ========  =============  =====  =====  =====  =====
     clock     corner         min    mean   max    skew
     ========  =============  =====  =====  =====  =====
     ``clk``   slow           1.944  2.151  2.494  0.550
     ``aclk``  slow           2.053  2.078  2.091  0.038
     ``clk``   typical        1.271  1.395  1.624  0.353
     ``aclk``  typical        1.282  1.299  1.317  0.035
     ``clk``   fast           0.870  0.958  1.116  0.246
     ``aclk``  fast           0.858  0.872  0.890  0.032
     ========  =============  =====  =====  =====  =====

  All figures are in ns. The mean arrival is about 0.19 ns later than
  release 1.3's at the slow corner; the two clock ports are still meant to
  be driven with coincident edges, and each grade's hand-off Liberty
  models carry the delays. The macros are clocked 0.64 to 0.94 ns ahead of
  their channels (specification, section 7.2), and every pin of the trees
  sees at most 0.143 ns of slew at the typical corner.
- Timing and power. Setup slack at the slow corner is +0.310 ns at
  160 MHz and +1.202 ns at 140 MHz (base; +0.311 and +1.203 ns in the ECO
  revision, +0.310 and +1.202 ns on the fixed levels), hold +0.012 ns at
  the fast corner in both grades (+0.011 ns in the ECO revision), and
  +0.012 ns in the base's hand-off views (+0.008 ns in the ECO
  revision's). The workload draws 38.63 mW (base) and 38.80 mW (ECO
  revision) at 160 MHz and 33.80 and 33.96 mW at 140 MHz (release 1.3:
  31.70 and 31.85 mW), from the sign-off runs of the build above; the top
  level's power budget and IR drop analysis take the figure of its grade,
  and the block's own static drop is under 0.1%. The hold margins are thin
  (design review, section 9.4).
- Masks. The fixed levels of release 1.4 are metal-only changes of release
  1.4's revisions, with one more spare cell in each group (a
  ``sg13g2_buf_4``, specification section 10.7): release 1.3's masks take
  no release 1.4 level.


14. Derivative level ``lmx_q1k`` (release 1.6)
==============================================

``lmx_q1k`` is a derivative of LMX for chips whose sources deliver longer
bursts than the queues of ``lmx`` hold: each video and Ethernet queue has
1,024 entries and the shared audio and control queue 512. It is a new
tape-out with a layout, an outline and views of its own, so a top level
takes it as another block, not as a revision of ``lmx``. Its plan is in the
LMX design specification, section 17. The figures below that a run of the
derivative will measure are targets; its results are given in the release
note of release 1.6.

14.1 Names, function and views
------------------------------

.. table:: ``lmx_q1k`` for the top level

   ========================  ===========================================================
   item                      ``lmx_q1k``
   ========================  ===========================================================
   level, top module and     ``lmx_q1k``; no cell or view of it shares a name with
   GDS cell                  ``lmx``
   sign-off configuration    ``signoff/lmx_q1k.toml``
   design description        ``design_q1k.json``
   locked limits             ``signoff/lmx_q1k.limits.toml``
   hand-off folder           ``build/handoff/lmx_q1k/``
   grade                     140 MHz alone (section 14.5)
   revisions                 one; no ECO revision and no metal-only fixed level
   function                  ``lmx_fix1``'s, with the reload check in its RTL, and
                             the deeper queues
   registers                 ``lmx_fix1``'s map but for the region fields and the
                             ``ID`` value 0x4C4D5131 (LMX interface specification,
                             section 6.3)
   ========================  ===========================================================

Software tells the two blocks apart by the ``ID`` register: 0x4C4D5131
(ASCII "LMQ1") in ``lmx_q1k``, 0x4C4D5801 in the base's levels. The
restart order of the LMX interface specification, section 3.5, runs on both;
region writes must use the wider fields and the limit of 512 entries.

The hand-off folder holds the files of section 8, named ``lmx_q1k`` in
place of ``lmx``: the GDS, the LEF, the Liberty model and the SPEF file of
each corner, the netlist, the constraints of the functional and the shift
mode, and the pin list. Hold is to be met at the fast corner in the views
as in the sign-off, by at least +0.020 ns.

The block keeps groups of spare cells for a later metal-only change, as
the base does (section 10); release 1.6 makes no such change.

14.2 Outline
------------

The outline is frozen on the site and row grid, so that the die stays
within the locked limits' 4,925,000 um². These are the layout's figures by
construction, not results of a run.

.. table:: Outline of ``lmx_q1k``

   ======================  ====================================================
   item                    value
   ======================  ====================================================
   die                     2,621.76 um by 1,877.40 um (4,922,092 um²), aspect
                           1.3965
   core                    2,601.60 um by 1,855.98 um, 5,420 sites by 491 rows
   macros inside           10 single-port ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                           and 2 two-port ``RM_IHPSG13_2P_512x32_c2_bm_bist``
                           SRAMs, 1,802,324 um²
   signal pins             west, north and east edges, none on the south
                           edge, on Metal3 and Metal4
   signal routing          Metal2 to Metal5
   supply pins             ``VDD`` and ``VSS``, straps on TopMetal1
   free for the top level  TopMetal2 over the whole block
   ======================  ====================================================

The die is 403.2 um wider and 287.28 um taller than that of ``lmx``
(2,218.56 um by 1,590.12 um).

14.3 Ports and pins
-------------------

The ports, their names, widths and clocks, the modes, and the budgets of
the base revision in section 4 are those of ``lmx``. The pins keep the
base revision's edges, layers, groups and order (section 5): 0.3 um wide
and 1 um deep at the die edge, each interface ordered as ``tvalid``,
``tlast``, ``tuser``, ``tkeep``, ``tdata`` and ``tready`` with bus bits in
rising order. Their spans follow the derivative's bands and core by the
same rule as in the base, as listed below.

.. list-table:: Pin placement rule of ``lmx_q1k``
   :header-rows: 1
   :widths: 34 10 10 24 22

   * - pins
     - edge
     - layer
     - span
     - order
   * - ``vid0_*``
     - west
     - Metal3
     - the top band's height
     - north to south
   * - ``vid1_*``, ``aud0_*``, ``aud1_*``
     - west
     - Metal3
     - the middle band's height
     - north to south
   * - ``vid2_*``, ``vid3_*``
     - west
     - Metal3
     - the bottom band's height
     - north to south
   * - ``ctl_*``
     - north
     - Metal4
     - west end
     - west to east
   * - ``s_axil_*``
     - north
     - Metal4
     - between ``ctl_*`` and the centre group
     - write address, write data, write response, read address, read data
   * - ``scan_in``, ``rst_n``, ``test_mode``, ``clk``, ``aclk``, ``scan_en``, ``scan_out``
     - north
     - Metal4
     - the centre of the edge
     - in that order, west to east
   * - ``eth_*``
     - north
     - Metal4
     - east end, from above the middle of the east single-port column
     - west to east
   * - ``link_valid``, ``link_data``, ``phy_ready``
     - east
     - Metal3
     - middle third of the core's height
     - north to south
   * - ``crd_inc``
     - east
     - Metal3
     - lower third of the core's height
     - north to south

No pin sits on the upper third of the east edge or on the south edge. The
LEF carries the layer and position of every pin.

Pin coordinates: build/handoff/lmx_q1k/lmx_q1k.pins.txt, written by make from the final DEF

14.4 Clock trees and macro clock window
---------------------------------------

The clocks, their relation and the modes are those of section 2 at the
140 MHz grade: ``clk`` at 7.142 ns and ``aclk`` at 14.284 ns from the same
source, with coincident rising edges, and both clock ports at 25 MHz in
scan shift. The trees are built to the targets below at the slow corner,
judged by the project's clock report; they are targets of the plan, and
the routed figures come with the release.

.. table:: Clock targets of ``lmx_q1k``

   ==================================  =====================================================
   item                                target
   ==================================  =====================================================
   insertion delay                     at most 3.0 ns to the latest register
   skew                                at most 0.6 ns, within and between the trees
   slew                                at most 0.150 ns at every clock pin
   mean arrival at the registers       about 2.4 to 2.6 ns (release 1.4's base: 2.151 ns,
                                       section 13)
   macro clock taps                    branched from the trunk near the clock root,
                                       arriving at about 1.0 ns or earlier
   macro clock lead                    about 1.30 to 1.60 ns before the channel's
                                       registers, on every single-port macro and on the
                                       two-port macros' read ports; the two-port write
                                       ports' window from their own paths
   ``aclk`` root                       delayed to the mean arrival at the ``clk``
                                       registers, so that both ports are driven with
                                       coincident edges
   ==================================  =====================================================

The mean arrival is later than the base's because the macros' lead grows
from at most 0.94 ns in release 1.4 (section 13) to about 1.3 to 1.6 ns,
while the macro taps are to arrive at about 1.0 ns. The hand-off Liberty models carry the
insertion delay, and the top level balances the block against them as
for ``lmx``.

14.5 No 160 MHz grade
---------------------

``lmx_q1k`` has the 140 MHz grade alone. At the slow corner the kit's
Liberty gives its 512-word SRAMs a clock to output of 6.42 to 6.56 ns
(single-port) and 6.56 to 6.70 ns (two-port), 1.27 to 1.31 ns more than
the 256-word SRAMs of ``lmx``. At 6.25 ns the clock to output alone is
longer than the period, so a refill read would need a second cycle, which
the block's refill pipeline does not have. The flow refuses the 160 MHz
grade for this level (``constraints/grades.mk``), and no configuration,
constraint set or hand-off folder of a 160 MHz grade is made for it. A top
level that runs ``clk`` at 160 MHz takes ``lmx`` (section 12).

14.6 Timing, power and memory test
----------------------------------

- Timing. The sign-off holds setup slack to at least 0 at the slow corner
  with 5% OCV and the 0.2 ns uncertainty, and the project holds this level
  to +0.20 ns at 140 MHz (the released levels: +0.45 ns); hold at least
  +0.020 ns at the fast corner in the sign-off and in the views.
- Power. The workload's power at 140 MHz is given with the release,
  against the base's in the same release note and with the macros' share
  apart. The static IR drop is limited to 3% per rail, of which the block
  takes at most 1%, as in section 6.
- Memory test. As in section 7, with every ``*_BIST_*`` input of the twelve
  512-word macros tied to 0. A test through the functional ports fills
  1,024 entries on each video and Ethernet stream and the 512 entries of
  the shared queue, which the regions after reset cover whole.


15. Release 1.6's released levels for the top level
====================================================

Release 1.6 lays the four released levels out again, in both grades, from
RTL whose region check refuses one more write. Their ports, names, widths
and budgets, pin places and order, outline, supply straps, modes, grades
and hand-off folders are those of sections 12 and 13; the ECO revision is
made again from the new base by the same stages, and the fixed levels are
metal-only changes of the new revisions. Their timing, power and area are
in the release note of release 1.6.

- Region writes. A write of ``REGION_AUD0``, ``REGION_AUD1`` or
  ``REGION_CTL`` also answers SLVERR while the stream's encoder holds a
  codeword that is not yet in the shared queue (interface specification,
  section 6.1), which ``STATUS`` does not show. Such a write changes
  nothing, and the codeword goes into the region as it was. Software that
  changes a region keeps the stream's source idle while it does so; after
  an SLVERR it drains the stream and writes the region again.
- Clock trees. Insertion delay at the registers, from the clock ports, on
  the extracted base layout of run r24 (``make clock-report``); the ECO
  revision's trees are the base's cells and places, within 0.001 ns:

  .. table:: Clock insertion delay by corner, release 1.6, base

     ========  =============  =====  =====  =====  =====
     clock     corner         min    mean   max    skew
     ========  =============  =====  =====  =====  =====
     ``clk``   slow           2.071  2.237  2.597  0.527
     ``aclk``  slow           2.231  2.258  2.284  0.053
     ``clk``   typical        1.324  1.434  1.659  0.335
     ``aclk``  typical        1.400  1.418  1.431  0.030
     ``clk``   fast           0.890  0.971  1.116  0.226
     ``aclk``  fast           0.943  0.962  0.975  0.033
     ========  =============  =====  =====  =====  =====

  All figures are in ns. The mean arrival is 0.086 ns later than release
  1.4's at the slow corner; each grade's hand-off Liberty models carry the
  delays. The single-port macros are clocked 0.782 to 0.929 ns ahead of
  their channels, the two-port pair's read port 0.880 and 0.924 ns and its
  write port 0.731 and 0.744 ns (specification, section 7.2), and every
  pin of the trees sees at most 0.138 ns of slew at the typical corner.
