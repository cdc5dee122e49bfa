.. ===========================================================================
.. r21_release.rst: release run of release 1.5.1, eight configurations
.. ===========================================================================

==================================================================================
Run r21: release 1.5.1, the shared queue's read turn, on release 1.4's layouts
==================================================================================

Cause
=====

Release 1.5 (run r20, commit 1d45623) reached 757 of 759 lines and 314 of
315 branches in every configuration. The branch missed was port B's read
turn in ``lmx_queue_tp`` (line 152): both audio streams ask for a fill read
in one cycle and neither is a granted refill. No run of 1d45623's bench
reached it. A copy of the bench with a counter on ``read_candidates`` and
``rd_refill`` of ``u_queue_tp`` (a probe outside the repository, since the
netlist simulations cannot take hierarchical references) counted no such
cycle in any of the twelve runs, and found it in ``+test=random`` with
seeds 6 and 14 of seeds 4 to 15. Its trace of the queue's requests, waits
and acknowledges in trial cases showed a way to reach it at will: a
``ctl`` refill takes port B while both audio fills ask, both wait, and the
next grant, again ``ctl``'s, refills neither.

Commit c4b5d58 adds the directed case ``check_shared_read_turns`` at the
end of ``+test=sched +first=0 +last=3`` (LMX design review, section 10.3).
The probe counted 10 turns in it at 7.142 and at 6.25 ns. Before the
release, ``signoff run --only design,bench,coverage,mutants`` gave 759 of
759 lines and 315 of 315 branches, 30 of 30 and 20 of 20, on ``lmx``,
``lmx_fix1``, ``lmx_s160`` and ``lmx_s160_fix1``, and ``--only gatesim``
on ``lmx``, on the layouts of run r18, passed 24 of 24.

Run
===

Commit c4b5d58 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages. One ``make
release`` then built the four levels from the RTL to GDS and their hand-off
views in both grades, ran ``signoff run --release`` on the eight
configurations, two at a time, and ran the project's own checks and
reports. Beside it, ``make plant-mutants`` ran on another clean checkout of
c4b5d58, four runs at a time. After it, ``make ci`` of commits 954dc24 and
c4b5d58 ran side by side, each from a clean checkout with empty build and
home folders, and then ``make -j4 record SIGNOFF_JOBS=4`` ran the sign-off
command on the eight configurations of the release build with
``--record``, four at a time.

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
    56 passed, 0 failed

The run took 6,780 s (r20: 7,651 s). The final DEF files of the four
levels are byte for byte those of runs r18 and r20 (md5 eec0f6b4 for
``lmx``, 540fd5f0 for ``lmx_eco``, 7b98e3f0 for ``lmx_fix1``, 1afd4af8 for
``lmx_eco_fix1``), and the verdicts and worst paths of the eight
configurations (``r21_signoff.txt``) are run r20's line for line below the
header. The workload's stimulus is unchanged (``FIGURE cycles 9028``), so
its figures and power are release 1.4's and ``runs/signoff.csv`` served
unchanged at the release bars.

.. table:: Function checks, run r20 against run r21

   ==========================================  ==============================  ==============================
   check                                       r20 (1d45623)                   r21 (c4b5d58)
   ==========================================  ==============================  ==============================
   sign-off coverage, every configuration      757 of 759 lines, 314 of 315    759 of 759 lines, 315 of 315
                                               branches                        branches
   sign-off mutants, every configuration       30 of 30, 20 of 20              30 of 30, 20 of 20
   ``make enable-mutants``, each function      120 of 151 killed               120 of 151 killed
   ``make plant-mutants``                      60 of 60 killed                 60 of 60 killed
   ``make lockstep``, base and fixed           313,180 and 313,314 cycles      314,120 and 314,254 cycles
   ``make txn-compare``, base                  45,408 words, 81,833 beats      45,907 words, 82,583 beats
   ``make txn-compare``, fixed                 45,276 words, 81,752 beats      45,775 words, 82,502 beats
   ==========================================  ==============================  ==============================

The words and beats compared in full are 15,513 and 34,351 in both runs;
the new case adds 940 cycles to the scheduling run of cases 0 to 3, and its
words are compared with release 1.3's up to the shorter list.
``make plant-mutants`` on c4b5d58 took 1,414 s, and its table is
``r20_plant_mutants.tsv`` line for line: every mutant fails the same runs
with the same first line. ``make axil-side``, ``make txn-compare-broken``,
``make lockstep-broken``, ``make netlist-bench`` and ``make
eco-netlist-bench`` passed as in run r20.

``make ci`` took 417.3 s on c4b5d58 (13 steps passed) and 411.4 s on
954dc24 (12 passed). ``make record`` took 2,132 s; its verdict lines
were::

    SIGNOFF PASS lmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_eco_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_eco_fix1: 30 passed; not applicable: rebuilt, levels, faults, record

and ``runs/signoff.csv`` came out equal to the committed file.

``.ci/run`` (the install step and ``make ci``) on a clean clone of commit
a57e4b8, the release's documents on c4b5d58, with an empty home folder
passed 13 of 13 steps in 534.9 s.
