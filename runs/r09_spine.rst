.. ===========================================================================
.. r09_spine.rst: wider spine and gaps, no global-route overflow
.. ===========================================================================

=====================================================================
Run r09: wider spine and gaps, global routes without overflow
=====================================================================

Fault
=====

Runs r05 to r08 ended their first global route 151 tracks over the
adjusted capacity and the global route after repair 297 over. The detailed
route was clean, but the plan asks for no global-route overflow. The nine
variants of run r07 moved the crowded gcells from one mouth to the next.

Diagnosis
=========

Every overflowing gcell edge of r08 lay in one column, x 885.6 to 892.8 um,
the last gcells of the west column before the spine, from the ``vid1``
channel (y 612 to 756) up through the strip above the upper ``vid1`` macro
and the gap above it (y 878 to 950). The congestion report names the nets
of each edge. On the r08 floorplan at seed 1 (158 tracks over in that
repeat, at four threads), the 541 net-and-edge entries of the strip above
the ``vid1`` pair, each net traced back to the nearest registers and
macros, were:

.. table:: Nets at the crowded edges above the vid1 pair, r08 floorplan

   ===================================================  =======
   nets between                                         entries
   ===================================================  =======
   segmenters and encoders of ``aud0``, ``aud1`` and    440
   ``ctl``, the two-port write select and the
   two-port macros
   register file and its neighbours                     73
   clock nets                                           22
   others                                               6
   ===================================================  =======

The three narrow streams' encoders sat in three places in the west column
(``aud0`` in the gap above the ``vid1`` pair, ``aud1`` in the ``vid1``
channel, ``ctl`` in the ``vid0`` channel), and the write select of the
two-port queue between them, at the mouth.

In the routed r08 layout, 596 nets had wires that cross x 890 um inside the
``vid1`` channel, and between y 420 and 960 um, 163 nets crossed it with
every pin west of it: they left through a mouth and came back, because their
pins lie on both sides of a ``vid1`` macro and no vertical layer crosses a
macro (Metal2 to Metal4 are blocked, Metal5 runs horizontally). So every
wire between a channel and the far side of one of its macros goes round the
macro's end, and at the west column that end is the spine. The scheduler's
region began 6 um east of the ``vid1`` macros and filled the spine beside
the two-port pair, so those wires met the scheduler's cells at the channel's
mouth, and the register file's and the scheduler's free gates were pushed
into the mouth from the other side.

Experiments
===========

Each variant ran the committed floorplan, placement and clock-tree stage
scripts with one change, then a global route with the flow's layer
adjustments, at four threads, for placement seeds 1, 2 and 3 where three
figures are given. The figures are tracks over the adjusted capacity.

.. table:: Global route after the clock tree, tracks over, seeds 1/2/3

   =====================================================  ====================
   variant                                                tracks over
   =====================================================  ====================
   r08 floorplan                                          158 / 335 / 265
   placer in its routability-driven mode                  158 / 335 / 265
   placer's routability target 0.9                        296 / 168 / 399
   register file in a region in the north strip           2,218 (seed 1)
   scheduler's region 60 um shorter at each end           142 (seed 1)
   both of the above                                      2,074 (seed 1)
   register file in a region in the spine above the       856 / 645 / 609
   scheduler
   segmenters and encoders of ``aud0``, ``aud1`` and      1,417 / 2,541 / 2,482
   ``ctl`` at the two-port channel's west end (360 um)
   the same in 450 um                                     4,292 / 2,705 / 2,719
   spine 230 um, scheduler's region against the pair      3 / 98 / 19
   spine 270 um, scheduler's region against the pair      1 / 24 / 1
   spine 270 um, TopMetal1 straps at twice the pitch      5 / 0 / 10
   spine 270 um, each single-port stream's logic in a     14,545 / 14,552 /
   region over its channel                                13,925
   spine 270 um, gaps 50 um                               3 / 0 / 2
   spine 270 um, gaps 60 um                               1 / 0 / 1
   =====================================================  ====================

Every region that took a unit out of the spine's way pushed other logic into
a mouth; only room in the spine and the gaps took the crowding away for all
three seeds. The route stage was then run on the three clock-tree databases
of the two widest-spine variants:

.. table:: Route stage, first and final global route, tracks over, seeds 1/2/3

   ==========================  ====================  ====================
   variant                     first global route    after repair
   ==========================  ====================  ====================
   spine 270 um, gaps 30 um    0 / 26 / 1            2 / 39 / 4
   spine 270 um, gaps 60 um    0 / 2 / 1             0 / 0 / 0
   ==========================  ====================  ====================

On the committed seed with 30 um gaps, an incremental update after the
repair left 5 tracks over and a whole new global route 2.

Fix
===

Commit 7b0727a: the spine is 270 um (352 um beside the two-port pair), from
the east strip, now 260 um; the gaps between the bands are 60 um, from the
north strip, now 179.6 um; the scheduler's region is 239.4 um wide against
the two-port pair, so the spine's west 106 um stay free; and the route stage
routes the repaired netlist anew instead of incrementally. The outline, the
macros' orientations, the pins' edges and the grid's pitch are unchanged.
The design specification, section 10, gives the new floorplan.

