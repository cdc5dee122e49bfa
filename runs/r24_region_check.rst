.. ===========================================================================
.. r24_region_check.rst: run r24, every level laid out again with the region check mend
.. ===========================================================================

==================================================================================
Run r24: the region check mend, nine configurations laid out again and signed off
==================================================================================

Run
===

The RTL change of commit 36a34d0 (the register file's region check counts
the codeword held in a shared-queue stream's encoder) reaches every level,
so every level was laid out again in the main checkout, from an empty
build folder under ``/var/cache``, with the flow's eight threads:

1. ``make final handoff eco eco-handoff fix fix-handoff eco-fix
   eco-fix-handoff`` and, beside it, ``make q1k``: synthesis to GDS and the
   hand-off views of the base, the ECO revision made from the new base, the
   fixed levels' metal-only patch on each new revision, and ``lmx_q1k``.
   The RTL, constraints and flow files were those of commit 36a34d0 (the
   flow's two comment changes of commit ba4b02d among them; the floorplan
   stage ran again on the changed script and wrote the same database).
2. The same make again after commit 8c567ab (the ECO and metal-only final
   stages read the constraints again on their extraction): the ECO
   revision's final stage and the fixed levels' metal route and final
   stage ran again, since their stamps hold those scripts.
3. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=3
   SIGNOFF_JOBS=5`` at commit 5431218: the nine sign-off runs, three at a
   time, each recording its figures into ``runs/signoff.csv``, then the
   project's checks and reports. Its stages found every layout up to date.
   A first start at commit 36a34d0 was stopped in its first wave of
   sign-off runs, when their design check failed on the design
   descriptions' 13 bench runs (at most 12); 5431218 makes the new case a
   plusarg of the registers run.

Beside the run: ``make ci`` of commits 5431218 and d944ccc side by side,
each from a clean checkout with empty build and home folders, during the
project's checks of step 3; ``.ci/run`` on a clean clone of 5431218 with an
empty home folder, at the lowest priority, during the sign-off runs.

Result
======

The verdict lines of the sign-off runs were::

    SIGNOFF PASS lmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_eco_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_s160_eco_fix1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmx_q1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run, which writes the
figures instead of comparing them. All 73 steps of ``make signoff`` passed: the first 57 (the sign-off runs to ``region-edge-broken``) in that run, and the last 16 (``lmx_q1k``'s checks, ``macro-power``, ``bench-q1k-broken`` and ``txn-compare-q1k``, each with its test) by the same make targets at the same commit in two processes beside it, one after the other in each, so that the run ended within the session; the ``make signoff`` run was stopped as it reached them.

``make ci`` took 1,145.5 s on 5431218 (15 of 15 steps passed) against
999.4 s on d944ccc (14 of 14 passed), 14.6% above, both run side by side
from clean checkouts beside the sign-off's checks; the new step
``ci-early-levels`` took 65 s on an unloaded machine with ``lmx_q1k``'s
placement up to date. ``.ci/run`` on 5431218 with an empty home folder
passed 15 of 15 steps in 2,543 s at the lowest priority beside the
sign-off runs.

.. table:: Function checks of run r24

   ==========================================  ==============================================================
   check                                       result
   ==========================================  ==============================================================
   sign-off coverage, every configuration      759 of 759 lines, 315 of 315 branches
   sign-off mutants, released levels           30 of 30 of the draw, 20 of 20 control
   sign-off mutants, ``lmx_q1k``               29 of 30, 19 of 20 (survivors 23 and 103)
   ``+region_edge``, every description         SLVERR from E-8 to E-3, OKAY from E-2 to E+6, on ``aud0``,
                                               ``aud1`` and ``ctl``, every payload intact
   ``make region-edge-broken``                 the old region check fails on ``lmx`` and ``lmx_q1k`` with a
                                               stale word on each stream; the unchanged RTL passes
   ``make lockstep``                           12 of 12 runs, 316,830 and 316,964 cycles (``+region_edge``
                                               taken out); its test passes
   ``make txn-compare``                        15 runs, 47,326 and 47,194 words, 84,318 and 84,237 beats;
                                               its test 3 of 3
   ``make txn-compare-q1k``                    15 runs, 50,672 words, 87,778 beats against ``lmx_fix1``;
                                               its test 3 of 3
   ``make enable-mutants``                     120 of 151 killed in each function, the 31 survivors of design review 10.4
   ``make bench-q1k-broken``                   6 of 6 faulty copies fail
   ==========================================  ==============================================================

The verdicts and worst paths are in ``r24_signoff.txt``, the clock reports
in ``r24_clock_report.txt`` (base and ECO revision) and
``r24_clock_report_q1k.txt``, and the power by part in ``r24_power.txt``.

.. table:: Layouts of run r24 against release 1.4's (run r18) and run r22's

   ==========================================  ============================  ============================
   figure                                      run r24                       earlier
   ==========================================  ============================  ============================
   base: synthesized cells                     27,756                        27,915 (r18)
   base: placed cells, all cells' area         39,282; 751,276 um²           758,227 um² (r18)
   base: setup at 140 / 160 MHz                +1.188 / +0.296 ns            +1.202 / +0.310 ns (r18)
   base: hold, fast corner                     +0.019 ns                     +0.012 ns (r18)
   base: power at 140 / 160 MHz                33.92 / 38.76 mW              33.80 / 38.63 mW (r18)
   base: global routes' overflow               139 and 162 tracks            153 (r18)
   base: clock report, slow: latest, skew      2.597 ns, 0.527 ns            2.49 ns, 0.550 ns (r18)
   ECO revision against the base               9 added, 11 resized,          7 added, 51 resized,
                                               79 moved; 355 nets            115 moved; 457 nets (r18)
   fixed levels                                20 spare cells rewired,       21 spare cells, 56 nets
                                               52 nets, no cell changed      (r18)
   ``lmx_q1k``: synthesized cells              28,499                        28,680 (r22)
   ``lmx_q1k``: all cells' area                760,829 um²                   769,870 um² (r22)
   ``lmx_q1k``: setup, hold                    +0.373 ns, +0.030 ns          +0.365, +0.028 ns (r22)
   ``lmx_q1k``: power                          40.226 mW                     41.898 mW (r22)
   ``lmx_q1k``: global routes' overflow        5 and 6 tracks                0 and 0 (r22, trial E)
   ``lmx_q1k``: clock report, slow             2.821 ns, 0.429 ns; leads     2.674 ns, 0.362 ns; leads
                                               1.335 to 1.473 ns             1.305 to 1.434 ns (r22)
   ==========================================  ============================  ============================

The RTL change adds three terms to the region check, but synthesis of the
base gave 159 cells fewer than release 1.4's RTL on the same tools (a
checkout of a80bb18 synthesized on this machine gave 27,915, as recorded),
and every later stage differs from release 1.4's layout accordingly; the
floorplan, grid, clock structure and flow settings are unchanged.
``lmx_q1k``'s global routes overflow by 5 and 6 tracks at scattered places
(0.1% of the die above 100% of what detailed routing can fill), where run
r22's netlist on the same floorplan gave none; detailed routing closes
them with no violation, and the floorplan was not tried again. Its clock
tree power is 9.318 mW against run r22's 10.709 mW; the cause was not
traced.

Found on the way: the fixed base level's final timing report put the
``aud0`` and ``aud1`` tready outputs' hold at -0.022 and -0.013 ns, while
the sign-off's slack check read +0.019 ns; the ECO and metal-only final
stages read the constraints before the extraction, so the port budgets'
reference register was picked without wires. Commit 8c567ab reads them
again after the extraction; the fixed base level's report then reads
+0.021 ns. The stages write their database, DEF and parasitics before that
point; the fixed levels' DEF files written before the change were not kept,
so whether the metal route, which ran again, gave the same files was not
checked.
