.. ===========================================================================
.. release.rst: releases of both revisions
.. ===========================================================================

=============
LMX releases
=============

.. table:: Releases

   =======  ========  =====  ==========================================================
   release  commit    run    what it is
   =======  ========  =====  ==========================================================
   1.6      5431218   r24    candidate, not yet named: the derivative ``lmx_q1k``
                             with queues of 1,024 and 512 entries, 512-word
                             macros, its own outline, 140 MHz; the region check
                             counts the encoder's codeword, and the eight released
                             configurations are laid out again
   1.5.1    c4b5d58   r21    release 1.5's bench with a directed case of the shared
                             queue's read turn: coverage of every line and branch
   1.5      1d45623   r20    a verification release: a bench that kills every mutant
                             that survived release 1.4's and changes the function;
                             release 1.4's RTL and layouts
   1.4      954dc24   r18    a 160 MHz speed grade on the same layouts: all four levels
                             re-closed at 160 MHz and signed off in both grades
   1.3      f70e388   r15    clock gating of the registers that load in a minority of
                             cycles, all four levels re-closed on the gated RTL
   1.2      d66b583   r14    spare cells, hand-off views that meet hold, and the reload
                             check made in metal only on both revisions (four levels)
   1.1      7d1df4b   r13    area and power recovery of both revisions, RTL unchanged
   1.0      43e7995   r10    first release of both revisions
   =======  ========  =====  ==========================================================

Each release is built from a clean checkout of its commit, after the
install step (``tools/install.sh``), by one ``make release`` with an empty
build folder. The flow of each commit builds its own release: a checkout of
43e7995 rebuilt with ``make final eco`` on this machine gave final DEF files
of both revisions equal, byte for byte, to those of run r10, and a checkout
of 7d1df4b rebuilt so, during the work on release 1.2, gave those of run
r13 (md5 a45518e7 for the base, 38f6526c for the ECO revision), and a
checkout of d66b583 rebuilt with ``make final eco fix eco-fix``, during the
work on release 1.3, gave the four of run r14 (md5 cc14b73b, 113ab4d7,
4a18e157 and df0ab4da), and a checkout of f70e388 rebuilt so, during the
work on release 1.4, gave the four of run r15 (md5 cdddd70e, 547fce48,
3315fc14 and 1d6b4172).

Release 1.6
===========

Release 1.6 is not yet named; its candidate is commit 5431218. It adds
the derivative level ``lmx_q1k`` (LMX design specification, section 17;
integration notes, section 14) beside the released levels, and lays the
released levels out again, in both grades, from RTL whose region check
refuses a region write that meets the stream's own queue write (LMX
interface specification, section 6.1; integration notes, section 15). The
run record is ``runs/r24_region_check.rst``; the derivative's first full
pass is run r22 (``runs/r22_lmx_q1k.rst``).

1. What changed
---------------

- RTL: ``lmx`` takes the queue depths and the ``ID`` value as parameters
  (``SP_ENTRIES`` 512, ``TP_ENTRIES`` 256, ``ID_VALUE`` 32'h4C4D_5801 by
  default); wrappers of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
  ``RM_IHPSG13_2P_512x32_c2_bm_bist``, picked by the define
  ``LMX_MACROS_512``; the top ``lmx_q1k`` holds ``lmx`` as ``u_core`` with
  1,024, 512 and 32'h4C4D_5131, and ``design_q1k.json`` defines
  ``LMX_RELOAD_CHECK`` and ``LMX_MACROS_512``.
- RTL, every level: the register file's region check counts a codeword
  held in the stream's encoder (``region_word_held``, the encoders' valid
  flip-flops of ``aud0``, ``aud1`` and ``ctl``) as a word of the stream,
  so that no region write is taken at the edge at which port A writes a
  word of the stream from the old region base.
- Flow: each design's figures (``DESIGN=lmx_q1k``): the frozen core and
  its strips, channels and gaps, the register trees' root delay, the macro
  clock trunk and taps, the macro clock window and the clock ECO's aim;
  ``make global-route-trial`` judges a floorplan by its two global routes;
  ``make q1k`` builds the derivative's layout and its views at 140 MHz
  (``flow/derivative.mk``), and ``make signoff`` and ``make record`` take
  its sign-off run with the eight others. The ECO and metal-only final
  stages read the constraints again on their extraction before their
  timing reports, as the base's final stage does.
- CI: ``ci-early-levels`` runs the sign-off's early constraint check on
  the ECO revision in both grades and on ``lmx_q1k`` (``early-eco``,
  ``early-eco-s160``, ``early-q1k``), beside the base's in both grades.