The first ``make signoff`` on that layout (commit 67946ca) passed both
sign-offs, with setup +0.232 ns and hold +0.003 ns on the base, but the
project's clock report failed: a ``vid1`` prefetch entry's clock gate sat
250 um from its registers, across the scheduler, and gave the tree's root on
its net a 0.176 ns edge at the typical corner (limit 0.150 ns). The hold of
+0.003 ns was at a ``vid1`` macro data pin, which the global routes'
estimate had read about 0.14 ns better than the extracted wires. Five more
commits followed. The grid and clock-tree ones were judged by running the
route stage and the clock report on three placement seeds:

.. table:: Follow-up changes

   ========  ===============================================================
   commit    change
   ========  ===============================================================
   1cebb5b   repair on the extracted routed layout after the detailed route;
             the global-route repair aims at 0.05 ns of hold, not 0.15 ns
   d9e64ce   TopMetal1 straps 2 um wide instead of 4 um, since their via
             stacks take the strap's width from vertical routing at every row
   c869045   clock gates moved to the centre of their registers; macro taps
             may be fed from up to 2 mm away; ``make timing-final``
   daf6a21   straps 2.4 um wide: at 2 um no TopVia1 fitted where the macro
             grid's Metal5 crosses them, and the sign-off's grid, IR and macro
             supply checks failed (1,001 warnings of the grid step, PDN-0110,
             had said so)
   be5ddc3   macro tap chains of ``sg13g2_buf_16`` every 350 um, 60 feeds
             tried, retried beyond 0.03 ns off an aim of 0.41 ns; no
             ``sg13g2_buf_2`` in the tree; long clock nets buffered
   ========  ===============================================================

.. table:: Route stage and clock report, placement seeds 1/2/3

   ======================================  ===============  ================  ==================
   flow                                    first global     global route      clock report
                                           route, tracks    after repair,
                                           over             tracks over
   ======================================  ===============  ================  ==================
   straps 4 um, repair of 1cebb5b,         2 / 5 / 0        0 / 7 / 1         not run
   clock gates moved
   straps 2.4 um, clock as in c869045      1 / 0 / 0        0 / 1 / 0         fails on all three
                                                                              (leads 0.12 to
                                                                              0.52 ns)
   straps 2.4 um, clock as in be5ddc3      0 / 1 / 4        0 / 0 / 3         passes on all three
                                                                              (leads 0.31 to
                                                                              0.48 ns)
   ======================================  ===============  ================  ==================

The committed flow runs seed 1. On other seeds a few tracks (at most 4)
remain over at single gcell edges in the spine and at the east ends of the
gaps, every one with free tracks left, and the detailed route is clean on
all of them.

Result
======

The whole flow and ``make signoff`` ran on commit be5ddc3. The first and
the second global route have no overflow, nor have the updates of the
repair on the extracted layout, and the detailed route has no violation:

.. code-block:: text

   Total          2474254        516759           20.89%             0 /  0 /  0
   Total          2474254        519473           21.00%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The sign-off of the base ended:

.. code-block:: text

   SIGNOFF PASS lmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Base before and after, sign-off figures

   ===============================  ==================  ==================
   figure                           r08                 r09
   ===============================  ==================  ==================
   global route, first / after      151 / 297 tracks    0 / 0 tracks
   repair
   setup slack, slow corner         +0.400 ns           +0.569 ns
   hold slack, fast corner          +0.033 ns           +0.092 ns
   hold slack, slow corner          +0.090 ns           +0.276 ns
   shift setup, slow corner         +13.615 ns          +13.560 ns
   clock latency, skew              1.90 ns, 0.46 ns    1.64 ns, 0.24 ns
   cell area                        705,856 um²         684,838 um²
   utilization                      53.07%              52.46%
   placed cells                     41,986              40,931
   wire length                      3.92 m              3.76 m
   static IR drop                   0.05%               0.08%
   power, workload                  42.9 mW             43.3 mW
   DRC, LVS                         0, clean            0, clean
   ===============================  ==================  ==================

The worst setup path is now an SRAM read (``eth`` macro ``DOUT[0]`` to its
prefetch entry), and the worst hold path is at the fast corner. The
project's clock report passes at every corner: macro leads 0.344 to
0.477 ns at the slow corner, worst clock edge 0.093 ns at the typical
corner. The utilization is 52.46% on the outline sized at RTL freeze for
53%: the cell area is 3% smaller than the freeze's routed area, mostly
fewer repair buffers.

The ECO revision was built again on this base and ended SIGNOFF PASS
(30 passed) with setup +0.569 ns and hold +0.092 ns, 77 changed instances
(76 port cells moved to the new Ethernet pins, one resized, none added;
148 in r08), and no change to the clock tree, outline, logic, other pins or
pin order. ``make signoff`` ran both sign-offs with ``--record`` and the
project's own checks, and ended 11 passed, 0 failed. ``r09_signoff.txt``
holds the verdicts and the worst paths, and ``r09_clock_report.txt`` the
clock report.

After a bench change (commit 2e40f6b: the credit run also sweeps a
``CREDIT_ERROR`` clear against an over-return), ``make signoff`` ran again
on commit 53c1ce0 over the same layout and ended the same: both revisions
SIGNOFF PASS, 11 passed, 0 failed, with coverage and mutants unchanged
(100%/99.3%, 100%/100%) and no recorded figure changed.

Sign-off runs on the way: on 67946ca both revisions passed (base setup
+0.232 ns, hold +0.003 ns) and the clock report failed; on c869045 with
2 um straps the base failed on its grid, IR, macro supply and LVS checks
and the run was stopped. The runs at seeds other than 1 were made only in
the experiments above, at four threads.
