.. ===========================================================================
.. r14_release.rst: release run of the four levels at the release bars, 1.2
.. ===========================================================================

=====================================================================
Run r14: release 1.2, four levels at the release bars
=====================================================================

Run
===

Commit d66b583 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages and ended
"install: every tool found". One ``make release`` then synthesized the RTL
(and the fixed RTL, with ``LMX_RELOAD_CHECK``), built the base to GDS with
its spare cells, the ECO revision on the base's routed database, and the
fixed levels ``lmx_fix1`` and ``lmx_eco_fix1`` on each revision's routed
database by the metal-only ECO stage, wrote the four levels' hand-off
views, ran ``signoff run --release`` on the four configurations, and ran
the project's own checks and reports. ``make record`` then ran the sign-off
command on the four levels' layouts of the same build with ``--record``.

A first start of this run, on commit 6671c8f, was stopped after 11 minutes:
CI on that commit had failed ``make bench``, since make exports ``DESIGN``
(the top level's name) to every recipe and the bench script read it as its
design description. Commit d66b583 renames the script's variable; nothing
that builds or judges a layout changed.

Result
======

The verdict lines and the project's tally were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    40 passed, 0 failed

The run took 4,506 s. Its 40 steps are the four sign-off runs and the
project's checks and reports, each report behind its test on faulty copies
where it has one. Nothing was open at the release bars, which compare the
figures with ``runs/signoff.csv`` (renewed by ``make record`` on a build of
the same flow before the run) and leave out the kit's extra DRC rules, as
they do for a design of over 10,000 cells. ``make record``'s four sign-off
runs then ran on the same build, in two pairs (``lmx`` and ``lmx_eco``
while the release run's last steps ran, then ``lmx_fix1`` and
``lmx_eco_fix1``): SIGNOFF PASS for ``lmx`` (29 passed) and ``lmx_eco``,
``lmx_fix1`` and ``lmx_eco_fix1`` (30 passed each), the record check not
applicable while recording, and ``runs/signoff.csv`` came out equal to the
committed file, so it is unchanged.

The final DEF files of the four levels are byte for byte those of the build
on which ``make record`` renewed ``runs/signoff.csv`` before the run (md5
cc14b73b for ``lmx``, 113ab4d7 for ``lmx_eco``, 4a18e157 for
``lmx_fix1``, df0ab4da for ``lmx_eco_fix1``), so the figures of the README, the release note and the
integration notes, taken from that build, are this run's. The worst paths
of each level, mode and corner are in ``r14_signoff.txt``; the clock report
of both revisions is ``r14_clock_report.txt``; the cells by class,
``r14_cell_classes.txt``; the spare cells, ``r14_spares.txt``; the clock
network's power with the spare flip-flops, ``r14_clock_power.txt``; the
fixed levels' mapping, proof and masks, ``r14_fix1.txt``; the views' timing
against the sign-off, ``views_read.rst``.

Before and after
================

Release 1.1 is run r13 (commit 7d1df4b). The figures of both columns come
from the same commands on each run's build.

.. table:: Base, releases 1.1 and 1.2

   ======================================  ==========  ==========  ==========
   figure                                  r13         r14         change
   ======================================  ==========  ==========  ==========
   placed cells, fill apart                38,446      39,478      +1,032
   of which spare cells                    0           1,218       +1,218
   of which hold delay cells               642         741         +99
   of which repair buffers and inverters   5,771       5,754       -17
   of which clock tree buffers             1,771       1,739       -32
   of which macro clock taps               22          19          -3
   cell area, um²                          659,233     671,038     +11,805
   of which spare cells, um²               0           12,733.5    +12,733.5
   power, workload, mW                     41.124      41.423      +0.299
   of which clock network                  10.374      10.418      +0.044
   of which sequential                     16.622      16.892      +0.270
   of which combinational                  2.956       2.940       -0.016
   of which macros                         11.172      11.173      +0.001
   setup slack, slow corner, ns            +0.564      +0.532      -0.032
   hold slack, fast corner, ns             +0.009      +0.007      -0.002
   hold in the views, fast corner, ns      -0.007      +0.008      +0.015
   ======================================  ==========  ==========  ==========

The spare flip-flops draw 0.230 mW of their own and take 0.019 mW of their
leaf nets' switching (``make clock-power``): most of the sequential group's
rise. The hold delay cells: 642 on the macros' ``A_DIN``, 16 on ``A_ADDR``
and 83 on input ports (1 in r13), for the 0.03 ns aim at the input ports'
registers; 93 of the 741 lie on paths that meet hold without them at
every corner in both modes.

Fixed levels
============

``eco/fix1_patch.py`` mapped the reload check onto 18 spare cells of each
revision (the mapping is in ``r14_fix1.txt``), and
``tests/fix1_function.py`` proved both taken pins, the control group's
clock gate enable and the response flag's data input, equal to the check's
formula over all 1,048,576 values of its 20 signals. The metal-only stage
routed 50 nets on Metal2 to Metal4, 18 of them new, with no violation of
the router's own, no new design rule or antenna violation around the change,
and every touched net in one piece. The sign-off's frozen check found no
cell added, removed, moved or resized, and the GDS comparison changed masks
Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 only. The fixed levels'
final netlists ran the bench's workload run (control latency 8 cycles, grant
loop 1 cycle) and its reload run, with the refused reload, refused mixed
mask and the restart order among its cases (``make fix-netlist-bench``,
``make eco-fix-netlist-bench``).
