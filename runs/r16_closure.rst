.. ===========================================================================
.. r16_closure.rst: closing release 1.4's layout at 160 MHz
.. ===========================================================================

==============================================
Run r16: closing the layout at 160 MHz
==============================================

The builds below were made in one build folder with ``make final eco``
(and ``make fix eco-fix`` where named), each on the commit given, and read
with ``make path-table``, ``make clock-report``, ``make spares``, the
recovery stage's hold tables and, where named, the sign-off command. Each
row's change was made from the paths, reports and pictures of the row
before it. Slack is at the slow corner at maximum RC (setup) and at the
fast corner at minimum RC (hold), from the flow's recovery tables unless
the sign-off is named.

Before the first build
----------------------

Release 1.3's routed layout (run r15) re-timed at 6.25 ns
(``runs/r15_paths_s160.txt``) missed on the head path (-0.303 ns), refill
to the macro inputs (-0.286 ns), the stream gates' enables (-0.243 ns),
the SRAM read (-0.131 ns), register file to scheduler (-0.103 ns) and the
grant loop (-0.009 ns). The RTL of the plan's section 12 (specification,
section 16) answered each group before any layout was made.

Builds
------

.. list-table:: Builds toward the 160 MHz layout
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what the build showed
     - change made for the next
   * - eefc6d7
     - First build of the new RTL: routed setup +0.374 ns nominal, +0.212
       ns at maximum RC; the fast corner at minimum RC read -0.003 ns from
       ``eth_tdata[35]`` to its input register, whose clock came 0.107 ns
       after the port budget's reference register there, while the
       repair, which had read the constraints before any extraction, saw
       a reference 0.014 ns off. With setup below its 0.75 ns aim at 1,610
       ends the repair kept only 0.007 ns of hold at some ends.
     - The routed repair reads the constraints again on its extraction
       (7392824); routed setup aims 0.35 ns, since the 140 MHz grade has
       0.892 ns more than the fast one. Hold +0.021 ns, setup +0.167 ns.
   * - 7392824
     - Sign-off of ``lmx_s160``: 28 checks passed; ``parasitics`` failed on
       the spare tie net ``spare_g20_lo_0`` (LVS passed); power 38.62 mW;
       the cells other than spares took 751,465 um2 (bar 745,000), all
       cells 764,637 um2 (bar 760,000). ``lmx_s160_fix1`` missed setup by
       1.837 ns on the reload check's response flag, with a 420.7 fF load
       on a write data register.
     - The scheduler's settings stored once, in ``clk`` beside it
       (merged at aac9827; 731,294 and 744,027 um2 on a build of its commit
       c762e8f). Each
       net's vias written ahead of its wires in the final DEFs, which the
       sign-off's extraction then reads in one piece (da67faf). The
       fixed levels' stage reworked for delay (merged at 63f904d).
   * - aac9827
     - Macro leads at the final stage 0.955 to 1.100 ns with an aim of
       0.85 ns at the tree: the routed channels' register trees came 0.10
       to 0.25 ns later than their placement estimate, the macro taps
       hardly later.
     - Aim 0.68 ns (ef7298f).
   * - ef7298f
     - Leads 0.70 to 0.89 ns on the single-port macros, 0.61 to 0.78 ns
       on the two-port ones, whose write ports feed no channel register.
     - The clock report's floor follows the read into the channel, as
       the plan sets it (0.75 ns single-port, 0.55 ns two-port read port,
       0.41 ns write port), and the tree aims 0.74 ns (c7a4799).
   * - c7a4799
     - Every lead inside its window; skew 0.487 ns; setup +0.232 ns, hold
       +0.021 ns. Two tree nets gave 0.201 and 0.194 ns edges at the
       typical corner (the clock report's limit is 0.150 ns at every pin
       of the trees): a trunk ``sg13g2_buf_16`` driving a branch buffer
       450 um away, and a settings gate with a leaf buffer 205 um away.
     - Five ways of buffering those wires, each a build from the tree
       stage: ``repair_clock_nets`` at 150 um (1,146 buffers, skew 0.904
       ns), a buffer halfway to every load beyond 200 um (insertion 3.09
       ns), the builder's own 200 um spacing (insertion 3.5 ns, 1,332
       hold delay cells), ``repair_clock_nets`` at 400 um (skew 1.67 ns),
       non-default rules on every level (skew 0.751 ns). Each broke the
       tree, and the tree stayed as at c7a4799 (edcbeca).
   * - 63f904d
     - With the spare groups' new ``sg13g2_buf_4``: single-port leads 0.69
       to 0.88 ns, and the single-port macros' write data took 616 hold
       delay cells (69 on aac9827's layout, with leads near 1.0 ns); cells
       other than spares 745,755 um2.
     - Aim 0.80 ns (5d7df2d).
   * - 5d7df2d
     - Leads 0.790 to 1.006 ns (single-port), 0.936 and 0.949 ns (two-port
       read), 0.671 ns (two-port write); base 744,964 um2, ECO revision
       746,332 um2, over its bar. 303 hold delay cells on input port paths.
     - Input port ends back to release 1.3's 0.03 ns of hold, as the
       reference register is now picked on the extraction (f572daa).
   * - f572daa
     - Base 742,988 um2 other cells, 756,984 um2 all cells; ECO revision
       744,666 and 758,662 um2; setup +0.198 ns, hold +0.020 ns; skew
       0.551 ns; one single-port macro's lead 1.006 ns above the window,
       and a prefetch entry gate's clock pin 0.197 ns at the typical
       corner, its leaf buffer 480 um away.
     - A cap of 125 um on the gates' moves after the tree (0a5dcdd) left
       the tree unchanged: that gate's clock wire is the builder's own
       clustering. Reverted (1e939e4).

The fixed levels' patch then found 113 of the 116 spare ``sg13g2_a21oi_1``
cells shut off by other nets' wires on this layout, too few for its first
way of making the pairs, and stopped; a way that finds no free cell now
costs without bound, and the patch maps as nor, nor, nand, nor on 21 spare
cells (a06b60c).
