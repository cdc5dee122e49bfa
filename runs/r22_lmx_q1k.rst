.. ===========================================================================
.. r22_lmx_q1k.rst: first full pass of lmx_q1k, the derivative with deeper queues
.. ===========================================================================

==============================================================
Run r22: first full pass of ``lmx_q1k``, synthesis to sign-off
==============================================================

What was run
============

``lmx_q1k`` (LMX design specification, section 17) from its RTL to GDS and
hand-off views, with ``make q1k`` (``make DESIGN=lmx_q1k GRADE=s140 final
handoff``) in the main checkout, on the flow of commit 1286564: the stages
from synthesis to GDS are those of that commit, and later commits up to
the one that records this run change checks and reports only. The build
folder was emptied when the machine was replaced, so every stage ran in
this build. The floorplan trials below ran first, each from the
floorplan to a global route (``make cts`` and ``make global-route-trial``
with ``DESIGN=lmx_q1k``). Then, on the final layout:

- ``make signoff-q1k SIGNOFF_JOBS=6`` (``signoff run signoff/lmx_q1k.toml
  -j 6``), 1,554 s; its verdicts and worst paths are in
  ``r22_signoff.txt``;
- ``make q1k-clocks``, ``q1k-check-place``, ``q1k-equiv``,
  ``q1k-scan-flush``, ``q1k-paths``, ``q1k-netlist-bench``,
  ``q1k-netlist-bench-broken``, ``q1k-handoff-read``, ``q1k-spares``,
  ``q1k-targets`` and ``q1k-targets-broken``.

The bench in ``tb/`` was being changed in the same checkout while the
sign-off ran (the depth cases of section 17.13, not yet committed), so the
sign-off's function checks of this run are not a record of a committed
bench; the release run gives those.

First synthesis
===============

``make synth DESIGN=lmx_q1k`` (``build/lmx_q1k/1_synth/counts.txt``):
28,680 cells without the 12 macros (27,728 without buffers, 952 buffers,
2,836 inverters), 6,655 flip-flops, 133 clock gates; 2,344,291.6 um² with
the macros at commit ce772ed. The sign-off's ``synth_cells`` is 28,680.

Floorplan trials
================

Each trial kept the frozen core (2,601.60 by 1,855.98 um), the west strip
of 100 um, the single-port channels of 130 um and the spine of 470 um, and
changed the figures below in ``flow/floorplan.py``. The overflow is that of
the final congestion report of each global route (the first before the
repair on the global routes, the second after it, as ``flow/route.tcl``
routes). Trials B and D were read from the final reports of their logs by
hand; trials A and C give the last overflow line of each global route,
which an earlier version of ``make global-route-trial`` printed (their
logs were overwritten by the next trial); in B and D the two agree. Since
commit af5e1ef the target reads the final report itself. Slacks are
on the second global route's estimate, slow corner for setup and fast
corner for hold, before any hold repair.

.. table:: Floorplan trials of lmx_q1k at global route

   =====  ============  =======  ======  ===========  ===========  ===========  =======  =======
   trial  two-port      band     south   two-port     overflow,    overflow,    setup    hold
          channel (um)  gaps     margin  pair         first (tr)   second (tr)  (ns)     (ns)
   =====  ============  =======  ======  ===========  ===========  ===========  =======  =======
   A      180           20       20      east edge    7            10           +0.344   -0.138
   B      196           16       12      east edge    8            4            +0.293   +0.017
   C      200           16       8       east edge    3            5            +0.246   -0.016
   D      196           16       12      west edge    2            2            +0.398   -0.073
   E      196           16       12      centred      0            0            +0.334   -0.121
   =====  ============  =======  ======  ===========  ===========  ===========  =======  =======

- A: the overflow sat at both mouths of the two-port channel, where it
  meets the spine (x 1455 to 1468 um) and the east strip (x 2145 to 2153
  um), at y 885 to 965 um.
- B and C: only the east mouth was left (x 2145.6 to 2152.8 um, y 900 to
  972 um). The placement put ``vid1``'s prefetch entries inside the
  two-port channel's top (x 1492 to 1897 um, y 854 to 949 um, read from the
  clock tree stage's DEF), so their 192 entry wires to the head leave the
  channel by its east mouth, with the two-port streams' own; a wider
  channel (C) did not move it.
- D: the pair against the spine opened 99 um between its east end and the
  east strip, and the east mouth cleared; one track was left at the west
  mouth, where the scheduler's region now met the channel, and one at the
  ``eth`` channel's east mouth.
- E, the floorplan kept: the pair centred, 49.5 um of its spare width on
  each side. No overflow in either global route.

