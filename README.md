# LMX, link multiplexer and scheduler

LMX is the link multiplexer and scheduler of an automotive video serializer, in IHP SG13G2, in two speed
grades on one layout: 160 MHz (`aclk` 80 MHz) and 140 MHz (`aclk` 70 MHz), and, from release 1.6, a derivative
block `lmx_q1k` with queues twice as deep, on a layout of its own at 140 MHz. It takes eight valid/ready streams
(four 64-bit video lines, 64-bit Ethernet, two 32-bit audio streams and a 32-bit control stream), cuts them into
6-byte payloads protected by a (64,56) SEC-DED code, queues them in twelve SRAM macros, and sends one 64-bit link
word per cycle to the PHY. Control goes first under a token bucket, the other streams share the link by
deficit-weighted round-robin in payload bytes, and every stream is gated by credits from the deserializer. An
AXI4-Lite slave at half the core clock sets weights, rates and limits.

![routed layout](runs/lmx_layout.png)

## Status

Release 1.6 is not yet named. Its candidate is commit 5431218, run r24
([runs/r24_region_check.rst](runs/r24_region_check.rst)). It adds the derivative `lmx_q1k` for chips whose sources
deliver longer bursts, beside the eight released configurations. Its video and Ethernet queues hold 1,024 entries
and its shared audio and control queue 512, in ten `RM_IHPSG13_1P_512x64_c2_bm_bist` and two
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros; its function is `lmx_fix1`'s (the reload check, in its RTL), its region
fields are one bit wider and its `ID` reads 0x4C4D5131 (LMX interface specification, section 6.3). It has one
grade, 140 MHz: at 6.25 ns the 512-word macros' clock to output alone is longer than the period. Its core is frozen
at 2,601.60 by 1,855.98 um, its floorplan keeps the released data flow with the two-port pair centred in its
column, and its clock tree delays the register trees at the root and feeds the macro taps from a trunk down the
spine, so that each macro sees its clock 1.30 to 1.60 ns before its channel (LMX design specification, section 17;
integration notes, section 14). In the RTL the queue depths and `ID` are parameters of `lmx` with release 1.4's
defaults; the 512-word macro wrappers are picked by the define `LMX_MACROS_512`, not by a parameter, since a
generate branch would rename the released levels' macros (design review, section 11.2). In every level the region
check now refuses a write of `REGION_AUD0`, `REGION_AUD1` or `REGION_CTL` while the stream's encoder holds a
codeword, which port A may be writing from the old region base in that cycle (interface specification, section
6.1; integration notes, section 15), so the four released levels are laid out again in both grades. Release 1.5.1
is commit c4b5d58 (run r21): release 1.5's bench with a directed case of the shared queue's read turn. Release 1.5
is commit 1d45623 (run r20), a verification release; release 1.4 is commit 954dc24 (run r18), the 160 MHz grade;
release 1.3 is commit f70e388, release 1.2 d66b583, release 1.1 7d1df4b and release 1.0 43e7995
([doc/release.rst](doc/release.rst)).

| level | revision | function | 140 MHz configuration | 160 MHz configuration |
|---|---|---|---|---|
| `lmx` | base, present budgets | release 1.1's | `signoff/lmx.toml` | `signoff/lmx_s160.toml` |
| `lmx_eco` | ECO revision, revised PHY budgets | release 1.1's | `signoff/lmx_eco.toml` | `signoff/lmx_s160_eco.toml` |
| `lmx_fix1` | base | **reload check**, in metal only on `lmx` | `signoff/lmx_fix1.toml` | `signoff/lmx_s160_fix1.toml` |
| `lmx_eco_fix1` | ECO revision | **reload check**, in metal only on `lmx_eco` | `signoff/lmx_eco_fix1.toml` | `signoff/lmx_s160_eco_fix1.toml` |
| `lmx_q1k` | derivative, 1,024-entry queues, own outline | **reload check**, in its RTL | `signoff/lmx_q1k.toml` | none (140 MHz alone) |

