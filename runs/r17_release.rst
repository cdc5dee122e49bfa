.. ===========================================================================
.. r17_release.rst: release run of release 1.4, eight configurations
.. ===========================================================================

=====================================================================
Run r17: release 1.4, four levels in two grades at the release bars
=====================================================================

Run
===

Commit 59d3c0d was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages and ended
"install: every tool found". One ``make release`` then synthesized the RTL
(and the fixed RTL, with ``LMX_RELOAD_CHECK``), built the base to GDS at
the 160 MHz grade, the ECO revision on the base's routed database, and the
fixed levels on each revision's routed database by the metal-only stage,
wrote the hand-off views of the four levels in both grades, ran ``signoff
run --release`` on the eight configurations, two at a time, and ran the
project's own checks and reports. ``make -j2 record`` then ran the
sign-off command on the eight configurations of the same build with
``--record``.

A first start of this run, on commit 4a3ab9b, was stopped in its fixed
levels' stage, once ``make clock-power``, ``make clock-power-broken`` and
``make load-rate-broken`` had failed on the recorded build for want of the
load rates of release 1.4's new ungated groups; commit 59d3c0d adds them
(``flow/load_rate_binds_current.sv``) and nothing that builds a layout.

Result
======

The verdict lines and the project's tally were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    signoff: signoff-clocks failed
    51 passed, 1 failed

The run took 6,312 s. Its 52 steps are the eight sign-off runs, as one
step, and the project's checks and reports, each behind its test on faulty
copies where it has one; release 1.4 added the speed grades' check and its
test, and the hand-off views' readings of the 160 MHz grade. Nothing was
open at the release bars, which compare the figures with
``runs/signoff.csv`` (renewed before the run by the sign-off runs of ``make
signoff SIGNOFF_FLAGS=--record`` on a build of commit a06b60c) and leave
out the kit's extra DRC rules, as they do for a design of over 10,000
cells. The power targets passed (``make power-targets``: 33.69, 33.92,
33.69 and 33.92 mW at 140 MHz against 35.0 and 35.15 mW; 38.49, 38.76,
38.50 and 38.76 mW at 160 MHz against 40.0 and 40.17 mW; 552 registers
without a gate drawing 3.235 mW against 4.0 mW).

The failed step is the project's clock report on the final base
(``make signoff-clocks``), which stops at the base's failure: the clock
lead of ``g_queue_sp[4]`` bank 1 is 1.006 ns, above the window's 0.95 ns,
and the clock pin of ``g_prefetch[1]`` entry 2's gate sees a 0.197 ns edge
at the typical corner, above the report's 0.150 ns at every pin of the
trees. The same report on the ECO revision, run on the release build
after the run, gives the same two items (1.007 ns and 0.197 ns). The
sign-off's clock check passed in all eight configurations (75 ps at the
register clock pins, skew 0.52 ns). The design review, section 9.4, gives
what was tried.

The final DEF files of the four levels are byte for byte those of the build
on which ``runs/signoff.csv`` was recorded before the run (md5 6d63bfa2 for
``lmx``, 848ec219 for ``lmx_eco``, 261e2e9d for ``lmx_fix1``, 10a1b343 for
``lmx_eco_fix1``), so the figures of the README, the release note and the
integration notes, taken from that build, are this run's.
``make -j2 record``'s eight sign-off runs then ran on the same build after
the release run, in 2,916 s: SIGNOFF PASS for ``lmx`` and ``lmx_s160`` (29
passed each) and the other six (30 passed each), the record check not
applicable while recording, and ``runs/signoff.csv`` came out equal to the
committed file, so it is unchanged. The worst paths of each configuration, mode and corner are
in ``r17_signoff.txt``; the clock report of both revisions is
``r17_clock_report.txt``; the path table of the plan's groups at 160 MHz,
``r17_paths_s160.txt``; the cells by class, ``r17_cell_classes.txt``; the
spare cells, ``r17_spares.txt``; the clock network's power with the load
rates of the ungated registers, ``r17_clock_power.txt``; the fixed levels'
mapping and proof, ``r17_fix1.txt``.

Release 1.3 (commit f70e388) stays named: a checkout of it, rebuilt with
``make final eco fix eco-fix`` on this machine during this work, gave run
r15's four final DEF files byte for byte (md5 cdddd70e, 547fce48, 3315fc14,
1d6b4172).

Before and after
================

Release 1.3 is run r15 (commit f70e388). The figures are the sign-off
command's for the base from each run's build.

.. table:: Base, release 1.3 against release 1.4

   ======================================  =============  ==============================
   figure                                  r15 (1.3)      r17 (1.4)
   ======================================  =============  ==============================
   setup slack, 140 MHz                    +0.620 ns      +1.099 ns
   setup slack, 160 MHz                    -0.303 ns      +0.207 ns
                                           (path table)
   hold slack, fast corner                 +0.025 ns      +0.020 ns
   power, 140 MHz workload                 31.70 mW       33.69 mW
   power, 160 MHz workload                                38.49 mW
   clock latency, mean, slow corner        1.86 ns        2.05 ns
   clock skew                              0.30 ns        0.52 ns
   cells at first synthesis                28,780         27,915 (for 6.25 ns)
   all cells                               671,497 um²    756,984 um²
   control latency                         8 cycles       10 cycles
   ======================================  =============  ==============================
