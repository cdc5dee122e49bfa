.. ===========================================================================
.. r23_release.rst: release run of release 1.6, nine configurations
.. ===========================================================================

=====================================================================================
Run r23: release 1.6, the derivative lmx_q1k beside the eight released configurations
=====================================================================================

Run
===

Commit a80bb18 was cloned into an empty folder, beside nothing but the
locked files that the sign-off command compares, with an empty build folder
under ``/var/cache``. Murphi's ``rumur`` was removed from the machine first;
``tools/install.sh`` installed it again from Debian's packages. One ``make
release`` then built the four released levels and ``lmx_q1k`` from the RTL
to GDS and their hand-off views (the released levels in both grades,
``lmx_q1k`` at 140 MHz), ran ``signoff run --release`` on the nine
configurations, two at a time, and ran the project's own checks and
reports. A first start of the release on commit 4023420 was stopped after
about 20 minutes, in its fixed levels' stage, when ``make ci`` on the same
commit showed ``make lockstep`` failing to build its wrapper (the top's
interface reader took ``lmx``'s local parameter ``REGION_W`` for a
setting); a80bb18 mends the reader.

Beside the run: ``make ci`` of commits a80bb18 and c4b5d58 ran side by side,
each from a clean checkout with empty build and home folders, while the
release run built its layouts; ``.ci/run`` ran on a clean clone of b90be16
(a80bb18 with documents) with an empty home folder, at the lowest
priority, during the sign-off runs; and ``make -j4 record SIGNOFF_JOBS=4``
ran in a clean clone of a80bb18 on a copy of the release build's layouts
(the build folder without its ``signoff`` folder), once the release's
sign-off runs of the released levels had finished, while the release went
on with its last sign-off run and its checks.

Result
======

The verdict lines of the release's sign-off runs were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_s160_eco_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lmx_q1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run did not finish: the session ended it at its landing, about
3 h 15 min after its start, when 24 of the 72 steps of ``make signoff`` had passed, none had
failed, and the 25th (``enable-mutants-broken``) was running. The steps
that passed: the nine sign-off runs (``signoff-runs``), ``grades`` and its
test, ``signoff-clocks``, ``scan-flush`` and ``xcheck`` with their tests,
``equiv-final``, ``signoff-targets``, ``check-place``, ``model``,
``eco-frozen`` and its test, ``netlist-bench``, ``eco-netlist-bench`` and
``netlist-bench-broken``, ``cell-classes`` and ``repair-classes`` with
their tests, ``lockstep`` and its test, and ``enable-mutants``. The steps
not reached in this run, among them the views' reading in both grades,
``views-gap``, the power targets, both transaction comparisons and every
``q1k-*`` check and ``macro-power``, ran in the main checkout on the same
layouts during the work (run r22 and ``runs/r22_lmx_q1k.rst``), not in
this run.

The final DEF files of the four released levels are byte for byte those of
runs r18, r20 and r21 (md5 eec0f6b4 for ``lmx``, 540fd5f0 for
``lmx_eco``, 7b98e3f0 for ``lmx_fix1``, 1afd4af8 for ``lmx_eco_fix1``),
and ``lmx_q1k``'s is byte for byte run r22's (md5 41693bb8). The sign-off's
figures of the released levels are release 1.4's (setup +1.202 ns at
140 MHz and +0.310 ns at 160 MHz on the base, hold +0.012 ns, power
33.80 mW and 38.63 mW), and ``lmx_q1k``'s are run r22's: setup +0.365 ns,
hold +0.028 ns, die 4,922,092 um², cells 769,870 um², power 41.898 mW,
clock latency 2.33 ns, IR drop 0.086% and 0.087%, coverage 759 of 759
lines and 315 of 315 branches, and the mutant check 29 of 30 of its draw
and 19 of 20 control mutants (survivors 23 and 103, LMX design review,
section 11.4); the released levels catch 30 of 30 and 20 of 20. The
verdicts and worst paths of the nine configurations are in
``r23_signoff.txt``.

.. table:: Function checks beside and in run r23

   ==========================================  ==============================================================
   check                                       result
   ==========================================  ==============================================================
   sign-off coverage, every configuration      759 of 759 lines, 315 of 315 branches
   sign-off mutants, released levels           30 of 30 of the draw, 20 of 20 control
   sign-off mutants, ``lmx_q1k``               29 of 30, 19 of 20 (survivors 23 and 103)
   ``make lockstep``, in the run               passed, both functions, with its test
   ``make enable-mutants``, in the run         passed; in the main checkout on a80bb18's
                                               bench 120 of 151 killed in each function
   ``make txn-compare-q1k``, main checkout     15 runs, 50,531 words, 87,637 beats; its
                                               test 3 of 3 (on 4023420's bench)
   ``make bench-q1k-broken``, main checkout    6 of 6 faulty copies fail
   ==========================================  ==============================================================

``make ci`` took 1,131.9 s on a80bb18 (14 of 14 steps passed) against
1,019.3 s on c4b5d58 (10 of 13 passed: the lock check of its three
sign-off steps fails, since the lock now holds ``lmx_q1k``'s limits, which
c4b5d58 lacks), 11.0% above, both run side by side beside the release run;
unloaded, release 1.5.1's ``make ci`` took 417.3 s. ``lmx_q1k``'s own step,
``ci-signoff-q1k``, took 46 to 56 s. ``.ci/run`` on b90be16 with an empty
home folder passed 14 of 14 steps in 1,328.6 s at the lowest priority
beside the release's sign-off runs.

``make -j4 record SIGNOFF_JOBS=4`` on the copy of the release layouts had
run four of its nine sign-off runs when the session ended it, each SIGNOFF
PASS (``lmx`` 29 passed, ``lmx_eco``, ``lmx_fix1`` and ``lmx_eco_fix1`` 30
passed, ``record`` not applicable as it writes the file); the other five
were cut. ``lmx_q1k``'s rows of ``runs/signoff.csv`` come from run r22's
``--record`` run, and the release's sign-off of ``lmx_q1k`` met them at the
release bars (``0 figures are not in runs/signoff.csv``).