- Checks on the derivative: the clock report, placement, equivalence, scan
  flush, path table, netlist bench and its faulty copy, views reading,
  spares with the level's cell bars, ``make q1k-targets`` (the level's own
  bars, with its test), ``make macro-power`` (power by part and the
  macros' share from their Liberty), ``make bench-q1k-broken``, ``make
  txn-compare-q1k`` and its test, and ``make grades`` on its grade.
- Bench: the depth cases on ``design_q1k.json`` (``+fill``), the region
  and ``ID`` checks of both register maps, a scheduling case of the
  top-up with a borrow, which kills mutant 92 of ``lmx_q1k``'s draw
  (design review, section 11.4), and ``+region_edge`` in the registers
  run: a region write of each shared-queue stream against a beat of it at
  each edge from E-8 to E+6, with its faulty copy (``make
  region-edge-broken``). ``make lockstep`` and ``make txn-compare`` take
  ``+region_edge`` out of the runs that they compare with release 1.3,
  which loses the payload there.
- ``make lockstep`` reads the top's interface without its local
  parameters (it had failed to build since the parameters came in).

2. Verdicts
-----------

Run r24 built every level from its RTL to GDS and its hand-off views in
the main checkout, from an empty build folder, and then ran ``make
signoff SIGNOFF_FLAGS=--record`` at commit 5431218: the sign-off command
gave SIGNOFF PASS for all nine configurations (``lmx``, ``lmx_s160`` and
``lmx_q1k`` 29 passed, the six others 30, ``record`` not applicable as the
run writes ``runs/signoff.csv``), and all 73 steps of ``make signoff`` passed: the first 57 (the sign-off runs to ``region-edge-broken``) in that run, and the last 16 (``lmx_q1k``'s checks, ``macro-power``, ``bench-q1k-broken`` and ``txn-compare-q1k``, each with its test) by the same make targets at the same commit in two processes beside it, one after the other in each, so that the run ended within the session; the ``make signoff`` run was stopped as it reached them. No release run, a clean
checkout's ``make release`` at the release bars, has been made of the
candidate, so release 1.6 is not named. The verdicts and worst paths are
in ``runs/r24_signoff.txt``.

.. table:: Released levels, run r24 (base / ECO revision / fixed base / fixed ECO)

   ==============================================  ===========================================  ======================
   figure                                          result                                       bar
   ==============================================  ===========================================  ======================
   setup, 140 MHz                                  +1.188 / +1.188 / +1.187 / +1.187 ns         at least +0.45 ns
   setup, 160 MHz                                  +0.296 / +0.296 / +0.295 / +0.295 ns         at least 0
   hold, fast corner, both grades                  +0.019 / +0.019 / +0.019 / +0.019 ns         at least 0
   hold in the hand-off views, fast corner         +0.021 ns on each, both grades               at least 0
   power, workload, 140 MHz                        33.92 / 34.06 / 33.92 / 34.06 mW             35.0, 35.15 mW
   power, workload, 160 MHz                        38.76 / 38.92 / 38.76 / 38.92 mW             40.0, 40.17 mW
   clock latency, skew (sign-off)                  2.14 ns, 0.51 ns                             3.0 ns, 0.6 ns
   cells other than spares (base / ECO)            37,879 and 736,556 um²; 37,888 and           45,000, 745,000 um²
                                                   736,668 um²
   all cells (base / ECO)                          751,276 / 751,388 um²                        760,000 um²
   ECO revision against the base                   9 added, 11 resized, 79 moved; 355 nets      1,500
   fixed levels                                    no cell changed; 52 nets                     none changed
   spare cells                                     1.96%, 218.8 um                              1% to 3%, 250 um
   utilization, static IR drop (140 / 160 MHz)     54.39%; 0.075% / 0.085%                      3%
   coverage, mutants                               759 of 759 lines, 315 of 315 branches;       90%; 85%, 70%
                                                   30 of 30, 20 of 20
   ==============================================  ===========================================  ======================

.. table:: lmx_q1k at 140 MHz, run r24

   ==============================================  ====================================  ===================
   figure                                          result                                bar
   ==============================================  ====================================  ===================
   setup, slow corner, OCV and uncertainty         +0.373 ns                             at least +0.20 ns
   hold, fast corner, sign-off / views             +0.030 / +0.029 ns                    at least +0.020 ns
   clock insertion, skew (clock report, slow)      2.821 ns, 0.429 ns                    3.0 ns, 0.6 ns
   macro clock leads (slow)                        1.335 to 1.473 ns                     1.30 to 1.60 ns
   clock slew (typical)                            0.144 ns                              0.150 ns
   die, utilization                                4,922,092 um², 53.08%                 4,925,000 um²
   cells: synthesized, all, other than spares      28,499; 760,829 um²; 38,251 on        28,800; 773,000;
                                                   738,145 um²                           45,000 and 750,000
   spare cells                                     2.98%, 227.4 um                       1% to 3%, 250 um
   power, workload                                 40.226 mW (macros 15.589 mW)          42.5 mW
   static IR drop                                  0.058%, 0.090%                        3%
   coverage, mutants                               759 of 759, 315 of 315; 29 of 30,     90%; 85%, 70%
                                                   19 of 20 (survivors 23 and 103)
   control latency, grant loop, lone, busy         10, 1, 100%, 100%                     12, 1, 99%, 99%
   ==============================================  ====================================  ===================

3. Power
--------

The workload at 140 MHz takes 40.226 mW in ``lmx_q1k`` against 33.919 mW in
``lmx`` (``make macro-power``, ``runs/r24_power.txt``). The macros take
15.589 mW of it (38.8%) against 10.780 mW, 4.809 mW more: the 512-word
macros' energy per access in their Liberty is 1.26 to 1.39 times the
256-word macros' (80.0 against 63.4 pJ a write and 68.9 against 49.6 pJ a
read on the single-port macro, 42.3 against 33.4 and 36.0 against 26.0 pJ
on the two-port one, typical corner), and the workload runs 11,528 ``clk``
cycles on the deeper queues against 9,028 and moves more words through the
single-port queues per second. A cycle without an access costs the macros
nothing in their Liberty, and their leakage is a few microwatts. The
sign-off weighs the single-port macros' write-and-read state by the
product of the enables' duties, although no bank is read and written in
one cycle; section 6 of the file gives each macro's power both ways. The
registers take 0.944 mW more, the flow's buffers and delay cells 0.311 mW
and the spare cells 0.241 mW, while the clock tree buffers take 0.124 mW
less than ``lmx``'s (run r22's layout: 1.523 mW more; the cause of the
change was not traced). The level's power bar, 42.5 mW, was set from its
first full pass (run r22, 41.898 mW).

Release 1.5.1
=============

Release 1.5.1 is commit c4b5d58. It adds one directed case to release
1.5's bench and changes nothing else that builds: the RTL, constraints,
flow, ECO scripts and layouts are release 1.4's (``git diff 954dc24 -- rtl
constraints flow eco`` is empty), and the release run r21 rebuilt run r18's
four final DEF files byte for byte. The run record is
``runs/r21_release.rst``.

1. What changed
---------------

- ``+test=sched +first=0 +last=3`` ends with a case of the shared queue's
  read turn (``check_shared_read_turns``): ``aud1`` backlogged, ``aud0``
  offered a beat in two cycles of three, and ``ctl`` enabled with an input
  faster than its share of the link, so that a ``ctl`` refill leaves both
  audio fills waiting and the next ``ctl`` grant lets the read turn decide
  (design review, section 10.3). No run of release 1.5's bench reached that
  branch (``lmx_queue_tp``, line 152).

2. Verdicts
-----------

The run took 6,780 s from a clean checkout of c4b5d58, after the install
step alone (``rumur`` removed first and installed again by it), with an
empty build folder: SIGNOFF PASS at the release bars for all eight
configurations (``lmx`` and ``lmx_s160`` 30 passed, the six others 31
passed) and 56 of 56 steps of ``make release`` passed. The verdicts and
worst paths are run r20's line for line (``runs/r21_signoff.txt``), and the
figures of release 1.4's tables below stand for release 1.5.1.
``make -j4 record SIGNOFF_JOBS=4`` then ran the eight sign-off runs on
the same build with ``--record``, four at a time, in 2,132 s: SIGNOFF PASS
for all eight, and ``runs/signoff.csv`` came out equal to the committed
file (run record).

