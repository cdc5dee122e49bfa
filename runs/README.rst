.. ===========================================================================
.. README.rst: table of runs and their records
.. ===========================================================================

======
Runs
======

Each run that decided something has a record beside this table, with the
paths or report lines that showed the fault, the diagnosis and the figures
before and after. The table lists every such run, with setup slack at the
slow corner and hold slack at the fast corner. Figures marked "flow" come
from the flow's own reports; the others come from the sign-off command.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - util. (%)
     - cell area (um2)
   * - r01
     - 8dd50c9
     - GDS; placed timing (flow)
     - -2.916 placed
     - -569
     - -0.564 placed
     - 4,627
     - 0 router
     - 55.6
     - not read
   * - r02
     - f87ce6b
     - GDS; routed timing (flow)
     - +0.122
     - 0
     - +0.047
     - 4,295
     - 0 router
     - 53.8 placed
     - 700,000 placed
   * - r03
     - f87ce6b
     - clock tree (flow)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - r04
     - 8e98ae1
     - whole sign-off
     - +0.003
     - 0
     - +0.047
     - 4,553
     - 0 deck
     - 55.5
     - 705,558
   * - r05
     - 13c4cc9
     - GDS; routed timing (flow)
     - +0.584
     - 0
     - +0.022
     - 151
     - 0 router
     - 53.07
     - 705,856
   * - r06
     - aa55208
     - whole sign-off, base
     - +0.400
     - 0
     - +0.033
     - 151
     - 0 deck
     - 53.07
     - 705,856
   * - r06
     - aa55208
     - whole sign-off, ECO
     - +0.400
     - 0
     - +0.087
     - 151 (base)
     - 0 deck
     - 53.08
     - 706,306
   * - r07
     - 13c4cc9
     - global route, experiments (flow)
     - -1.340 to +0.670 (global route)
     - not read
     - -0.643 to +0.150 (global route)
     - 131 to 1,329
     - not run
     - not read
     - not read
   * - r08
     - 2949db5
     - whole sign-off, base and ECO
     - +0.400
     - 0
     - +0.033 (base), +0.087 (ECO)
     - 151
     - 0 deck
     - 53.07
     - 705,856
   * - r09
     - be5ddc3
     - whole sign-off, base and ECO
     - +0.569
     - 0
     - +0.092 (base and ECO)
     - 0
     - 0 deck
     - 52.46
     - 684,838
   * - r10
     - 43e7995
     - release run, base and ECO, release bars
     - +0.569
     - 0
     - +0.092 (base and ECO)
     - 0
     - 0 deck
     - 52.46
     - 684,838
   * - r11
     - 2a09527
     - power, clocks and slack sign-off groups, base
     - +0.736
     - 0
     - +0.073
     - not read
     - not run
     - not read
     - not read
   * - r12
     - fcd1a43
     - release run, base and ECO, release bars; project clock report failed
     - +0.538
     - 0
     - +0.017 (base and ECO)
     - 1 track on 1 edge (second route), 0 short
     - 0 deck
     - 51.46
     - 650,364
   * - r13
     - 7d1df4b
     - release run, base and ECO, release bars (release 1.1)
     - +0.564
     - 0
     - +0.009 (base and ECO)
     - 1 track on 1 edge (second route), 0 short
     - 0 deck
     - 51.72
     - 659,233
   * - r14
     - d66b583
     - release run, four levels, release bars (release 1.2)
     - +0.532
     - 0
     - +0.007 (base, fixed base), +0.008 (ECO, fixed ECO)
     - 1 track on 1 edge, 0 short
     - 0 deck
     - 52.06
     - 671,038
   * - r15
     - f70e388
     - release run, four levels, release bars (release 1.3, clock gating)
     - +0.620 (base, ECO), +0.615 (fixed)
     - 0
     - +0.025 (base, ECO), +0.023 (fixed base, fixed ECO)
     - 6 tracks on 4 edges, 0 short
     - 0 deck
     - 52.07
     - 671,497
   * - r16
     - eefc6d7 to a06b60c
     - builds toward the 160 MHz layout; the last recorded by ``make
       signoff SIGNOFF_FLAGS=--record`` (eight configurations)
     - +0.207 at 160 MHz, +1.099 at 140 MHz (base, ECO); +0.209, +1.101
       (fixed)
     - 0
     - +0.020 (base, ECO), +0.021 (fixed)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.55
     - 756,984
   * - r17
     - 59d3c0d
     - release run, four levels in two grades, eight configurations,
       release bars; project clock report failed
     - +0.207 at 160 MHz, +1.099 at 140 MHz (base, ECO); +0.209, +1.101
       (fixed)
     - 0
     - +0.020 (base, ECO), +0.021 (fixed)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.55
     - 756,984
   * - r18
     - 954dc24
     - release run, four levels in two grades, eight configurations,
       release bars (release 1.4, 160 MHz grade, with the clock ECO)
     - +0.310 at 160 MHz, +1.202 at 140 MHz (base); +0.311, +1.203 (ECO);
       +0.310, +1.202 (fixed)
     - 0
     - +0.012 (base), +0.011 (ECO), +0.012 and +0.011 (fixed)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.59
     - 758,227
   * - r19
     - 8bb8fbd
     - release start, stopped after the sign-off of ``lmx`` and ``lmx_eco``
       failed the simulation of the netlists (a bench check before the
       first reset)
     - +1.202 at 140 MHz (base, ECO)
     - 0
     - +0.012 (base), +0.011 (ECO)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.59
     - 758,227
   * - r20
     - 1d45623
     - release run, four levels in two grades, eight configurations,
       release bars (release 1.5, the bench's surviving mutants; release
       1.4's layouts byte for byte)
     - +0.310 at 160 MHz, +1.202 at 140 MHz (base); +0.311, +1.203 (ECO);
       +0.310, +1.202 (fixed)
     - 0
     - +0.012 (base), +0.011 (ECO), +0.012 and +0.011 (fixed)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.59
     - 758,227
   * - r21
     - c4b5d58
     - release run, four levels in two grades, eight configurations,
       release bars (release 1.5.1, the shared queue's read turn; release
       1.4's layouts byte for byte)
     - +0.310 at 160 MHz, +1.202 at 140 MHz (base); +0.311, +1.203 (ECO);
       +0.310, +1.202 (fixed)
     - 0
     - +0.012 (base), +0.011 (ECO), +0.012 and +0.011 (fixed)
     - 153 tracks on 189 edges, 0 short
     - 0 deck
     - 54.59
     - 758,227
   * - r22
     - 1286564
     - ``lmx_q1k``, first full pass at 140 MHz: floorplan trials at global
       route, then GDS, hand-off views and the whole sign-off
     - +0.365
     - 0
     - +0.028
     - 0 in both global routes (trial E)
     - 0 deck
     - 53.27
     - 769,870
   * - r23
     - a80bb18
     - release run, nine configurations at the release bars (release 1.6
       candidate); ended by the session after 24 of 72 steps
     - +0.310 at 160 MHz, +1.202 at 140 MHz (base); +0.365 (``lmx_q1k``)
     - 0
     - +0.012 (base), +0.011 (ECO); +0.028 (``lmx_q1k``)
     - base as r21; 0 (``lmx_q1k``)
     - 0 deck
     - 54.59; 53.27
     - 758,227; 769,870
   * - r24
     - 36a34d0 (layouts), 5431218 (sign-off)
     - every level laid out again with the region check mend, nine
       configurations signed off with ``make signoff
       SIGNOFF_FLAGS=--record``
     - +0.296 at 160 MHz, +1.188 at 140 MHz (base, ECO); +0.295, +1.187
       (fixed); +0.373 (``lmx_q1k``)
     - 0
     - +0.019 (every released level); +0.030 (``lmx_q1k``)
     - 139 and 162 tracks (base), 5 and 6 (``lmx_q1k``), 0 short
     - 0 deck
     - 54.39; 53.08
     - 751,276; 760,829

The records:

* ``r01_first_pass.rst``: the first pass, its head-path miss, the narrow
  spine and the tie cells.
* ``r02_floorplan.rst``: strips and spine from the plan, repair at placement.
* ``r03_clock_tree.rst``: the clock trees measured properly and rebuilt.
* ``r04_first_signoff.rst``: the first whole sign-off in both modes.
* ``r05_frozen_outline.rst``: the outline frozen at 53% and the overflow cut
  from 4,553 to 151 tracks.
* ``r06_signoff_both.rst``: both revisions signed off, and the clock report
  once its extraction was read back.
* ``r07_experiments.rst``: overflow and macro-lead experiments that were
  not adopted.
* ``r08_supplies.rst``: the tie cells' supplies connected, and both revisions
  signed off again on the rebuilt layout.
* ``r09_spine.rst``: the spine and the gaps widened and the global-route
  overflow removed, with the grid, clock-tree and repair changes that
  followed, and both revisions signed off on the new layout.

* ``r10_release.rst``: release 1.0, one ``make release`` from a clean
  checkout, both revisions SIGNOFF PASS at the release bars with the locked
  outline, and the ECO's frozen macros and grid compared.
* ``views_read.rst``: both revisions' hand-off views of run r10 read once
  as the top level reads them.
* ``r11_clock_power.rst``: the clock network's power broken down by part,
  and reduced from 11.96 to 8.25 mW by the slew aim of the register trees
  and the sizing and sharing of the macro tap chains.
* ``r13_release.rst``: release 1.1, one ``make release`` from a clean
  checkout after the install step alone, both revisions SIGNOFF PASS at the
  release bars with ``tb/`` locked; placed cells by class and power by
  group against release 1.0, and the first release run r12.
* ``r14_release.rst``: release 1.2, one ``make release`` from a clean
  checkout after the install step alone, four levels SIGNOFF PASS at the
  release bars: both revisions with spare cells and views that meet hold,
  and both fixed levels with the reload check made in metal only.
* ``r15_release.rst``: release 1.3, one ``make release`` from a clean
  checkout after the install step alone, four levels SIGNOFF PASS at the
  release bars with the clock gates of the gated RTL; figures against
  release 1.2, and the fixed levels' mapping on a new layout.

Report excerpts kept beside the records:

* ``cell_counts.txt``: the first synthesis of the frozen RTL at depths 2, 3
  and 4.
* ``r05_placed_paths.txt``: placed timing of r05 at the slow corner, with
  the worst path of the grant loop, the refill enable, the SRAM read and the
  head path (placed setup slack +0.226 ns).
* ``r06_clock_report.txt``: the project's clock report on the routed
  layout of r06 at the slow, typical and fast corners.
* ``r09_clock_report.txt``: the same report on the routed layout of r09.
* ``r09_signoff.txt``: the verdicts of ``make signoff`` on r09 and the worst
  setup and hold path of each revision, mode and corner.
* ``r10_clock_report.txt``: the clock report of both revisions at the slow,
  typical and fast corners, run r10.
* ``r10_signoff.txt``: the verdicts of run r10 and the worst setup, hold,
  recovery, removal and output paths of each revision, mode and corner,
  written by ``make signoff-excerpt``.
* ``r10_clock_power.txt`` and ``r11_clock_power.txt``: the clock network's
  power by part in the workload, and the registers with and without a clock
  gate, written by ``make clock-power`` from the sign-off output of runs r10
  and r11.
* ``r11_ungated_registers.txt``: every register of run r11 that no clock
  gate serves, by unit and register name, with its power and the share of
  cycles in which its output changes, written by ``make clock-power``.
* ``r13_signoff.txt``, ``r13_clock_report.txt``: the verdicts and worst
  paths of run r13 (``make signoff-excerpt``), and the clock report of both
  revisions at every corner.
* ``r13_cell_classes.txt``: both revisions' placed cells by class and the
  hold delay cells' paths at every corner of both modes, run r13 (``make
  cell-classes``).
* ``r13_repair_classes.txt``: the base's repair buffers by net class, run
  r13 (``make repair-classes``).
* ``r13_clock_power.txt`` and ``r13_ungated_registers.txt``: the clock
  network's power by part, and every register that no clock gate serves
  with its power, run r13 (``make clock-power``).
* ``r14_signoff.txt``, ``r14_clock_report.txt``: the verdicts and worst
  paths of the four levels in run r14 (``make signoff-excerpt``), and the
  clock report of both revisions at every corner.
* ``r14_cell_classes.txt``, ``r14_spares.txt``, ``r14_clock_power.txt``:
  both revisions' placed cells by class with the hold delay cells' paths
  (``make cell-classes``), the spare cells (``make spares``) and the clock
  network's power by part with the spare flip-flops (``make clock-power``),
  run r14.
* ``r14_fix1.txt``: the reload check's mapping onto spare cells and the
  changed masks of both fixed levels, run r14 (``eco/fix1_patch.py``,
  ``make fix-masks``, ``make eco-fix-masks``).
* ``r14_load_rates.txt``: the load rate of every register group of 8 bits
  or more of release 1.2's RTL in the workload (``make load-rate``), with
  the clock power table of run r14's layout and each group's rate; the
  table that chose release 1.3's gates.
* ``r15_signoff.txt``, ``r15_clock_report.txt``: the verdicts and worst
  paths of the four levels in run r15 (``make signoff-excerpt``), and the
  clock report of both revisions at every corner.
* ``r15_cell_classes.txt``, ``r15_repair_classes.txt``, ``r15_spares.txt``,
  ``r15_clock_power.txt``: both revisions' placed cells by class, the base's
  repair buffers by net class, the spare cells, and the clock network's
  power with the ungated registers' load rates and every gate's enable
  rate, run r15.
* ``r15_fix1.txt``: the reload check's mapping onto spare cells of both
  fixed levels and the notes of the metal-only stage, run r15.
* ``r15_paths_s160.txt``: release 1.3's routed base and ECO revision
  re-timed at 160 MHz group by group (``make path-table``), the table that
  set release 1.4's RTL changes.
* ``r16_closure.rst``: the builds that closed release 1.4's layout at
  160 MHz, what each showed and the change made for the next.
* ``r17_release.rst``: release 1.4, one ``make release`` from a clean
  checkout of 59d3c0d after the install step alone, the eight
  configurations at the release bars, then ``make record``.
* ``r17_signoff.txt``, ``r17_clock_report.txt``, ``r17_paths_s160.txt``:
  the verdicts and worst paths of the eight configurations in run r17
  (``make signoff-excerpt``), the clock report of both revisions at every
  corner, and the path table of the plan's groups at 160 MHz.
* ``r17_cell_classes.txt``, ``r17_spares.txt``, ``r17_clock_power.txt``,
  ``r17_fix1.txt``: both revisions' placed cells by class, the spare cells,
  the clock network's power with the ungated registers' load rates, and the
  fixed levels' mapping, run r17.
* ``r18_release.rst``: release 1.4, one ``make release`` from a clean
  checkout of 954dc24 after the install step alone, the eight
  configurations at the release bars, then ``make record``; the clock ECO
  stage's result.
* ``r18_signoff.txt``, ``r18_clock_report.txt``, ``r18_paths_s160.txt``,
  ``r18_clock_eco.txt``: the verdicts and worst paths of the eight
  configurations in run r18 (``make signoff-excerpt``), the clock report of
  both revisions at every corner, the path table of the plan's groups at
  160 MHz, and the clock ECO stage's choices and edits by round.
* ``r18_cell_classes.txt``, ``r18_spares.txt``, ``r18_clock_power.txt``,
  ``r18_fix1.txt``: both revisions' placed cells by class, the spare cells,
  the clock network's power with the ungated registers' load rates, and the
  fixed levels' mapping, run r18.
* ``r20_release.rst``: release 1.5, one ``make release`` from a clean
  checkout of 1d45623 after the install step alone, the eight
  configurations at the release bars, then ``make record``; the first start
  r19 on 8bb8fbd and why it was stopped.
* ``r20_signoff.txt``: the verdicts and worst paths of the eight
  configurations in run r20 (``make signoff-excerpt``), the same as run
  r18's below their header.
* ``r20_plant_mutants.tsv``: ``make plant-mutants`` on a clean checkout of
  1d45623 beside run r20, the fifteen mutants in the four descriptions
  (written by ``tests/plant_mutants.py``).
* ``r21_release.rst``: release 1.5.1, one ``make release`` from a clean
  checkout of c4b5d58 after the install step alone, the eight
  configurations at the release bars, then ``make record``; why the
  read-turn case was added and the function checks against run r20.
* ``r21_signoff.txt``: the verdicts and worst paths of the eight
  configurations in run r21 (``make signoff-excerpt``), the same as run
  r20's below their header.
* ``r23_release.rst``: the release run of release 1.6's candidate a80bb18:
  one ``make release`` from a clean checkout after the install step alone,
  the nine sign-off runs at the release bars, the steps it reached before
  the session ended it, and ``make record`` beside it.
* ``r23_signoff.txt``: the verdicts and worst paths of the nine
  configurations in run r23 (``flow/signoff_excerpt.py``); the eight
  released ones are run r21's line for line below the header.
* ``r24_region_check.rst``: every level laid out again from the RTL with
  the region check that counts the encoder's codeword, and the nine
  configurations signed off (``make signoff SIGNOFF_FLAGS=--record``),
  with the figures against release 1.4's and run r22's.
* ``r24_signoff.txt``, ``r24_clock_report.txt``,
  ``r24_clock_report_q1k.txt``, ``r24_power.txt``: the verdicts and worst
  paths of run r24's sign-off runs (``make signoff-excerpt``), the clock
  reports of its final base, ECO revision and ``lmx_q1k`` at three corners,
  and the workload's power by part of ``lmx`` and ``lmx_q1k`` (``make
  macro-power``).
