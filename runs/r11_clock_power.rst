.. ===========================================================================
.. r11_clock_power.rst: clock network power broken down and reduced
.. ===========================================================================

=================================
Run r11: clock network power
=================================

Release 1.0 (run r10) draws 43.30 mW in the sign-off's workload, 11.96 mW
of it in the clock network. This run broke that figure down by part with
``make clock-power``, found two causes in the clock tree stage, and measured
the base again after each change. The ECO revision was not rebuilt for
sign-off in this run.

What was run
============

- ``make final THREADS=4`` at commits 9672068 and 2a09527 (the first change,
  then both), each followed by
  ``signoff run signoff/lmx.toml --only power,clocks -j 3`` and
  ``signoff run signoff/lmx.toml --only slack -j 3`` on the build, and
  ``make clock-report CLOCK_STAGE=build/lmx/6_final``. The same two sign-off
  groups on the unchanged release build gave r10's figures again
  (43.30 mW, 11.96 mW).
- ``make clock-power`` on the sign-off output of r10 and of 2a09527, and
  ``make clock-power-broken``, which passed (the reconciliation fails on
  both broken copies).
- ``make eco`` and ``make cell-classes`` on the build of 2a09527.
- Not run: the other sign-off groups (DRC, LVS, equivalence, electrical and
  the rest), the netlist benches and the ECO revision's sign-off.

Figures
=======

.. table:: Base, sign-off figures

   ==================================  ==========  ==========  ==========
   figure                              r10         9672068     r11
                                       43e7995                 2a09527
   ==================================  ==========  ==========  ==========
   power in the workload               43.30 mW    40.00 mW    39.64 mW
   clock                               11.96 mW    8.57 mW     8.25 mW
   sequential                          16.53 mW    16.46 mW    16.47 mW
   macros                              11.17 mW    11.17 mW    11.17 mW
   combinational                       3.63 mW     3.80 mW     3.74 mW
   setup slack, slow corner            +0.569 ns   +0.638 ns   +0.736 ns
   hold slack, fast corner             +0.092 ns   +0.095 ns   +0.073 ns
   clock slew at registers, typical    45 ps       64 ps       64 ps
   clock skew (sign-off)               0.245 ns    0.249 ns    0.258 ns
   ==================================  ==========  ==========  ==========

.. table:: Base, clock report at the slow corner (typical for the slew)

   ==================================  ================  ================  ================
   figure                              r10               9672068           r11
   ==================================  ================  ================  ================
   ``clk`` registers, min to max       1.494-1.736 ns    1.631-1.883 ns    1.631-1.856 ns
   skew, both trees                    0.242 ns          0.252 ns          0.226 ns
   macro leads                         0.344-0.477 ns    0.349-0.439 ns    0.369-0.454 ns
   worst clock slew, typical           0.093 ns          0.124 ns          0.122 ns
   ==================================  ================  ================  ================

``r10_clock_power.txt`` and ``r11_clock_power.txt`` are the reports of
``make clock-power`` for the two runs: power by part, by part and cell, by
level, and the registers with and without a clock gate.
``r11_ungated_registers.txt`` lists every register of r11 that no clock
gate serves, by unit and register name, with its power and the share of
cycles in which its output changes. ``r11_clock_report.txt`` is the clock
report of r11.

Diagnosis
=========

The leaf buffers drew 5.61 mW, the trunk 4.10 mW and the macro tap chains
1.54 mW of the 11.96 mW. Internal power was 6.63 mW of it.

- 311 of the 327 ungated ``clk`` leaf drivers were ``sg13g2_buf_8``. A
  leaf drives about 35 fF (13.9 fF of wire and 20.5 fF of pins on average),
  where a ``sg13g2_buf_4`` gives about 81 ps of edge at the slow corner and
  a ``sg13g2_buf_8`` about 49 ps (the kit's Liberty, before wire); the slew
  aim of 70 ps at the slow corner left only the larger one. The sign-off
  holds clock edges to 150 ps at the typical corner, and r10's worst edge
  at a register was 45 ps. The flip-flops' clock-pin energy stays within
  5% over input slews of 19 to 330 ps in every internal power table of
  their clock pin, so sharper edges bought nothing there.
- 49 of the 53 tap buffers were ``sg13g2_buf_16``, whose internal power is
  about four times that of a ``sg13g2_buf_4``. The search sized only the
  first stage and took the chain whose lead came nearest 0.41 ns whatever
  it cost, and some stages drove a few fF of wire as delay elements. Each
  bank of a single-port queue had its own chain although both banks have
  the same channel flip-flops; the ``vid3`` pair's chains ran from the
  root side by side with seven ``sg13g2_buf_16`` each. They drew 0.47 mW
  in r10, 0.31 mW once sized by load (9672068) and 0.17 mW as one chain
  (r11).

Changes
=======

- Commit 9672068: slew aim 100 ps; each tap stage sized by its load, the
  slowest stage of a late chain made larger one size at a time, and the
  chain of least power within 0.02 ns of the lead kept. Clock power 8.57 mW.
- Commit 2a09527: macros with the same channel share one chain. Seven
  chains of 26 buffers in place of twelve of 53. Clock power 8.25 mW.

Not taken, measured on the routed layout outside the sign-off (the ungated
parts of the clock power at the typical corner on the slow extraction with
every clock net switching each cycle; 11.34 mW for r10, 8.06 mW with the
first change): register trees without ``sg13g2_buf_16`` gave 8.25 mW, 414
leaf buffers and up to 2.12 ns of latency on the builder's estimate; a
cluster diameter of 200 um gave 8.00 mW, the leaves 0.09 mW more and the
tap chains 0.17 mW less by other feeds.

What got worse
==============

- The clock arrives later: 1.856 ns at the latest register (slow corner)
  against 1.736 ns, and the fast corner's skew is 0.108 ns against
  0.092 ns. Both are within their limits (3.0 and 0.6 ns).
- The layout holds 41,775 placed cells, 844 more: 187 more hold delay cells
  (1,566 on input port paths against 1,282, every one of those paths
  meeting hold at the fast corner without them) and 1,060 more repair
  buffers and remapped gates, put in by the timing repairs after the clock
  trees and on the global routes while no path was under their margin.
  Combinational power rose by 0.11 mW. Those repairs belong to the hold
  repair and repair buffer stages, which other work revises.
- Hold slack at the fast corner is +0.073 ns against +0.092 ns.
- The clock tree stage takes about 24 s against 16 s, for the sizing of
  each candidate chain.