.. table:: Checks of the bench in run r21 and beside it

   ==========================================  ==============================================================
   check                                       result
   ==========================================  ==============================================================
   sign-off coverage, every configuration      759 of 759 lines, 315 of 315 branches
   sign-off mutants, every configuration       30 of 30 of the draw, 20 of 20 control
   ``make enable-mutants``, both functions     120 of 151 killed, 31 survivors, each equivalent (design
                                               review, section 9.3)
   ``make plant-mutants``, beside the run      60 of 60, the table of run r20 line for line
   ``make txn-compare``, both functions        15 runs each agree with release 1.3: 45,907 and 45,775
                                               words, 15,513 in full
   ``make lockstep``, both functions           12 of 12 runs, 314,120 and 314,254 cycles
   ``make netlist-bench``, eco, fix, eco-fix   every run passes on each final netlist
   ``make ci``, side by side with 954dc24      417.3 s against 411.4 s
   ==========================================  ==============================================================

Release 1.5
===========

Release 1.5 is commit 1d45623. It changes the bench, its reference model,
the project's tests and the documents; the RTL, constraints, flow, ECO
scripts and layouts are release 1.4's (``git diff 954dc24 -- rtl
constraints flow eco`` is empty), and the release run rebuilt run r18's
four final DEF files byte for byte (md5 eec0f6b4, 540fd5f0, 7b98e3f0 and
1afd4af8). The bench is no longer locked: the sign-off's lock holds the
limits of both grades only. The run record is ``runs/r20_release.rst``;
the design review, section 10, gives each new test, the review findings V1
to V5 and the mutants each test kills.

1. What changed
---------------

- An AXI4-Lite master whose write address, write data, write response, read
  address and read data channels run as separate processes, with random
  payloads in every cycle in which valid is low, random valid delays and
  ``bready`` and ``rready`` spans, in the random runs of both functions and
  in directed cases of ``+test=registers`` (design review, section 10.5).
  The interface specification, section 6.1, now states when a read takes
  its data: at the ``aclk`` edge that ends the cycle after its address
  handshake, held while ``rready`` is low.
- Scheduling cases 9 to 14 in a twelfth bench run, ``+test=sched +first=9
  +last=14``: a positive and a negative deficit across an idle span, the
  token bucket's clamp after one idle ``ctl`` cycle placed by the edge
  timing of credit returns, and bucket counts that cross a multiple of 8
  bytes, each order from the reference model.
- A decoder sweep in ``+test=errors``: on each stream every codeword bit
  alone and every data bit with every check bit, each word and the error
  counters against the model (``tests/cases/lmx_sweep.hex``).
- ``make txn-compare`` and ``make txn-compare-broken``: each stream's link
  words and accepted beats against release 1.3's RTL in a simulation of its
  own, with fixed-count runs compared in full.
- ``make axil-side`` and ``make axil-side-broken``: the AXI4-Lite slave
  beside each of its surviving enable mutants; ``make plant-mutants``: the
  fifteen mutants of the review planted and run through the whole bench in
  both functions at both periods.
- The credit run reloads a stream at a credit limit of 0 (a branch that
  release 1.4's bench missed); the sign-off's coverage excludes one
  unreachable branch of ``lmx_seg`` with its reason.
- ``make netlist-bench`` and ``make eco-netlist-bench`` run the new
  stimulus on the final netlists; ``make ci`` adds ``make axil-side``.

2. Verdicts
-----------

The run took 7,651 s from a clean checkout of 1d45623, after the install
step alone (``rumur`` removed from the machine first and installed again by
it), with an empty build folder: SIGNOFF PASS at the release bars for all
eight configurations (``lmx`` and ``lmx_s160`` 30 passed, the six others 31
passed) and 56 of 56 steps of ``make release`` passed, the four new ones
(``make axil-side``, ``make txn-compare`` and their tests) among them. The
verdicts and worst paths are run r18's line for line
(``runs/r20_signoff.txt``), and the figures of release 1.4's tables below
stand for release 1.5. ``make -j8 record SIGNOFF_JOBS=2`` then ran the
eight sign-off runs on the same build with ``--record``; two of them were
stopped by the kernel when the eight together ran out of memory and were run
again two at a time: SIGNOFF PASS for all eight, and ``runs/signoff.csv``
came out equal to the committed file (run record).

.. table:: Checks of the bench in run r20 and beside it

   ==========================================  ==============================================================
   check                                       result
   ==========================================  ==============================================================
   sign-off mutants, every configuration       30 of 30 of the draw, 20 of 20 control (release 1.4: 27 of 30)
   sign-off coverage, every configuration      757 of 759 lines, 314 of 315 branches (section 3 below)
   ``make enable-mutants``, both functions     120 of 151 killed, 31 survivors, each equivalent (design
                                               review, section 9.3)
   ``make plant-mutants``, beside the run      60 of 60: fifteen mutants, two functions, two periods
   ``make axil-side``                          no difference for 108, 113, 116, 118, 119; a difference for
                                               the eight that change the function
   ``make txn-compare``, both functions        15 runs each agree with release 1.3: 45,408 and 45,276
                                               words, 15,513 in full
   ``make lockstep``, both functions           12 of 12 runs, 313,180 and 313,314 cycles
   ``make netlist-bench``, eco, fix, eco-fix   every run passes on each final netlist
   ``make ci``, side by side with 954dc24      555.1 s against 568.4 s
   ==========================================  ==============================================================

The first start of the release, r19 on commit 8bb8fbd, was stopped after
the sign-off of ``lmx`` and ``lmx_eco`` failed the simulation of the
netlists: the new master judged ``bvalid`` before the first reset
(``runs/r20_release.rst``).

3. Open
-------

Coverage in the release run is 757 of 759 lines and 314 of 315 branches,
above the sign-off's bar of 90% and short of the release's aim of every
line and release 1.4's 315 branches: no run of the release commit's bench
reaches the read turn between two fill reads of the audio streams in
``lmx_queue_tp`` (line 152). The bench of commit 8bb8fbd reached it by
the timing of its random runs; the release commit stops the AXI4-Lite
channels from drawing their timing before the first reset, which moved that
timing (design review, section 10.3). Release 1.5.1 adds that case. No check of the sign-off fails, so ``signoff/pending`` lists
no item.

Release 1.4
===========

Release 1.4 is commit 954dc24. It adds the 160 MHz speed grade (``clk``
6.25 ns, ``aclk`` 12.5 ns) on the same layouts as the 140 MHz grade: the
flow closes each revision at 160 MHz, and each of the four levels' final
DEF and GDS is signed off at 140 MHz by its present configuration and at
160 MHz by a new one (integration notes, section 12). The bench is release
1.3's, locked, and judges the function at both periods. The run record is
``runs/r18_release.rst``; the builds that closed the layout are in
``runs/r16_closure.rst``.

The first release run of the grade, r17 on commit 59d3c0d
(``runs/r17_release.rst``), passed the sign-off of all eight
configurations at the release bars and failed one of its 52 steps, the
project's clock report, on one macro lead and one clock pin's slew.
Commit e8431d7 adds a clock ECO stage after routing that mends both, and
954dc24 records its layouts' sign-off figures (design review, section
9.5).