* ``r22_lmx_q1k.rst``: the first full pass of ``lmx_q1k``: its first
  synthesis, the floorplan trials and their global-route overflow, the
  clock tree, routing, the project's checks and the sign-off.
* ``r22_signoff.txt``, ``r22_clock_report.txt``, ``r22_paths.txt``: the
  verdicts and worst paths of that sign-off run (``flow/signoff_excerpt.py``),
  the clock report of its final layout at three corners and its path table
  at 140 MHz.
* ``lmx_q1k_placed_trial_a.png``: the first placement of ``lmx_q1k``
  (floorplan trial A) in run r22, drawn by ``flow/image.tcl`` from the
  stage's DEF file.
* ``r11_clock_report.txt``: the clock report of the base at the slow,
  typical and fast corners, run r11.

``signoff.csv`` holds the figures of the last recorded sign-off of each
level, run r24's; the sign-off command writes it with ``--record``.
``lmx_layout.png`` and ``lmx_q1k_layout.png`` are run r24's routed final
layouts, drawn by ``flow/image.tcl`` from the final DEF files and scaled
down. The other pictures are of the base of release 1.4 up to routing (the layouts of run r17, byte for
byte those of the build of run r16 they were drawn from; run r18's stages up
to routing are the same, and its clock ECO makes 22 edits on the trees and adds
48 hold delay cells after them): ``lmx_placed.png`` (placement) and
``lmx_congestion.png`` (estimated routing demand over the routed layout). They were written by ``flow/image.tcl`` from the stages'
DEF files.
