.. ===========================================================================
.. r20_release.rst: release run of release 1.5, eight configurations
.. ===========================================================================

==================================================================================
Run r20: release 1.5, the bench's surviving mutants, on release 1.4's layouts
==================================================================================

Run
===

Commit 1d45623 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages and ended
"install: every tool found". One ``make release`` then built the four
levels from the RTL to GDS and their hand-off views in both grades, ran
``signoff run --release`` on the eight configurations, two at a time, and
ran the project's own checks and reports, now with ``make axil-side``,
``make txn-compare`` and their tests. ``make -j8 record SIGNOFF_JOBS=2`` then ran the
sign-off command on the eight configurations of the same build with
``--record``, eight at a time: six ended SIGNOFF PASS, and the machine's
memory ran out under the eight together, so that the kernel stopped the
runs of ``lmx_fix1`` and ``lmx_s160_fix1`` (1,840 s). Those two were run
again with ``--record``, two at a time (``make -j2 signoff-fix
signoff-fix-s160 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``): SIGNOFF PASS for both (624 s). All eight
configurations thus passed with ``--record`` on the release build, and
``runs/signoff.csv`` came out equal to the committed file.

Beside it, ``make plant-mutants LOCKSTEP_JOBS=3`` ran on another clean
checkout of 1d45623 (``r20_plant_mutants.tsv``), and ``make ci`` of commits
954dc24 and 1d45623 ran side by side, each from a clean checkout with an
empty build folder.

First start, r19
================

The first start of the release, r19 on commit 8bb8fbd, was stopped after
its first two sign-off runs, ``lmx`` and ``lmx_eco``, ended SIGNOFF FAIL on
the simulation of the netlists alone (``gatesim``: 2 of 24 items passed;
29 and 30 other checks passed). Every run from the random starts and from
all ones failed at ``clk`` edge 4 with "write response before the address
and data of its write were taken": the new AXI4-Lite master's write
response channel judged ``bvalid`` before the first reset, which a netlist
started from all ones shows high. The bench's own runs in Verilator had
passed, and the sign-off's function checks had been run without that
check. Commit 1d45623 keeps the channels from driving valid or judging
anything before the first reset; ``signoff run --only gatesim`` then passed
24 of 24 on ``lmx`` and on ``lmx_s160_fix1`` on release run r18's layouts,
before the second start. Its final DEF files, written before it was
stopped, were byte for byte those of run r18.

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

The run took 7,651 s (r18: 6,623 s with 52 steps). Its 56 steps are the
eight sign-off runs, as one step, and the project's checks and reports, each
behind its test on faulty copies where it has one. Nothing was open at the
release bars, which compare the figures with ``runs/signoff.csv``; the
bench's figures of the workload are release 1.4's (control latency 10
cycles, grant loop 1, lone stream and link busy 100%, 9,028 cycles), so
the committed file served unchanged. The power targets and the project's
clock report passed on both revisions at every corner.

The final DEF files of the four levels are byte for byte those of run r18
(md5 eec0f6b4 for ``lmx``, 540fd5f0 for ``lmx_eco``, 7b98e3f0 for
``lmx_fix1``, 1afd4af8 for ``lmx_eco_fix1``), and the verdicts and worst
paths of the eight configurations (``r20_signoff.txt``) are run r18's
line for line: setup +1.202 ns at 140 MHz and +0.310 ns at 160 MHz on the
base, hold +0.012 ns at the fast corner, 33.80 mW at 140 MHz and 38.63 mW
at 160 MHz in the workload, whose stimulus release 1.5's bench keeps
(``FIGURE cycles 9028``). The sign-off's lock passed in every configuration
with the limits alone.

Function
========

- The sign-off's mutant check caught 30 of 30 of its draw and 20 of 20
  control mutants in every configuration (one more proved equivalent and one
  set aside by rule); release 1.4's bench caught 27 of 30.
- Coverage is 757 of 759 lines and 314 of 315 branches in every
  configuration: the read turn between two fill reads of the audio streams
  in ``lmx_queue_tp`` (line 152) is not reached (design review, section
  10.3). The benches of commits 8bb8fbd and earlier reached it.
- ``make plant-mutants`` beside the run killed all fifteen mutants in the
  four descriptions, 60 of 60, in 2,438 s with three at a time.
- ``make ci``: 555.1 s on 1d45623 (13 steps passed) and 568.4 s on 954dc24
  (12 passed), side by side.

Checks of the bench in the run:

- ``make enable-mutants``: 120 of 151 killed in each function (base 199 s,
  fixed 186 s), 12 held open and 19 other survivors, the 31 that the design
  review, section 9.3, gives as equivalent.
- ``make axil-side``: no difference for 108, 113, 116, 118 and 119, a
  difference for 106, 107, 109, 111, 112, 114, 117 and 121 in 200,000
  ``aclk`` cycles; ``make axil-side-broken`` failed on 106 as it must.
- ``make txn-compare``: 15 runs of each function agree with release 1.3
  (base 45,408 words, 15,513 in full, and 81,833 beats, 34,351 in full;
  fixed 45,276 words and 81,752 beats, the same in full);
  ``make txn-compare-broken``: 3 of 3 faulty copies failed.
- ``make lockstep``: 12 of 12 runs on both functions, 313,180 and 313,314
  cycles; ``make lockstep-broken`` caught its fault.
- ``make netlist-bench`` and ``make eco-netlist-bench``: the workload,
  ``random,seed=1``, ``registers``, ``errors`` and ``sched,first=9,last=14``
  pass on both final netlists.