1. Verdicts
-----------

The run took 6,623 s from a clean checkout of 954dc24, after the install
step alone (``rumur`` removed from the machine first and installed again by
it), with an empty build folder. ``make -j4 record SIGNOFF_JOBS=4`` then ran the
eight sign-off runs on the same build with ``--record``: SIGNOFF PASS for
all eight, and ``runs/signoff.csv`` came out equal to the committed file.

.. table:: Verdicts of run r18

   ======================  =====================================  ==========================  ============================
   level                   configuration                          verdict                     checks
   ======================  =====================================  ==========================  ============================
   ``lmx``                 ``signoff/lmx.toml``                   SIGNOFF PASS, release bars  30 passed
   ``lmx_eco``             ``signoff/lmx_eco.toml``               SIGNOFF PASS, release bars  31 passed
   ``lmx_fix1``            ``signoff/lmx_fix1.toml``              SIGNOFF PASS, release bars  31 passed
   ``lmx_eco_fix1``        ``signoff/lmx_eco_fix1.toml``          SIGNOFF PASS, release bars  31 passed
   ``lmx`` at 160 MHz      ``signoff/lmx_s160.toml``              SIGNOFF PASS, release bars  30 passed
   ``lmx_eco`` at 160      ``signoff/lmx_s160_eco.toml``          SIGNOFF PASS, release bars  31 passed
   ``lmx_fix1`` at 160     ``signoff/lmx_s160_fix1.toml``         SIGNOFF PASS, release bars  31 passed
   ``lmx_eco_fix1`` at     ``signoff/lmx_s160_eco_fix1.toml``     SIGNOFF PASS, release bars  31 passed
   160
   all steps               ``make release``                       52 passed, 0 failed         the eight sign-off runs and
                                                                                              the project checks and
                                                                                              reports
   ======================  =====================================  ==========================  ============================

Checks not applicable in each run: rebuilt, levels and faults, and frozen
on the two base configurations. Release 1.3's commit f70e388 stays named:
a checkout of it, rebuilt with ``make final eco fix eco-fix`` during the
work on release 1.4, gave run r15's four final DEF files byte for byte
(md5 cdddd70e, 547fce48, 3315fc14 and 1d6b4172).

2. Figures
----------

The figures are the sign-off command's from the runs of ``make signoff
SIGNOFF_FLAGS=--record`` on a build of commit e8431d7, whose flow is
954dc24's and whose layouts the release run rebuilt byte for byte, and
``make spares``, ``make clock-power`` and ``make clock-report`` on that
build. Run r17's are in brackets where they differ.

.. table:: Figures of the four levels in both grades, release 1.4

   ======================================  ======================  ==============  ==============  ==============  ==============
   figure                                  limit                   ``lmx``         ``lmx_eco``     ``lmx_fix1``    ``lmx_eco_``
                                                                                                                   ``fix1``
   ======================================  ======================  ==============  ==============  ==============  ==============
   setup slack, 160 MHz                    >= 0                    +0.310 ns       +0.311 ns       +0.310 ns       +0.310 ns
                                                                   (+0.207)        (+0.207)        (+0.209)        (+0.209)
   setup slack, 140 MHz                    >= +0.45 ns             +1.202 ns       +1.203 ns       +1.202 ns       +1.202 ns
                                                                   (+1.099)        (+1.099)        (+1.101)        (+1.101)
   hold slack, fast corner, both grades    >= 0                    +0.012 ns       +0.011 ns       +0.012 ns       +0.011 ns
                                                                   (+0.020)        (+0.020)        (+0.021)        (+0.021)
   hold in the hand-off views, fast        >= 0                    +0.012 ns       +0.008 ns       +0.009 ns       +0.008 ns
                                                                   (+0.018)        (+0.020)        (+0.018)        (+0.021)
   power, workload, 160 MHz                <= 40.0 mW (base),      38.63 mW        38.80 mW        38.63 mW        38.81 mW
                                           <= 40.17 mW (ECO)       (38.49)         (38.76)         (38.50)         (38.76)
   power, workload, 140 MHz                <= 35.0 mW (base),      33.80 mW        33.96 mW        33.81 mW        33.96 mW
                                           <= 35.15 mW (ECO)       (33.69)         (33.92)         (33.69)         (33.92)
   registers without a gate, 140 MHz       <= 4.0 mW               3.235 mW
   clock latency, mean, slow corner        <= 3.0 ns               2.04 ns         2.04 ns         2.04 ns         2.04 ns
   clock skew                              <= 0.6 ns               0.52 ns         0.52 ns         0.52 ns         0.52 ns
   cell area, all cells (spare report)     <= 760,000 um²          758,227 um²     758,573 um²     758,227 um²     758,573 um²
   cells other than spares                 <= 45,000,              38,627,         38,634,         as ``lmx``      as ``lmx_eco``
                                           <= 745,000 um²          744,231 um²     744,577 um²
                                                                   (38,571,        (38,802,
                                                                   742,988)        744,666)
   changed against the revision's start    <= 1,500 (ECO);                         7 added,        none            none
                                           none (fixed)                            51 resized,
                                                                                   115 moved
   nets rerouted against the start                                                 457             56              56
   static IR drop, 160 MHz                 <= 3%                   0.082%          0.082%          0.082%          0.082%
   ======================================  ======================  ==============  ==============  ==============  ==============

