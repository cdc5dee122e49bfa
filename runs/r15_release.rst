.. ===========================================================================
.. r15_release.rst: release run of the four levels at the release bars, 1.3
.. ===========================================================================

=====================================================================
Run r15: release 1.3, four levels at the release bars
=====================================================================

Run
===

Commit f70e388 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages and ended
"install: every tool found". One ``make release`` then synthesized the gated
RTL (and the fixed RTL, with ``LMX_RELOAD_CHECK``), built the base to GDS
with its spare cells, the ECO revision on the base's routed database, and
the fixed levels ``lmx_fix1`` and ``lmx_eco_fix1`` on each revision's routed
database by the metal-only ECO stage, wrote the four levels' hand-off views,
ran ``signoff run --release`` on the four configurations, and ran the
project's own checks and reports. ``make record`` then ran the sign-off
command on the four levels' layouts of the same build with ``--record``.

A first start of this run, on commit 764251a, was stopped after two
minutes, to add ``make power-targets`` (the power targets, which the
sign-off command measures but holds to no bar) to the release's steps;
commit f70e388 adds it and nothing that builds a layout.

Result
======

The verdict lines and the project's tally were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    49 passed, 0 failed

The run took 5,174 s. Its 49 steps are the four sign-off runs and the
project's checks and reports, each behind its test on faulty copies where
it has one; release 1.3 added the lockstep against release 1.2's RTL, the
mutants on the gate enables, the load and enable rates and the power
targets (``make power-targets``: 31.70, 31.85, 31.72 and 31.86 mW against
35.0 and 35.15 mW, and 645 registers without a gate drawing 3.752 mW
against 4.0 mW). Nothing was open at the release bars, which compare the
figures with ``runs/signoff.csv`` (renewed by ``make record`` on a build of
commit 33e0bcc before the run) and leave out the kit's extra DRC rules, as
they do for a design of over 10,000 cells. ``make record``'s four sign-off runs then ran on the
same build after the release run: SIGNOFF PASS for ``lmx`` (29 passed) and
``lmx_eco``, ``lmx_fix1`` and ``lmx_eco_fix1`` (30 passed each), the record
check not applicable while recording, and ``runs/signoff.csv`` came out
equal to the committed file, so it is unchanged.

The final DEF files of the four levels are byte for byte those of the build
on which ``make record`` renewed ``runs/signoff.csv`` before the run (md5
cdddd70e for ``lmx``, 547fce48 for ``lmx_eco``, 3315fc14 for
``lmx_fix1``, 1d6b4172 for ``lmx_eco_fix1``), so the figures of the README,
the release note and the integration notes, taken from that build, are this
run's. The worst paths of each level, mode and corner are in
``r15_signoff.txt``; the clock report of both revisions is
``r15_clock_report.txt``; the cells by class, ``r15_cell_classes.txt``;
the repair buffers by net class, ``r15_repair_classes.txt``; the spare
cells, ``r15_spares.txt``; the clock network's power with the load rates of
the ungated registers and the enable rate of every gate,
``r15_clock_power.txt``; the fixed levels' mapping, ``r15_fix1.txt``.

Release 1.2 (commit d66b583) stays named: a checkout of it, rebuilt with
``make final eco fix eco-fix`` on this machine during this work, gave run
r14's four final DEF files byte for byte (md5 cc14b73b, 113ab4d7, 4a18e157,
df0ab4da).

Before and after
================

Release 1.2 is run r14 (commit d66b583). The figures of both columns are
the sign-off command's for the base, from the same configuration on each
run's build, and ``make cell-classes`` and ``make clock-power`` on it.

.. table:: Base, releases 1.2 and 1.3

   ======================================  ==========  ==========  ==========
   figure                                  r14         r15         change
   ======================================  ==========  ==========  ==========
   synthesized cells                       30,379      28,780      -1,599
   clock gates                             44          84          +40
   placed cells, fill apart                39,478      39,067      -411
   of which hold delay cells               741         874         +133
   of which repair buffers and inverters   5,754       6,277       +523
   of which clock tree buffers             1,739       1,964       +225
   cell area, all cells (um²)              671,038     671,497     +459
   power in the workload (mW)              41.42       31.70       -9.72
   of which clock network (mW)             10.42       7.83        -2.59
   of which sequential (mW)                16.89       9.54        -7.35
   of which combinational (mW)             2.94        3.16        +0.22
   of which macros (mW)                    11.17       11.17       0.00
   registers without a gate                2,307       645         -1,662
   their power, spares apart (mW)          12.99       3.75        -9.24
   leaf buffers (ungated)                  543         253         -290
   buffers behind clock gates              967         1,482       +515
   setup slack, slow corner (ns)           +0.532      +0.620      +0.088
   hold slack, fast corner (ns)            +0.007      +0.025      +0.018
   clock latency, mean, slow corner (ns)   1.92        1.86        -0.06
   clock skew (ns)                         0.30        0.30        0.00
   wire length (mm)                        3,804       3,953       +149
   ======================================  ==========  ==========  ==========

The logic from synthesis lost the multiplexers that held the gated
registers (the synthesized count fell by 1,599 cells); the repair, the hold
delay cells and the trees behind the new gates took most of that area back.

The fixed levels on a new layout
================================

The metal-only stage made both fixed levels on the new base layouts with
the mapping weights of release 1.2, which were tuned on release 1.2's
layout (``r15_fix1.txt``). It used 17 spare cells (release 1.2: 18), with
7,922 um of estimated new wire (release 1.2: about 6 mm). Two things failed
on the first tries and were fixed in the stage, not in the mapping
(design review, section 8, G4):

- The control gate's enable net, which the patch takes over, reached the
  gate on Metal5; the stage stopped, since it may not change Metal5. It now
  cuts the branch below that wiring, which stays on the old net as a stub.
- Four branches of the write data nets, 460 to 880 um long from load pins,
  broke the antenna ratio: the spares that the mapping chose lie near the
  register file, far from the AXI4-Lite data registers. A branch longer
  than 200 um now starts at the net's driver, and both levels pass the
  route's design-rule and antenna checks and the sign-off.

The stage's own test on release 1.1's layout (``make eco-route-test`` and
``make eco-route-broken`` with ``ECO_TEST_DEF`` set to run r13's base DEF,
outside ``make signoff``) passed on commit f70e388's scripts, with the Metal5
case now run with the stage's layers cut to Metal3 and Metal4.
