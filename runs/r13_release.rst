.. ===========================================================================
.. r13_release.rst: release run of both revisions at the release bars, 1.1
.. ===========================================================================

=====================================================================
Run r13: release 1.1, both revisions at the release bars
=====================================================================

Run
===

Commit 7d1df4b was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. On that machine Murphi's ``rumur`` was removed first,
so that the install step had something to install: ``tools/install.sh``
installed it from Debian's packages and ended "install: every tool found".
One ``make release`` then synthesized the RTL, ran every stage to GDS
(the hold delay cell recovery after routing among them), built the ECO
revision on the base's routed database with the same ECO scripts and
limits as release 1.0, wrote both revisions' hand-off views, ran ``signoff
run --release`` on ``signoff/lmx.toml`` and ``signoff/lmx_eco.toml``, and
then ran the project's own checks and reports. ``make record`` then ran the
sign-off command on both revisions' layouts of the same build with
``--record``.

Result
======

The verdict lines and the project's tally were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    27 passed, 0 failed

The run took 1,925 s. Its 27 steps are the two sign-off runs and the
project's checks and reports, each report behind its test on faulty
copies. Nothing was open at the release bars, which compare the figures
with ``runs/signoff.csv`` (renewed by ``make record`` on a build of the
same flow before the run) and leave out the kit's extra DRC rules, as they
do for a design of over 10,000 cells. ``make record`` on the
same build then ended SIGNOFF PASS for both revisions (29 and 30 passed,
the record check not applicable while recording) and wrote 18 and 19
figures to ``runs/signoff.csv``; the file came out equal to the committed
one, so it is unchanged.

The worst paths of each revision, mode and corner are in
``r13_signoff.txt``, written by ``make signoff-excerpt``; the clock report of
both revisions is ``r13_clock_report.txt``.

Before and after
================

Release 1.0 is run r10 (commit 43e7995). Both figures of each row come from
the same command on each run's build: the placed cells by ``make
cell-classes`` (``flow/cell_classes.py`` of commit 7d1df4b, run on r10's
final DEF for the left column), the power groups and cell area by the
sign-off command.

.. table:: Placed cells by class, base

   ==================================  ========  ========  ========
   class                               r10       r13       change
   ==================================  ========  ========  ========
   logic from synthesis                28,514    28,437    -77
   hold delay cells                    2,515     642       -1,873
   repair buffers and inverters        7,644     5,771     -1,873
   scan-enable tree buffers            0         777       +777
   clock tree buffers                  1,178     1,771     +593
   macro clock taps                    53        22        -31
   port buffers                        687       687       0
   tie cells                           339       339       0
   antenna diodes                      1         0         -1
   placed cells                        40,931    38,446    -2,485
   cell area, um²                      684,838   659,233   -25,605
   ==================================  ========  ========  ========

.. table:: Power in the workload by the sign-off's groups, mW

   ================  ========  ========  ========  ========  ========  ========
   group             base r10  base r13  change    ECO r10   ECO r13   change
   ================  ========  ========  ========  ========  ========  ========
   clock network     11.964    10.374    -1.590    11.965    10.375    -1.590
   sequential        16.530    16.622    +0.092    16.530    16.622    +0.092
   macros            11.172    11.172    0.000     11.172    11.172    0.000
   combinational     3.634     2.956     -0.678    3.775     3.090     -0.685
   total             43.300    41.124    -2.176    43.442    41.259    -2.183
   ================  ========  ========  ========  ========  ========  ========

- Clock network: the macro tap chains draw 1.24 mW less (22 buffers in
  place of 53, sized by load and shared by macros with the same channel),
  and the leaf and trunk buffers 0.31 mW less, with ``sg13g2_buf_4`` leaves
  (``make clock-power``; LMX design specification, section 7.4).
- Combinational: 1,873 fewer hold delay cells and 1,873 fewer repair
  buffers and inverters, against the 777 buffers of the scan-enable tree.
- Sequential: 0.09 mW more. The registers and their clock gates are the
  same; the cause of the rise was not traced.
- Macros: the same accesses in the same workload.

The hold delay cells' paths (``make cell-classes``): 629 on ``A_DIN``, 12
on ``A_ADDR`` and one on an input port; 46 of the 642 lie on paths that
meet hold without them at every corner in both modes, each within the
repair's aim. In r10, 1,679 of 2,515 did.

The repair buffers by net class of r13 are in ``r13_repair_classes.txt``
(``make repair-classes``); those of r10 in the specification, section 13.2.
The clock network's power by part is ``r13_clock_power.txt``, and the
registers that no clock gate serves, with their share of sequential power,
``r13_ungated_registers.txt`` (``make clock-power``).

Before this run
===============

Run r12, a release run of commit fcd1a43 built the same way, ended SIGNOFF
PASS at the release bars for both revisions, with 26 of its 27 steps
passed: the project's clock report (``signoff-clocks``) failed on the pin
``clkbuf_6_11__f_clk/A`` with a 0.169 ns edge at the typical corner, over
its 0.15 ns. Its register trees aimed at 100 ps; with the technology LEF's
cut resistances, which that commit first gave the flow, two trunk nets
passed 0.15 ns. Commit 7d1df4b aims the trees at 70 ps and names
``sg13g2_buf_4`` as the leaf buffer (specification, section 7.4). Run r12
placed 37,859 cells (645 hold delay cells, 36 of them spare), 650,364 um²,
and drew 38.73 mW in the base.