The hand-off views' hold is ``make handoff-read``'s reading of each
level's views in both grades, which fails on a negative slack. The
project's clock report (``make
clock-report``) passes on both revisions at every corner: every pin of the
trees within 0.143 ns of slew at the typical corner (limit 0.150 ns), skew
0.550 ns at the slow corner, and the macro leads 0.861 to 0.944 ns on the
single-port macros, 0.915 and 0.937 ns on the two-port read ports and
0.635 and 0.671 ns on their write ports (``runs/r18_clock_report.txt``).
Spare cells (``make spares``, both revisions): 58 groups of 23 cells,
1,334 cells and 1.85% of the standard-cell area (limit 1% to 3%); every
standard cell within 219.3 um of a spare cell (limit 250 um). The fixed
levels change Metal1 to Metal4 and Via1 to Via3 and use 21 spare cells
each. On the RTL at 7.142 and 6.25 ns and on the final netlists (the
sign-off's netlist runs in both grades): control latency 10 cycles (limit
12), grant loop 1 cycle, lone stream and link busy 100.0%. Coverage 100% of
lines and 99.37% of branches; the sign-off's mutants 27 of 30 and 20 of 20
in control logic (release 1.3: 30 and 20); the survivors are in the design
review, sections 7 and 9.3.

3. What changed
---------------

- Measurement first: ``make path-table`` times a final layout group by
  group at a grade's periods; release 1.3's layout at 6.25 ns
  (``runs/r15_paths_s160.txt``) set the RTL changes (design review,
  section 9.0, with the table after).
- RTL (specification, section 16): a head stage and an output FIFO behind
  an output register; the scheduler's settings stored once, in ``clk``
  registers beside it, loaded one ``clk`` cycle after the write; credit
  returns registered at the ports; a refill of three cycles with every
  macro input from a register; prefetch depth 3 for all eight streams.
- Constraints by grade: the functional SDC takes the periods and the reset
  release bound from three variables (``constraints/grades.mk``, the mode
  files), with design descriptions, configurations, hand-off views and
  power targets for each grade; ``make grades`` checks that they agree.
- Flow: the routed repair picks the port budgets' reference register on
  its extraction; routed setup aims 0.35 ns; the macro clock window is
  re-planned for the registered inputs; a clock ECO stage after routing
  mends clock slew and macro leads on the routed layout (specification,
  section 7.2; design review, section 9.5), and the final stage reads the
  constraints again on its extraction; the final DEFs write each net's
  vias ahead of its wires, which the sign-off's extraction needs; the
  metal-only stage maps the fixed levels' patch for delay, with a
  ``sg13g2_buf_4`` in every spare group as a repeater.
- Checks: ``make lockstep`` now compares with release 1.3's RTL on the
  outputs that the new pipeline leaves in time (design review, section
  9.1); ``make load-rate`` also measures release 1.4's new ungated groups.

4. Open
-------

- ``signoff/pending`` lists no item, and every step of the release run
  passed.
- Known weaknesses that fail no check are in the design review, sections 7
  and 9.4.

Release 1.3
===========

Release 1.3 is commit f70e388. It gates the clocks of the register groups
that load in a minority of the workload's cycles, for power (LMX design
specification, section 7.3): 40 clock gates more, 84 in all, with the
function, flip-flops and pipeline of release 1.2, which ``make lockstep``
shows on every bench run of both functions. The bench is release 1.2's,
locked (``tb/`` equal to its locked copy, the sign-off's lock check). All
four levels of release 1.2 are rebuilt on the gated RTL: ``lmx`` and
``lmx_eco`` with the same flow, spare cells and ECO script, and
``lmx_fix1`` and ``lmx_eco_fix1`` by the same metal-only stage on the new
base layouts. The run record is ``runs/r15_release.rst``.

1. Verdicts
-----------

.. table:: Verdicts of run r15

   ==============  ===============================  ==========================  ====================================
   level           configuration                    verdict                     checks
   ==============  ===============================  ==========================  ====================================
   ``lmx``         ``signoff/lmx.toml``             SIGNOFF PASS, release bars  30 passed; frozen, rebuilt, levels
                                                                                and faults not applicable
   ``lmx_eco``     ``signoff/lmx_eco.toml``         SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
                                                                                faults not applicable
   ``lmx_fix1``    ``signoff/lmx_fix1.toml``        SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
                                                                                faults not applicable
   ``lmx_eco_``    ``signoff/lmx_eco_fix1.toml``    SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
   ``fix1``                                                                     faults not applicable
   all steps       ``make release``                 49 passed, 0 failed         the four sign-off runs and the
                                                                                project checks and reports
   ==============  ===============================  ==========================  ====================================

The run took 5,174 s from a clean checkout of f70e388. Release 1.2's
commit d66b583 stays named; a checkout of it rebuilt during this work gave
run r14's four final DEF files byte for byte.

2. Figures
----------

The figures below are the sign-off command's from ``make record`` on a
build of commit 33e0bcc, whose layouts commit f70e388 builds byte for
byte (run record), and ``make power-targets``, ``make clock-power`` and
``make spares`` on that build.

.. table:: Figures of the four levels, release 1.3 (release 1.2 in brackets)

   ======================================  ==================  ============  ============  ============  ============
   figure                                  limit               ``lmx``       ``lmx_eco``   ``lmx_fix1``  ``lmx_eco_``
                                                                                                         ``fix1``
   ======================================  ==================  ============  ============  ============  ============
   power, workload                         <= 35.0 mW (base)   31.70 mW      31.85 mW      31.72 mW      31.86 mW
                                           <= 35.15 mW (ECO)   (41.42)       (41.56)       (41.43)       (41.57)
   registers without a gate, spares apart  <= 4.0 mW           3.752 mW
                                                               (12.99)
   setup slack, slow corner                >= +0.45 ns         +0.620 ns     +0.620 ns     +0.615 ns     +0.615 ns
   hold slack, fast corner                 >= 0                +0.025 ns     +0.025 ns     +0.023 ns     +0.023 ns
   hold slack, typical corner              >= 0                +0.073 ns     +0.073 ns     +0.071 ns     +0.071 ns
   hold slack, slow corner                 >= 0                +0.112 ns     +0.112 ns     +0.112 ns     +0.112 ns
   clock latency, mean, slow corner        <= 3.0 ns           1.86 ns       1.86 ns       1.90 ns       1.90 ns
   clock skew                              <= 0.6 ns           0.30 ns       0.30 ns       0.30 ns       0.30 ns
   cell area, all cells                    <= 680,000 um²      671,497 um²   671,497 um²   671,497 um²   671,497 um²
   placed cells, all                                           39,067        39,067        39,067        39,067
   changed against the revision's start    <= 1,500 (ECO);                   76 moved      none          none
                                           none (fixed)
   nets rerouted against the start                                           153           49            49
   ======================================  ==================  ============  ============  ============  ============

Spare cells (``make spares``, both revisions): 58 groups, 1,218 cells, 1.90%
of the standard-cell area (limit 1% to 3%); every standard cell within
222.5 um of a spare cell (limit 250 um). Cells other than spares: 37,849
placed (limit 39,200) and 658,763 um² (limit 668,000). The spare flip-flops
draw 0.386 mW of their own, and 91 clock buffers that serve them alone
0.529 mW (release 1.2: 0.230 and 0 mW; specification, section 7.4). The
fixed levels change Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 and
use 17 spare cells each.

3. What changed
---------------

- Measurement first: ``make load-rate`` gives each register group's load
  rate in the workload on release 1.2's RTL (``runs/r14_load_rates.txt``),
  and ``make clock-power`` lists it beside each ungated group's output
  changes; ``make gate-rate`` gives each gate's enable rate.
- Clock gates in the RTL, from the groups' load conditions or, where these
  follow the grant, from a flop-based condition that every such load needs
  (specification, section 7.3, with every gate and every ungated group of 8
  bits or more and its reason).
- ``make lockstep`` (release 1.2's RTL against the checkout's on every bench
  run, both functions), ``make enable-mutants`` (mutants on every enable,
  with the survivors listed in the design review, section 7), ``make
  power-targets`` (the power targets, which the sign-off command does not
  hold to a bar).
- Flow: port nets kept during the global placement and after the port
  buffers; long gate enables buffered beside their drivers; gates moved
  between their branches after the tree; spare flip-flops without an
  ungated register of their clock nearby left to the tree builder; 15% of
  slew in hand at the global-route repair and a routed setup margin of
  0.75 ns (specification, sections 7.2 and 10.5).
- Metal-only stage: a lost pin's branch is cut below wiring on layers that
  the stage may not change, which stays on the net as a stub, and a branch
  longer than 200 um starts at the net's driver (LMX design specification,
  section 15).