The fixed levels carry the reload check: a write to `CREDIT_RELOAD` that names an enabled stream answers SLVERR and
reloads no stream (LMX interface specification, section 3.5). They differ from their revision only in Metal1 to
Metal4 and Via1 to Via3, with 20 spare cells rewired. For the top level (integration notes, sections 12, 13 and 15):
`aclk` must be exactly half `clk`; a credit return counts one `clk` cycle after it is sampled, and a register
setting acts one `clk` cycle later than in release 1.3; the control latency is 10 cycles (release 1.3: 8).

Closed (run r24): every level laid out again from its RTL to GDS and hand-off views, from an empty build folder, and
`make signoff SIGNOFF_FLAGS=--record` at commit 5431218 gave **SIGNOFF PASS for all nine configurations** (`lmx`,
`lmx_s160` and `lmx_q1k` 29 passed, the six others 30; [runs/r24_signoff.txt](runs/r24_signoff.txt)) and all 73 of its steps passed (the last 16, `lmx_q1k`'s checks, `macro-power`, `bench-q1k-broken` and `txn-compare-q1k` with their tests, ran as the same make targets beside it);
`runs/signoff.csv` holds that run's figures. The ECO revision is made again from the new base (9 cells added, 11
resized, 79 moved; its frozen items pass against that base), and the fixed levels again in metal only on each
revision (no cell changed, 52 nets); every ECO and metal-only script, the clock ECO stage among them, still serves
the new layouts, so none is set aside. The bench's region write against a beat (`+region_edge`, in the registers run
of every description) answers SLVERR from E-8 to E-3 and OKAY from E-2 to E+6 on `aud0`, `aud1` and `ctl` with every
payload intact, and fails on the old region check with a stale word on each stream (`make region-edge-broken`, on
`lmx` and `lmx_q1k`). CI holds the ECO revision's constraints in both grades and `lmx_q1k`'s to their limits with the
sign-off's early check (`ci-early-levels`); `.ci/run` on 5431218 with an empty home folder passed 15 of 15 steps.
`signoff lock` passes, and [signoff/pending](signoff/pending) lists no item.

