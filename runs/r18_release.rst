.. ===========================================================================
.. r18_release.rst: release run of release 1.4, eight configurations
.. ===========================================================================

================================================================================
Run r18: release 1.4, four levels in two grades at the release bars, clock ECO
================================================================================

Run
===

Commit 954dc24 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages and ended
"install: every tool found". One ``make release`` then synthesized the RTL
(and the fixed RTL, with ``LMX_RELOAD_CHECK``), built the base to GDS at
the 160 MHz grade with the clock ECO stage after routing, the ECO revision
on the base's routed database, and the fixed levels on each revision's
routed database by the metal-only stage, wrote the hand-off views of the
four levels in both grades, ran ``signoff run --release`` on the eight
configurations, two at a time, and ran the project's own checks and
reports. ``make -j4 record SIGNOFF_JOBS=4`` then ran the sign-off command
on the eight configurations of the same build with ``--record``.

Before it, ``make signoff SIGNOFF_FLAGS=--record`` ran on a build of
commit e8431d7, whose flow is 954dc24's: SIGNOFF PASS for the eight
configurations and 52 of 52 steps, in 6,151 s; commit 954dc24 holds the
``runs/signoff.csv`` that it wrote. A first start of the release on
e8431d7 had been stopped after its sign-off of ``lmx_eco`` failed the
record check against run r17's figures (173 changed cells against 367, a
main figure more than 2% away), with no other check failed.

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
    52 passed, 0 failed

The run took 6,623 s. Its 52 steps are the eight sign-off runs, as one
step, and the project's checks and reports, each behind its test on faulty
copies where it has one. Nothing was open at the release bars, which
compare the figures with ``runs/signoff.csv`` and leave out the kit's extra
DRC rules, as they do for a design of over 10,000 cells. The power targets
passed (``make power-targets``: 33.80, 33.96, 33.81 and 33.96 mW at
140 MHz against 35.0 and 35.15 mW; 38.63, 38.80, 38.63 and 38.81 mW at
160 MHz against 40.0 and 40.17 mW; 552 registers without a gate drawing
3.235 mW against 4.0 mW). The project's clock report passed on both
revisions at every corner (``r18_clock_report.txt``).

The final DEF files of the four levels are byte for byte those of the build
on which ``runs/signoff.csv`` was recorded before the run (md5 eec0f6b4 for
``lmx``, 540fd5f0 for ``lmx_eco``, 7b98e3f0 for ``lmx_fix1``, 1afd4af8 for
``lmx_eco_fix1``), so the figures of the README, the release note and the
integration notes, taken from that build, are this run's. The worst paths
of each configuration, mode and corner are in ``r18_signoff.txt``; the
clock report of both revisions is ``r18_clock_report.txt``; the clock ECO
stage's choices and edits, ``r18_clock_eco.txt``; the path table of the
plan's groups at 160 MHz, ``r18_paths_s160.txt``; the cells by class,
``r18_cell_classes.txt``; the spare cells, ``r18_spares.txt``; the clock
network's power with the load rates of the ungated registers,
``r18_clock_power.txt``; the fixed levels' mapping and proof,
``r18_fix1.txt``.
``make -j4 record SIGNOFF_JOBS=4``'s eight sign-off runs then ran on the
same build after the release run, in 2,398 s: SIGNOFF PASS for ``lmx`` and
``lmx_s160`` (29 passed each) and the other six (30 passed each), the
record check not applicable while recording, and ``runs/signoff.csv`` came
out equal to the committed file, so it is unchanged.

Clock ECO
=========

The stage (``make clock-eco``; specification, section 7.2; design review,
section 9.5) made 22 edits on the base in three rounds and then repaired
hold with 48 hold delay cells:

- first slew round: the prefetch entry gate that run r17 failed on (0.197 ns
  at the typical corner) fed from the tree net above its old leaf, in its
  own channel; two clock gates' output nets buffered beside the gate; three
  gated subtree drivers split, a copy beside each taking the loads round
  the macro row; two drivers one size larger;
- second slew round: one more split, three drivers one size larger, one pin
  fed from a net of its own subtree;
- lead round: nine tap chain buffers of five macros resized, among them
  ``g_queue_sp[4]`` bank 1's (lead 1.021 ns after the slew rounds, 0.944 ns
  after the stage).

.. table:: Clock report of the base, run r17 against run r18

   =============================================  ===========================  ===========================
   figure                                         r17                          r18
   =============================================  ===========================  ===========================
   worst slew at a pin of the trees, typical      0.197 ns (9 pins over        0.143 ns
                                                  0.150 ns)
   macro leads, single-port, slow corner          0.790 to 1.006 ns            0.861 to 0.944 ns
   macro leads, two-port read / write             0.936, 0.949 / 0.671         0.915, 0.937 / 0.635, 0.671
   latest register, skew, slow corner             2.495 ns, 0.551 ns           2.494 ns, 0.550 ns
   verdict                                        CLOCKS FAIL                  CLOCKS PASS
   =============================================  ===========================  ===========================

Before and after
================

Release 1.3 is run r15 (commit f70e388); run r17 is the first release run
of release 1.4. The figures are the sign-off command's for the base from
each run's build.

.. table:: Base, release 1.3 against release 1.4

   ======================================  =============  =============  ==============================
   figure                                  r15 (1.3)      r17            r18 (1.4)
   ======================================  =============  =============  ==============================
   setup slack, 140 MHz                    +0.620 ns      +1.099 ns      +1.202 ns
   setup slack, 160 MHz                    -0.303 ns      +0.207 ns      +0.310 ns
                                           (path table)
   hold slack, fast corner                 +0.025 ns      +0.020 ns      +0.012 ns
   power, 140 MHz workload                 31.70 mW       33.69 mW       33.80 mW
   power, 160 MHz workload                                38.49 mW       38.63 mW
   clock latency, mean, slow corner        1.86 ns        2.05 ns        2.04 ns
   clock skew                              0.30 ns        0.52 ns        0.52 ns
   cells at first synthesis                28,780         27,915         27,915 (for 6.25 ns)
   all cells                               671,497 um²    756,984 um²    758,227 um²
   control latency                         8 cycles       10 cycles      10 cycles
   ======================================  =============  =============  ==============================