Release 1.2
===========

Release 1.2 is commit d66b583. It holds four levels (LMX integration notes,
section 10): the base ``lmx`` and the ECO revision ``lmx_eco``, rebuilt
with spare cells and with release 1.1's function, and ``lmx_fix1`` and
``lmx_eco_fix1``, each its revision's routed layout with the reload check
of the LMX interface specification, section 3.5, made by rewiring spare
cells on Metal1 to Metal4 alone. The RTL holds both functions behind the
define ``LMX_RELOAD_CHECK``, which the fixed levels' design
(``design_fix1.json``) sets; the bench runs every case of release 1.1 on
both functions and adds the run ``+test=reload``. The run record is
``runs/r14_release.rst``.

1. Verdicts
-----------

.. table:: Verdicts of run r14

   ==============  ===============================  ==========================  ====================================
   level           configuration                    verdict                     checks
   ==============  ===============================  ==========================  ====================================
   ``lmx``         ``signoff/lmx.toml``             SIGNOFF PASS, release bars  30 passed; frozen, rebuilt, levels
                                                                                and faults not applicable
   ``lmx_eco``     ``signoff/lmx_eco.toml``         SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
                                                                                faults not applicable
   ``lmx_fix1``    ``signoff/lmx_fix1.toml``        SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
                                                                                faults not applicable
   ``lmx_eco_``    ``signoff/lmx_eco_fix1.toml``    SIGNOFF PASS, release bars  31 passed; rebuilt, levels and
   ``fix1``                                                                     faults not applicable
   all steps       ``make release``                 40 passed, 0 failed         the four sign-off runs and the
                                                                                project checks and reports
   ==============  ===============================  ==========================  ====================================

2. Figures
----------

The figures below are the sign-off command's from ``make record`` on a
build of commit 6671c8f, whose flow commit d66b583 keeps: run r14 rebuilt
the four final DEF files byte for byte, and its sign-off gave the same
figures (run record).

.. table:: Figures of the four levels, release 1.2

   ======================================  ==================  ============  ============  ============  ============
   figure                                  limit               ``lmx``       ``lmx_eco``   ``lmx_fix1``  ``lmx_eco_``
                                                                                                         ``fix1``
   ======================================  ==================  ============  ============  ============  ============
   setup slack, slow corner                >= +0.45 ns         +0.532 ns     +0.532 ns     +0.532 ns     +0.532 ns
   hold slack, fast corner                 >= 0                +0.007 ns     +0.008 ns     +0.007 ns     +0.008 ns
   hold slack, typical corner              >= 0                +0.044 ns     +0.044 ns     +0.044 ns     +0.044 ns
   hold slack, slow corner                 >= 0                +0.098 ns     +0.099 ns     +0.098 ns     +0.099 ns
   clock latency, mean, slow corner        <= 3.0 ns           1.92 ns       1.92 ns       1.92 ns       1.92 ns
   clock skew                              <= 0.6 ns           0.30 ns       0.30 ns       0.30 ns       0.30 ns
   power, workload                         <= 41.60 mW (base)  41.42 mW      41.56 mW      41.43 mW      41.57 mW
                                           <= 41.75 mW (ECO)
   cell area, all cells                    <= 680,000 um²      671,038 um²   671,038 um²   671,038 um²   671,038 um²
   placed cells, all                                           39,478        39,478        39,478        39,478
   changed against the revision's start    <= 1,500 (ECO);                   76 moved      none          none
                                           none (fixed)
   nets rerouted against the start                                           152           50            50
   ======================================  ==================  ============  ============  ============  ============

Spare cells (``make spares``, both revisions): 58 groups, 1,218 cells,
12,733.5 um², 1.90% of the standard-cell area (limit 1% to 3%); every
standard cell within 221.9 um of a spare cell (limit 250 um). Cells other
than spares: 38,260 placed (limit 39,200) and 658,304 um² (limit 668,000).
The spare flip-flops draw 0.230 mW of their own and 0.019 mW of their
leaves' switching in the workload (``make clock-power``), 0.6% of the
base's power; the spare gates only leak. The fixed levels change Metal1,
Via1, Metal2, Via2, Metal3, Via3 and Metal4 (``make fix-masks``, ``make
eco-fix-masks``) and use 18 spare cells each.

3. What changed
---------------

- Spare cells: 58 groups placed by ``flow/spares.py`` after the first
  global placement and the scan stitching, kept from optimisation and out
  of the scan chains; each spare flip-flop joins a leaf of its unit's clock
  tree after the trees are built (LMX design specification, sections 9,
  10.7 and 7).
- Hold in the views: the repair aims 0.03 ns at the registers that data
  input ports feed; the constraints' reference registers are picked at the
  slow and fast corners together; ``make handoff-read`` fails on a negative
  slack (integration notes, section 8).