Open: no release run (a clean checkout's `make release` at the release bars) has been made of the candidate, so
release 1.6 is not named. `lmx_q1k`'s two global routes overflow by 5 and 6 tracks before detailed routing (on run
r22's netlist its floorplan gave 0 and 0), and the base's by 139 and 162 tracks (release 1.4: 153); detailed routing
closes both with no violation. Two mutants of `lmx_q1k`'s sign-off draw survive, 23 (equivalent under the fixed
function's reload check) and 103 (equivalent under a reset the specification allows; design review, section 11.4).
Hold keeps +0.019 ns on the released levels and +0.030 ns on `lmx_q1k` against its +0.020 ns bar. The 512-word macro wrappers are picked by a define, not a
parameter. Known weaknesses, none of which fails the sign-off, are in [doc/design_review.rst](doc/design_review.rst),
sections 7, 9.4, 10.8 and 11.3.

## Targets and results

The figures are from run r24 ([runs/r24_region_check.rst](runs/r24_region_check.rst)): layouts of every level built
from the RTL of commit 36a34d0 (the same files at 5431218) in the main checkout from an empty build folder, and
`make signoff SIGNOFF_FLAGS=--record` at commit 5431218, whose steps include `make spares`, `make clock-power`,
`make clock-report`, `make lockstep`, `make txn-compare` and `make enable-mutants`; `make clock-report` on the same
layouts is in [runs/r24_clock_report.txt](runs/r24_clock_report.txt). Where a figure differs by grade, the 140 MHz
one comes first; slack is at the slow corner with 5% OCV and the clock uncertainty, clock gate enable checks
included.

| target | limit | `lmx` | `lmx_eco` | `lmx_fix1` | `lmx_eco_fix1` |
|---|---|---|---|---|---|
| sign-off, 140 / 160 MHz | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| setup, 140 MHz | at least +0.45 ns | +1.188 ns | +1.188 ns | +1.187 ns | +1.187 ns |
| setup, 160 MHz | at least 0 | +0.296 ns | +0.296 ns | +0.295 ns | +0.295 ns |
| hold, fast / typical / slow corner, both modes and grades | at least 0 | +0.019 / +0.067 / +0.069 ns | +0.019 / +0.067 / +0.069 ns | +0.019 / +0.067 / +0.069 ns | +0.019 / +0.067 / +0.069 ns |
| hold in the hand-off views, fast corner, both grades | at least 0 | +0.021 ns | +0.021 ns | +0.021 ns | +0.021 ns |
| power, workload, 140 MHz | at most 35.0 mW (base), 35.15 mW (ECO) | 33.92 mW | 34.06 mW | 33.92 mW | 34.06 mW |
| power, workload, 160 MHz | at most 40.0 mW (base), 40.17 mW (ECO) | 38.76 mW | 38.92 mW | 38.76 mW | 38.92 mW |
| registers without a clock gate, spare flip-flops apart, 140 MHz | at most 4.0 mW | 552 bits, 3.236 mW | | | |
| clock insertion, skew (sign-off) | at most 3.0 ns, 0.6 ns | 2.14 ns, 0.51 ns | 2.14 ns, 0.51 ns | 2.14 ns, 0.51 ns | 2.14 ns, 0.51 ns |
| clock insertion (latest register), skew (`make clock-report`, slow corner) | at most 3.0 ns, 0.6 ns | 2.60 ns, 0.527 ns | 2.60 ns, 0.527 ns | | |
| clock slew at every pin of the trees (`make clock-report`, typical corner) | at most 0.150 ns | 0.138 ns | 0.138 ns | | |
| macro clock lead (`make clock-report`) | 0.75 to 0.95 ns (two-port read port from 0.55, write port from 0.41) | 0.782 to 0.929 ns single-port, 0.880 and 0.924 two-port read, 0.731 and 0.744 write | the same | | |
| spare cells | 1% to 3% of the standard-cell area; every cell within 250 um | 1.96%, 218.8 um | the same | the same | the same |
| cells other than spares | at most 45,000 placed, 745,000 um2 | 37,879, 736,556 um2 | 37,888, 736,668 um2 | as `lmx` | as `lmx_eco` |
| all cells | at most 760,000 um2 | 751,276 um2 | 751,388 um2 | as `lmx` | as `lmx_eco` |
| changed against the start | ECO at most 1,500; fixed: none added, removed, moved or resized | | 9 added, 11 resized, 79 moved; 355 nets | none; 52 nets | none; 52 nets |
| changed masks | Metal1 to Metal4, Via1 to Via3 at most | | | Metal1-4, Via1-3 | Metal1-4, Via1-3 |
| control latency, grant loop, lone stream, link busy, RTL at 7.142 and 6.25 ns | at most 12 cycles, 1 cycle, at least 99%, 99% | 10, 1, 100.0%, 100.0% | 10, 1, 100.0%, 100.0% | 10, 1, 100.0%, 100.0% | 10, 1, 100.0%, 100.0% |
| outline, utilization | at most 3,528,000 um2 | 3,527,777 um2, 54.39% | 3,527,777 um2, 54.39% | the same | the same |
| static IR drop, 140 / 160 MHz | at most 3% | 0.075% / 0.085% | 0.075% / 0.085% | 0.075% / 0.085% | 0.075% / 0.085% |
| DRC, LVS, antennas | no marker | pass | pass | pass | pass |
| coverage, mutants (sign-off) | at least 90%; 85% and 70% | 100% lines (759 of 759), 100% branches (315 of 315); 30 of 30, 20 of 20 | the same | the same, with the reload check | the same |
| region write against a beat of its stream, E-8 to E+6 (`+region_edge`) | every payload intact; SLVERR or OKAY | SLVERR E-8 to E-3, OKAY E-2 to E+6, on `aud0`, `aud1`, `ctl`; the old check fails (`make region-edge-broken`) | | the same | |
| lockstep against release 1.3 (AXI4-Lite handshake and response outputs) | no output differs | `make lockstep`: 12 of 12 runs, 316,830 cycles (`+region_edge` taken out) | | 12 of 12 runs, 316,964 cycles | |
| link words and beats per stream against release 1.3, separate simulations | no difference; full where sources stop at a fixed count | `make txn-compare`: 15 runs, 47,326 words (15,513 in full), 84,318 beats (34,351 in full) | | 15 runs, 47,194 words (15,513 in full), 84,237 beats (34,351 in full) | |
| mutants that survived release 1.4's bench (`make plant-mutants`) | every one killed, both functions, 7.142 and 6.25 ns | 15 of 15 at both periods (run r21, on release 1.5.1's RTL and bench; not run in r24) | | the same | |
| clock gate enable mutants (`make enable-mutants`) | every survivor equivalent | 120 of 151 killed, 31 survivors, all equivalent (design review, section 9.3) | | the same | |
| `make ci` time, side by side with an earlier commit | at most 25% above | 1,145.5 s on 5431218 (15 of 15 steps) against 999.4 s on d944ccc (14 of 14), side by side from clean checkouts beside the sign-off's checks (14.6% above) | | | |