The north strip is 151.1 um against the floorplan script's 150 um minimum
in every trial: the band heights take the rest of the frozen core.
``lmx_q1k_placed_trial_a.png`` is the placement of trial A, the first
placement of the level, drawn by ``flow/image.tcl`` from a build of trial
A's figures at 4 threads (the trial itself ran at 8).

Clock tree
==========

``flow/cts.tcl`` with ``CLOCK_ROOT_MEAN`` 2.47 ns, the macro clock trunk
down the spine and a tap reach of 600 um (``flow/config.mk``): 4 root
buffers delay the ``clk`` registers' trees and 3 the ``aclk`` tree, and
the trunk of ``sg13g2_buf_16`` buffers runs from the ``clk`` port along
the north strip and down the spine, with the macros' tap chains fed from
it. At the tree stage, on placement wires, the leads were 1.301 to
1.419 ns. The routed layout's clock report after the clock ECO stage (one
slew edit, four lead edits on the two-port tap chains, whose write ports
read 1.282 and 1.290 ns on the routed layout) is ``r22_clock_report.txt``:

.. table:: Clock report of lmx_q1k's final layout, run r22

   =========================================  ==============  ==========
   item                                       result          target
   =========================================  ==============  ==========
   insertion to the latest register, slow     2.674 ns        3.0 ns
   mean arrival at the registers, slow        2.445 ns        2.4 to 2.6
   skew, slow / typ / fast                    0.362 / 0.218   0.6 ns
                                              / 0.145 ns
   macro taps (clock pin arrival), slow       1.025 to        about 1.0
                                              1.149 ns
   macro leads, slow                          1.305 to        1.30 to
                                              1.434 ns        1.60 ns
   worst clock pin slew, typ                  0.120 ns        0.150 ns
   sign-off's ``clock_latency_ns``            2.335 ns
   =========================================  ==============  ==========

Routing and repair
==================

``make route``: 92.8 s, setup +0.347 ns and hold +0.031 ns on the
extracted wires, no overflow in either global route, 340,143 vias. The
hold recovery examined 448 hold delay cells, removed 15 and added 7 (440
after). The final stage: setup +0.354 ns at the slow corner, hold
+0.027 ns at the fast corner (flow). The path table (``r22_paths.txt``,
``make q1k-paths``): the SRAM read is the worst path, +0.354 ns from
``eth``'s bank 0 to its prefetch entry; the refill to the macro inputs
keeps +3.094 ns, the grant loop +0.869 ns and the head path +1.151 ns.

Checks
======

.. table:: The project's checks on run r22's layout

   ==============================  =================================================================
   check                           result
   ==============================  =================================================================
   ``q1k-clocks``                  CLOCKS PASS at the slow, fast and typical corners
   ``q1k-check-place``             12 macros, 0 unconnected supply pins, 0 faults
   ``q1k-equiv``                   equiv: PASS (final netlist against the RTL)
   ``q1k-scan-flush``              8 chains, 6,655 of 6,655 scan flip-flops shifted and traced
   ``q1k-netlist-bench``           five runs pass; control latency 10 cycles, grant loop 1
   ``q1k-netlist-bench-broken``    the netlist with ``link_data[63]`` tied low fails
   ``q1k-handoff-read``            lef, liberty, func, shift, gds pass; views' hold +0.073 / +0.052
                                   / +0.027 ns at slow / typ / fast
   ``q1k-spares``                  95 groups, 2.98% of the standard-cell area, farthest cell
                                   235.0 um; 38,227 other cells on 746,945 um²; 769,870 um² in all
   ``q1k-targets``                 setup +0.365 ns, hold +0.028 ns, views' hold +0.027 ns, 28,680
                                   cells, 769,870 um², 41.898 mW, each within its bar
   ``q1k-targets-broken``          3 of 3 faulty copies fail
   ==============================  =================================================================

Sign-off
========

``signoff run signoff/lmx_q1k.toml -j 6``: 29 checks passed; ``record``
failed, since ``runs/signoff.csv`` had no row of ``lmx_q1k`` yet; verdict
SIGNOFF FAIL for that check alone. Setup +0.365 ns, hold +0.028 ns, die
4,922,092 um² (at most 4,925,000), cells 769,870 um², utilization
(769,870 + 1,802,324) / 4,828,518 um² = 53.27%, power 41.898 mW, static IR
drop 0.086% and 0.087%, DRC (590 KLayout rules), LVS and antennas clean,
coverage 759 of 759 lines and 315 of 315 branches, control latency 10
cycles, grant loop 1, lone stream and link busy 100%. The mutant check
caught 29 of 30 of its draw and 18 of 20 control mutants: survivors 23
(``lmx_sched``, line 204), 92 (``lmx_sched``, line 181) and 103
(``lmx_toggle_pulse``, line 14), on the bench as it stood in the checkout.