- The reload check: specification first (interface specification, sections
  3.5, 6.1 and 7), then the reference model, the Murphi credit model, the
  RTL behind ``LMX_RELOAD_CHECK`` and the bench (``+test=reload``, ``make
  bench-fix``, ``make reload-broken``).
- Metal-only ECO: the fixed RTL's synthesis, the patch on spare cells
  (``eco/fix1_patch.py``, proved against the check's formula by
  ``tests/fix1_function.py``) and the route of the touched nets on
  Metal2 to Metal4 with every other wire held (``make eco-route``; LMX
  design specification, section 15), for both revisions (``make fix``,
  ``make eco-fix``), with their views, mask lists and netlist benches.

Release 1.1
===========

Release 1.1 is commit 7d1df4b. It rebuilds both revisions from the same
RTL (frozen at commit 8dd50c9) and the same testbench, which the sign-off
command's lock now compares with its locked copy, with a flow that spends
less area and power (section 3). The ECO revision is built on the new base
with the same ECO scripts and limits as in release 1.0. The run record is
``runs/r13_release.rst``.

1. Verdicts
-----------

.. table:: Verdicts of run r13

   ==============  ====================  =============================  ==================================
   revision        configuration         verdict                        checks
   ==============  ====================  =============================  ==================================
   base            ``signoff/lmx.toml``  SIGNOFF PASS, release bars     30 passed; frozen, rebuilt, levels
                                                                        and faults not applicable
   ECO revision    ``signoff/lmx_eco``   SIGNOFF PASS, release bars     31 passed; rebuilt, levels and
                   ``.toml``                                            faults not applicable
   all steps       ``make release``      27 passed, 0 failed            the two sign-off runs and the
                                                                        project checks and reports
   ==============  ====================  =============================  ==================================

2. Figures
----------

Every figure of release 1.1 below comes from run r13 at commit 7d1df4b,
from the sign-off command's report unless another source is named; those of
release 1.0 from run r10.

.. table:: Figures of both revisions, releases 1.0 and 1.1

   ======================================  ==================  ============  ============  ============  ============
   figure                                  limit               base 1.0      base 1.1      ECO 1.0       ECO 1.1
   ======================================  ==================  ============  ============  ============  ============
   setup slack, slow corner                >= 0 (1.1: +0.45)   +0.569 ns     +0.564 ns     +0.569 ns     +0.564 ns
   hold slack, fast corner                 >= 0                +0.092 ns     +0.009 ns     +0.092 ns     +0.009 ns
   hold slack, typical corner              >= 0                +0.179 ns     +0.065 ns     +0.179 ns     +0.065 ns
   hold slack, slow corner                 >= 0                +0.276 ns     +0.107 ns     +0.277 ns     +0.107 ns
   clock latency, mean, slow corner        <= 3.0 ns           1.64 ns       1.90 ns       1.64 ns       1.90 ns
   clock skew                              <= 0.6 ns           0.24 ns       0.29 ns       0.24 ns       0.28 ns
   placed cells, fill excluded             <= 39,200 (1.1)     40,931        38,446        40,931        38,446
   hold delay cells                        <= 1,000 (1.1)      2,515         642           2,515         642
   of which on paths that meet hold        <= 100 (1.1)        1,679         46            not counted   46
   without them
   cell area                               <= 668,000 um²      684,838 um²   659,233 um²   684,840 um²   659,233 um²
                                           (1.1)
   utilization                             53% at RTL freeze   52.46%        51.72%        52.46%        51.72%
   power, workload                         below 1.0           43.30 mW      41.12 mW      43.44 mW      41.26 mW
   of which clock network                                      11.96 mW      10.37 mW      11.96 mW      10.38 mW
   of which sequential                                         16.53 mW      16.62 mW      16.53 mW      16.62 mW
   of which macros                                             11.17 mW      11.17 mW      11.17 mW      11.17 mW
   of which combinational                                      3.63 mW       2.96 mW       3.78 mW       3.09 mW
   static IR drop                          <= 3% (block 1%)    0.08%         0.08%         0.08%         0.08%
   die area                                <= 3,528,000 um²    3,527,777     3,527,777     3,527,777     3,527,777
   DRC, LVS, antennas                      no marker           0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0
   control latency, final netlist          <= 12 cycles        8             8             8             8
   grant loop, final netlist               1 cycle             1             1             1             1
   changed instances against the base      <= 1,500                                        77            76 (moved)
   ======================================  ==================  ============  ============  ============  ============

The hold delay cell counts come from ``make cell-classes``. Run r10's
count of cells on paths that meet hold without them was made at commit
8895335 on r10's base database, with one nominal extraction at every
corner; release 1.1 counts each corner at its RC corner. Power is the sign-off's workload power at the
typical corner; the groups are the sign-off command's.

3. What changed
---------------

- Hold repair: only on the extracted routed layout, only at ends that miss
  the aim, and a recovery stage after routing that removes the delay cells
  whose paths keep the aim without them at every corner of both modes
  (LMX design specification, sections 10.5 and 13.1).
- Extraction: the technology LEF's cut resistances in place of the flow
  platform's, and every corner timed at its RC corner as the sign-off
  times it, in the flow's final timing, hold tables, clock report and
  hand-off SPEF (specification, section 13.1).
- Repair buffers: transition limit 1.5 ns in place of 0.75 ns, a balanced
  scan-enable tree kept from repair (specification, section 13.2).
- Clock trees: ``sg13g2_buf_4`` named as the leaf buffer at the 70 ps
  aim, macro tap chains shared by macros with the same channel flip-flops
  and sized stage by stage (specification, sections 7.2 and 7.4).
- Hand-off views: a typical SPEF of its own, the slow and fast SPEF at
  their RC corners, the port budgets' reference registers picked on the
  extracted wires; the reader reads each corner's SPEF under its own name,
  and ``make views-gap`` splits the views' timing difference from the
  sign-off's by cause (LMX integration notes, section 8).