`lmx_q1k` at 140 MHz: the figures are from run r24, as above; slack is at the slow corner with 5% OCV and the clock
uncertainty.

| target | limit | `lmx_q1k` |
|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed (r24, `--record`) |
| setup, 140 MHz | at least +0.20 ns (the level's bar; sign-off at least 0) | +0.373 ns, the SRAM read (`vid0` bank 1 to its prefetch entry) |
| hold, fast corner, sign-off / hand-off views | at least +0.020 ns | +0.030 ns / +0.029 ns |
| clock insertion to the latest register, skew (`make q1k-clocks`, slow corner) | at most 3.0 ns, 0.6 ns | 2.821 ns, 0.429 ns (sign-off latency 2.47 ns) |
| macro clock lead (`make q1k-clocks`, slow corner) | 1.30 to 1.60 ns | 1.335 to 1.473 ns |
| clock slew at every pin of the trees (typical corner) | at most 0.150 ns | 0.144 ns |
| die, utilization | at most 4,925,000 um2 | 4,922,092 um2 (2,621.76 by 1,877.40 um), 53.08% |
| global-route overflow before detailed routing | none | 5 and 6 tracks, closed by detailed routing (open; run r22's netlist gave 0 and 0) |
| static IR drop | at most 3% | 0.058% and 0.090%, one rail each |
| cells (first full pass sets the bars) | 28,800 synthesized; 773,000 um2 of cells; 45,000 and 750,000 um2 other than spares | 28,499; 760,829 um2; 38,251 and 738,145 um2 |
| spare cells | 1% to 3% of the standard-cell area; every cell within 250 um | 2.98%, 227.4 um (94 groups) |
| power, workload, 140 MHz | at most 42.5 mW (from the first pass) | 40.226 mW against `lmx`'s 33.919 mW; macros 15.589 mW against 10.780 mW ([runs/r24_power.txt](runs/r24_power.txt)) |
| control latency, grant loop, lone stream, link busy | at most 12 cycles, 1 cycle, at least 99%, 99% | 10, 1, 100%, 100% |
| DRC, LVS, antennas | no marker | pass |
| coverage, mutants (sign-off) | at least 90%; 85% and 70% | 759 of 759 lines, 315 of 315 branches; 29 of 30 and 19 of 20, survivors 23 and 103 equivalent under the specification (design review, section 11.4) |
| link words and beats per stream against `lmx_fix1`'s RTL, separate simulations | no difference; in full in fixed-count runs | `make txn-compare-q1k`: 15 runs, 50,672 words (15,513 in full), 87,778 beats (34,351 in full), `+region_edge` included |
| depth cases, `design_q1k.json` | fail on each faulty copy | `+fill`: 1,024-entry fills with `tready` low at full, regions at the new sizes, SLVERR at 512, `ID`; `make bench-q1k-broken` 6 of 6 |
| netlist bench, scan, equivalence, views (final layout) | pass | `make q1k-netlist-bench` and its faulty copy, `q1k-scan-flush`, `q1k-equiv`, `q1k-handoff-read` (5 of 5 parts) pass on run r24's layout |

The path table of the plan's groups at 160 MHz, release 1.3's layout against this one, is in the design review,
section 9.0, and `runs/r15_paths_s160.txt`. Runs are described in [runs/README.rst](runs/README.rst); the sign-off
figures of the nine configurations are in [runs/signoff.csv](runs/signoff.csv). The prefetch depth is 3 for all
eight streams: the three-cycle refill needs three entries for a lone stream to be granted in every cycle, and the
two-port streams failed the bench's back-to-back grants at depth 2 (specification, section 16.3). Release 1.4's
RTL synthesized to 27,915 cells at depth 3 (`runs/cell_counts.txt`), release 1.6's to 27,756 (run r24); depth 4, nearer 30,000 cells at its first
synthesis (29,705 on commit eefc6d7), would add about 350 flip-flops and take the cells other than spares over
their area bar.

## Building

The block builds from this checkout with the installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA and
KLayout for pictures, the GDS merge and the reading of the hand-off views, Verilator, Murphi (`rumur`,
for `make model`), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

Install step, once on a new build machine, before any make target:

    tools/install.sh

It installs from Debian's packages what the machine does not provide (`rumur`, `gcc`, `make`,
`python3`, `time`, `git`), then checks that every tool above is on `PATH` and that the kit and the
platform are there, and fails naming any that is missing (`tools/install.sh --check` only checks).
`.ci/run` calls it before `make ci`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the lockstep run against release 1.3's RTL, the side-by-side test of the AXI4-Lite enable mutants (`make axil-side`), the speed grades' check and its test, the sign-off's lock, design, bench, coverage and mutant checks (design and bench of `lmx_s160` too), the flow through placement, the placed-database check, the early constraint check in both grades (`early`, `early-s160`) and of the ECO revision in both grades and of `lmx_q1k` on its own placement (`ci-early-levels`: `early-eco`, `early-eco-s160`, `early-q1k` side by side), equivalence of the placed netlist and the floorplan and scan target check, then `lmx_q1k`'s design and bench checks in the sign-off command (`ci-signoff-q1k`, about 55 s); `lmx_q1k`'s layout, views and the rest of its sign-off run in `make signoff`; ends with `N passed, N failed` |
| `make bench` | the twelve bench runs of `design.json` in Verilator (`tb/run_bench.sh simulator` for the event-driven simulator; `make bench-fix` for the fixed levels' function, release 1.2's reload check; `make bench-s160` and `make bench-fix-s160` run both functions at the 160 MHz grade's 6.25 ns, from `design_s160.json` and `design_fix1_s160.json`) |
| `make grades`, `make grades-broken` | each speed grade's clock periods and reset bound (`constraints/grades.mk`) against its locked limits, mode variables, design descriptions and bench run periods, and each configuration's grade files and power workload (`tests/grades.py`); the test shows it failing on six faulty copies |
| `make region-edge-broken` (`tests/region_edge_break.sh`) | the bench's region write against a beat (`+region_edge`) on a copy of the register file whose region check misses the encoder's codeword, on `design.json` and `design_q1k.json`: each run must fail with a stale word on `aud0`, `aud1` and `ctl`, and the unchanged RTL must pass; in `make signoff` |
| `make reload-broken` (`tests/reload_break.sh`) | the bench's own test of release 1.2's reload check: the fixed bench on the register block with the check switched off, the base bench on the block with it switched on, the fixed bench on a check that ignores `STREAM_ENABLE` and on a `CREDIT_RELOAD` decode that also answers at 0x408, must each fail with every reload check named in the script; so must a reload run allowed too few random pairs for its coverage goal |
| `make lockstep`, `make lockstep-broken` | the RTL of the checkout in lockstep with release 1.3's (commit f70e388) on every run of the bench with `+region_edge` taken out (release 1.3 loses the payload there), both functions, the AXI4-Lite handshake and response outputs and `scan_out` compared at every falling `clk` edge (`tests/lockstep.py`; the outputs that release 1.4's pipelines move in time are left to the bench, LMX design review, section 9); the test drops the enable write from the register file's control gate and must see the fixed function's bench fail on the lockstep |
| `make txn-compare`, `make txn-compare-broken` | each stream's link words and accepted beats of the checkout's RTL against release 1.3's (commit f70e388), each built with the present bench in a simulation of its own, on every run of the bench with `+region_edge` taken out and three fixed-count runs (`+test=random`, seeds 1 to 3, `+txn_beats=500`), both functions (`tests/txn_compare.py`, bench plusargs `+txn` and `+txn_beats=N`): compared per reset epoch up to the shorter list, in full where release 1.3 took a whole part of the vectors, and in full in the fixed-count runs (LMX design review, section 10.6; `build/txn/FUNCTION/runs.tsv`); the test builds three faulty copies of the top (a payload bit of `link_data` inverted, two header fields exchanged, aud1's words after word 177 kept off the link) in `build/txn/broken` and must see each fail the comparison; both are in `make signoff`'s checks |
| `make enable-mutants`, `make enable-mutants-broken` | mutants on every clock gate enable (stuck at 0 and 1, inverted, each term dropped), each run through the whole bench on both functions, with the survivors listed (`tests/enable_mutants.py`, `build/enable_mutants/`) |
| `make axil-side`, `make axil-side-broken` | `rtl/lmx_axil.sv` beside a renamed copy for each of its thirteen enable mutants that survive the bench, and one copy without a mutant, under one random AXI4-Lite master for 200,000 `aclk` cycles, comparing what the design and the master read (`tests/axil_side.py`, `tests/axil_side_tb.sv`, `build/axil_side/summary.txt`); fails unless 108, 113, 116, 118 and 119 show no difference and 106, 107, 109, 111, 112, 114, 117 and 121 one (LMX design review, section 9.3); the test lists 106 as equivalent and must fail on it |
| `make plant-mutants`, `make plant-mutants-broken` | fifteen mutants (enable mutants 87, 90, 91 and the eight function-changing `lmx_axil` ones, and four text changes in `lmx_settings`, `lmx_head_decode`, `lmx_sched` and the settings' toggle pulse), each planted in a copy of a description and run through the whole bench for each of the four descriptions (`PLANT_DESIGNS`, `PLANT_ONLY`), with a table of verdicts in `build/plant_mutants/table.tsv` (`tests/plant_mutants.py`); survivors are listed, not failed; the test plants a text mutant on a description that already holds it and must fail on the text match |
| `make load-rate`, `make gate-rate`, `make load-rate-broken` | the load rate of every register group of 8 bits or more in the workload, on release 1.2's RTL (`build/load_rate/groups.tsv`), and the enable rate of every clock gate of the checkout (`build/load_rate/gates.tsv`); `make clock-power` adds the load rates to its table of ungated registers |
| `make final` | synthesis, floorplan, grid, scan, placement, clock trees, routing, recovery of hold delay cells (`make recover`, `build/lmx/5_recover/report.txt`), the clock ECO that mends clock slew and macro leads on the routed layout (`make clock-eco`, its rounds' edits in `build/lmx/5_clock_eco/round_*/edits.txt` and its clock report beside them) and GDS into `build/lmx/` |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode into `build/handoff/lmx/` (140 MHz) and `build/handoff/lmx_s160/` (160 MHz), each with its grade's constraints |
| `make eco`, `make eco-handoff` | the ECO revision on the base's routed database, and its hand-off views in both grades |
| `make fix`, `make eco-fix` | release 1.2's reload check in metal only on each revision's layout: the fixed RTL's synthesis, the patch on the spare cells (`eco/fix1_patch.py`, proved against the check's formula over all 2^20 values of its signals by `tests/fix1_function.py`) and its route (`make eco-route`); `make fix-patch-function-broken` shows the proof failing on two faulty copies of a patch, `make fix-route-broken` the route's checks failing on a wire across a macro, on an anchor cut off and on nets left without global routing guides |
| `make fix-handoff`, `make eco-fix-handoff`, `make fix-handoff-read`, `make eco-fix-handoff-read` | the fixed levels' hand-off views into `build/handoff/lmx_fix1/` and `build/handoff/lmx_eco_fix1/` (`lmx_s160_fix1/`, `lmx_s160_eco_fix1/` at 160 MHz), and their reading as for the revisions (`make fix-handoff-read-s160`, `make eco-fix-handoff-read-s160`) |
| `make fix-masks`, `make eco-fix-masks` | each fixed level's GDS against its revision's, layer by layer (`eco/gds_layers.py`): fails on a moved or changed cell or on a changed layer other than Metal1 to Metal4 and Via1 to Via3, and lists the changed masks; `make gds-layers-broken` shows it failing on a moved Metal5 shape and a moved cell |
| `make fix-netlist-bench`, `make eco-fix-netlist-bench` | the bench's workload run (control latency, grant loop) and reload run (the refused reload among its cases) on each fixed level's final netlist, with the bench's reload check |
| `make handoff-read`, `make eco-handoff-read` (`make handoff-read-s160`, `make eco-handoff-read-s160`) | each revision's hand-off views of the 140 MHz (160 MHz) grade read as the top level reads them: LEF and pin order against the routed DEF in OpenROAD, the Liberty models against the netlist and against each other in OpenSTA, each mode's SDC with the netlist and each corner's SPEF in OpenSTA, failing on a negative slack, the GDS in KLayout; `make handoff-read-broken` runs the reader on faulty copies |
| `make signoff` | every level from a clean checkout to GDS, the ECO revision, both fixed levels and `lmx_q1k` included, with their hand-off views in their grades, then the sign-off command on the four levels in each grade and on `lmx_q1k` (nine configurations: `lmx`, `lmx_eco`, `lmx_fix1`, `lmx_eco_fix1` at 140 MHz, `lmx_s160`, `lmx_s160_eco`, `lmx_s160_fix1`, `lmx_s160_eco_fix1` at 160 MHz, `lmx_q1k` at 140 MHz; `make signoff-base`, `signoff-base-s160`, `signoff-q1k` and so on run one) and the project's own checks and reports, each report behind its test on faulty copies |
| `make q1k` | `lmx_q1k`'s layout from synthesis to GDS in `build/lmx_q1k/` and its hand-off views at 140 MHz in `build/handoff/lmx_q1k/` (`make DESIGN=lmx_q1k GRADE=s140 final handoff`; any stage alone with `DESIGN=lmx_q1k`; `flow/derivative.mk`) |
| `make signoff-q1k`, `make q1k-clocks`, `q1k-check-place`, `q1k-equiv`, `q1k-scan-flush`, `q1k-paths`, `q1k-netlist-bench`, `q1k-netlist-bench-broken`, `q1k-handoff-read`, `q1k-spares`, `q1k-targets`, `q1k-targets-broken` | `lmx_q1k`'s sign-off run (`build/signoff/lmx_q1k/`) and the project's checks on its final layout; `q1k-targets` holds the sign-off's figures and the views' hold to the level's own bars (`flow/level_targets.py`), and its test fails on three faulty copies |
| `make global-route-trial` | a floorplan judged at global route: the clock tree stage's layout routed globally, repaired and routed globally again, each route's overflow from its final congestion report (`build/DESIGN/5_global_route_trial/overflow.txt`) |
| `make bench-q1k`, `make bench-q1k-broken`, `make txn-compare-q1k`, `make txn-compare-q1k-broken` | the bench on `design_q1k.json`, its depth cases failing on six faulty copies of `lmx_q1k`'s RTL (`tests/q1k_break.sh`), and each stream's link words and beats of `lmx_q1k` against `lmx_fix1`'s RTL in separate simulations with the comparison's test on three faulty copies (`tests/txn_compare.mk`) |
| `make macro-power`, `make macro-power-broken` | the workload's power by part of `lmx` and `lmx_q1k` from their sign-off runs, and the macros' internal power worked out from the kit's Liberty and each macro's accesses (`flow/macro_power.py`, `build/macro_power/power.txt`) |
| `make release` | `make signoff` with the sign-off command at the release bars (`--release`), which compare the figures with `runs/signoff.csv` |
| `make record` | the sign-off command on the nine configurations of the built layouts with `--record`, which renews their rows of `runs/signoff.csv` |
| `make eco-frozen`, `make eco-frozen-broken` | the ECO's twelve macros and supply wiring against the base's final DEF, and the same comparison failing on a macro moved by one site and on a shortened strap |
| `make cell-classes`, `make cell-classes-broken` | both revisions' placed cells by origin, and the hold paths that the hold delay cells serve at every corner of both modes, with the cells whose paths meet hold without them everywhere (surplus), and the spare cells as a class of their own; the test shows the hold report failing on a table cut short and on a missing mode |
| `make repair-classes` | the base's repair buffers by the net that each serves (reset and scan-enable trees, ports, SRAM pins, each unit's datapath), with count, area, loads, distance, slack and slew; fails if a repair tree reaches a spare cell; `make repair-classes-broken` shows it failing on figures with a cell left out or a line that cannot be read, and on a layout with a spare input on a repair buffer's net |
| `make spares`, `make spares-broken` | both revisions' spare cells by type with their area and share of the standard-cell area, the farthest standard cell from a spare gate or flip-flop, and the checks of the groups, their tied inputs, open outputs and clocks, and of the cell count and area bars (`build/lmx/6_final/spares.txt`, `build/lmx_eco/3_final/spares.txt`); the test shows it failing on a layout without one group, with a spare input open, with a spare input on a net of the design, and on a missing DEF |
| `make slew-growth` | the growth of the slews from placement estimates to an extraction of the final database (by default the sign-off's at the slow corner), from which the flow's transition limit is set |
| `make clock-power`, `make clock-power-broken` | the clock network's power by part (trunk, leaf buffers, macro tap chains, `aclk` root buffers, clock gates, buffers behind them) and the registers that no clock gate serves, from a sign-off run's power output (`CLOCK_POWER_SIGNOFF`, default `build/signoff/lmx`) and the final layout; fails unless the parts add up to the sign-off's clock and sequential power, and `make clock-power-broken` shows it failing on two broken copies |
| `make power-targets`, `make power-targets-broken` | each level's power in its grade's workload (the sign-off's figure) against its target (35.0 and 35.15 mW at 140 MHz, 40.0 and 40.17 mW at 160 MHz) and the registers without a clock gate against 4.0 mW (`flow/power_targets.py`); the test shows it failing on a power over its limit, on an unread table and on the 160 MHz base's bar |
| `make views-gap`, `make views-gap-broken` | both revisions' hand-off views' worst slacks in each grade against the last sign-off run's of that grade, split by cause (the SPEF that each reads, its RC corner, the port budgets' reference registers), timing the hand-off netlist with one input changed at a time; fails on a missing or unread input, and the test shows it failing on five faulty copies |
| `make signoff-excerpt` | the verdicts and worst paths of the last sign-off run of the nine configurations, as kept in `runs/` |
| `make model` | the Murphi models of the credit protocol (with the `crd_inc` register and the delayed reload) and of the refill and head pipeline, and the reference model's self check, each beside faulty copies that must fail |
| `make clock-report`, `make scan-flush`, `make xcheck`, `make equiv-final` | the project's own checks of the clock trees, the scan chains, unknown outputs after reset, and equivalence of the final netlist |
| `make netlist-bench`, `make eco-netlist-bench` | the bench's workload run on the final netlist of each revision (four-state, the kit's cell and SRAM models): control latency and grant loop against their limits, written to `build/netlist_bench/<revision>/figures.txt`; then the runs with the AXI4-Lite master with independent channels (`random,seed=1`), its directed cases (`registers`), the decoder sweep (`errors`) and the scheduling cases across idle spans (`sched,first=9,last=14`), each in its own folder (`NETLIST_BENCH_RUNS`); `make netlist-bench-broken` shows the check failing on a copy with one link bit tied low |
| `make path-table` | the worst path of each of the plan's path groups (grant loop, refill to the macro inputs, SRAM read, head path, register file to scheduler and to the `clk` registers, clock gate enables, every port group) of the final base and ECO revision at the grade's periods (`GRADE`, default `s160`; `PATH_FINAL` and `PATH_ECO_FINAL` name another build), with the macros' clock to output and input setup from their Liberty |
| `make timing-final` | the worst routed path of each path group of the plan (grant loop, refill enable, SRAM read, head path) |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed; without it the
flow writes into a plain `build/` folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, link word, registers and every conflict's outcome
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, memory test and the hand-off views
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.6, the levels' verdicts and figures, and what changed
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [doc/protocol_model.rst](doc/protocol_model.rst): the model-checked credit protocol
- [runs/README.rst](runs/README.rst): the table of runs and the record of each run that decided something