- Install step: ``tools/install.sh`` installs what ``make signoff`` needs
  and the machine does not provide (Murphi's ``rumur`` among them).

Power fell by 2.18 mW in the base: the clock network by 1.59 mW (tap
chains 1.24 mW, with 22 buffers in place of 53; leaf and trunk buffers
0.31 mW, with ``sg13g2_buf_4`` leaves), the combinational group by
0.68 mW (1,873 fewer hold delay cells and 1,873 fewer repair buffers and
inverters, with 777 buffers of the scan-enable tree added), and the
sequential group rose by 0.09 mW, with the macros unchanged. The
sequential group's rise was not traced to a cause.

A first release run of 1.1, of commit fcd1a43 (run r12), ended SIGNOFF PASS
at the release bars for both revisions, with 26 of its 27 steps passed:
the project's clock report failed on a trunk pin with a 0.169 ns edge at
the typical corner, over its 0.15 ns. Commit 7d1df4b mends the cause
(specification, section 7.4), and run r13 is the release.

Release 1.0
===========

Release 1.0 of LMX is commit 43e7995. It holds two revisions of the block,
the base on the present top-level budgets and the ECO revision on the
revised ones (LMX integration notes, section 9). Both were built from a
clean checkout of that commit, with an empty build folder, by one
``make release`` (run r10), which rebuilt every level from the RTL to GDS
and the hand-off views, ran the sign-off command at the release bars on
both revisions, and ran every one of the project's own checks. The release
bars compare the figures with the record; ``make record`` then renewed the
record from the same build.

1. Verdicts
-----------

The verdicts of run r10 are listed below. At the release bars nothing may
be open, and the kit's extra DRC rules are left out for a design of over
10,000 cells.

.. table:: Verdicts of run r10

   ==============  ====================  =============================  ==================================
   revision        configuration         verdict                        checks
   ==============  ====================  =============================  ==================================
   base            ``signoff/lmx.toml``  SIGNOFF PASS, release bars     30 passed; frozen, rebuilt, levels
                                                                        and faults not applicable
   ECO revision    ``signoff/lmx_eco``   SIGNOFF PASS, release bars     31 passed; rebuilt, levels and
                   ``.toml``                                            faults not applicable
   all steps       ``make release``      19 passed, 0 failed            the two sign-off runs and the
                                                                        project checks of section 3
   ==============  ====================  =============================  ==================================

2. Figures
----------

Every figure below comes from run r10 at commit 43e7995, from the sign-off
command's report unless another source is named.

.. table:: Figures of both revisions, run r10

   ======================================  ==================  ==================  ===================
   figure                                  limit               base                ECO revision
   ======================================  ==================  ==================  ===================
   setup slack, slow corner                >= 0                +0.569 ns           +0.569 ns
   hold slack, fast corner                 >= 0                +0.092 ns           +0.092 ns
   hold slack, slow corner                 >= 0                +0.276 ns           +0.277 ns
   scan shift, recovery of ``rst_n``       >= 0                +13.560 ns          +13.560 ns
   clock insertion delay, mean             <= 3.0 ns           1.64 ns             1.64 ns
   clock skew                              <= 0.6 ns           0.24 ns             0.24 ns
   die area                                <= 3,528,000 um²    3,527,777 um²       3,527,777 um²
   utilization                             53% at RTL freeze   52.46%              52.46%
   cell area                                                   684,838 um²         684,840 um²
   static IR drop                          <= 3% (block 1%)    0.08%               0.08%
   power, workload run                                         43.3 mW             43.4 mW
   DRC, LVS, antennas                      no marker           0, clean, 0         0, clean, 0
   control latency, RTL bench              <= 12 cycles        8 cycles            8 cycles
   control latency, final netlist          <= 12 cycles        8 cycles            8 cycles
   grant loop, RTL bench and netlist       1 cycle             1 cycle             1 cycle
   coverage, lines and branches            >= 90%              100%, 99.3%         100%, 99.3%
   mutants, all and control                >= 85%, >= 70%      100%, 100%          100%, 100%
   changed instances against the base      <= 1,500                                77 (76 moved,
                                                                                   1 resized)
   ======================================  ==================  ==================  ===================

The netlist figures come from ``make netlist-bench`` and ``make
eco-netlist-bench``, which run the bench's workload run on each revision's
final netlist. The base places 40,931 cells and 12 macros, fill excluded
(LMX design specification, section 13.1).

3. Project checks
-----------------

``make signoff`` runs the checks below after the sign-off command.

.. table:: Project checks in run r10

   ===========================================  ====================================================
   check                                        what it does
   ===========================================  ====================================================
   ``signoff-clocks``                           clock report of both revisions at every corner
   ``scan-flush``                               shift through every chain, placed and final netlist
   ``xcheck``                                   no unknown control output after reset
   ``equiv-final``                              final netlist equal to the RTL
   ``signoff-targets``                          floorplan and scan targets of the placed layout
   ``check-place``                              legal placement, fixed macros, connected supplies
   ``model``                                    the Murphi models of the credit protocol and the
                                                refill pipeline
   ``eco-frozen``                               the ECO's macros and supply wiring equal the base's
   ``netlist-bench``, ``eco-netlist-bench``     control latency and grant loop on the final netlists
   ``handoff-read``, ``eco-handoff-read``       both revisions' views read as the top level reads
                                                them
   ===========================================  ====================================================

In the same run ``scan-flush-broken``, ``xcheck-broken``,
``eco-frozen-broken``, ``netlist-bench-broken`` and ``handoff-read-broken``
showed each of those checks failing on a copy with a deliberate fault: a
chain cut, the design run without a reset, a macro moved by one site and a strap
shortened by 1 um, a link bit tied low, and eleven faulty views.

The frozen items of the ECO revision are compared in two places. The
sign-off command's frozen check compares the clock tree, the outline, the
logic, the pins, the pin order and the layers TopVia1 and TopMetal1, which
carry only the grid. ``make eco-frozen`` compares the twelve macros
(master, origin, orientation and status) and every supply net's special
wiring on all layers, which the sign-off command's table cannot express
because Metal1 and Metal5 also carry signal wires that the revision
reroutes.

4. Hand-off views
-----------------

``make handoff`` and ``make eco-handoff`` build each revision's views from
its routed database: GDS, LEF, Liberty at the slow, typical and fast
corners, the routed netlist, SPEF at the slow and fast corners, constraints
by mode and the pin order (LMX integration notes, section 8). Run r10 read
both sets once as a top level reads them, without error; the record is
``runs/views_read.rst``.

5. Known weaknesses
-------------------

The known weaknesses are listed in the LMX design review, section 7. The
main ones for a user of this release are these.

- 1,715 of the 2,515 hold delay cells sit on paths that meet hold at the
  fast corner without them. They cost 3.6% of the cell area but no timing,
  and their removal is left to a later revision.
- The block has no memory self-test, and the macros are outside the scan
  chains; the top level provides the memory test (LMX integration notes,
  section 7).
- The netlist benches run without cell delays, so timing rests on static
  timing analysis alone.
- The hand-off views' own timing reads up to 0.154 ns of setup and 0.062 ns
  of hold away from the sign-off command's figures; the fast-corner hold,
  which binds, reads 0.013 ns better from the views.
