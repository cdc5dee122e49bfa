# LMX, link multiplexer and scheduler

LMX is the link multiplexer and scheduler of an automotive video serializer, in IHP SG13G2 at
140 MHz. It takes eight valid/ready streams (four 64-bit video lines, 64-bit Ethernet, two 32-bit
audio streams and a 32-bit control stream), cuts them into 6-byte payloads protected by a (64,56)
SEC-DED code, queues them in twelve SRAM macros, and sends one 64-bit link word per cycle to the PHY.
Control goes first under a token bucket, the other streams share the link by deficit-weighted
round-robin in payload bytes, and every stream is gated by credits from the deserializer. An
AXI4-Lite slave at 70 MHz sets weights, rates and limits.

![routed layout](runs/lmx_layout.png)

## Status

Release 1.1 is commit 7d1df4b. Release 1.0 is commit 43e7995; a checkout of it rebuilt with `make final eco` on this
machine gave the final DEF files of its release run r10 byte for byte. Release 1.1 recovers area and
power from the same RTL (frozen at commit 8dd50c9) and testbench: one `make release` from a clean checkout of
7d1df4b, after the install step alone and with an empty build folder (run r13,
[runs/r13_release.rst](runs/r13_release.rst)), rebuilt both revisions from the RTL to GDS and their hand-off views,
and the sign-off command gave **SIGNOFF PASS at the release bars** for the base (`signoff/lmx.toml`, present budgets)
and for the ECO revision (`signoff/lmx_eco.toml`, revised budgets), with nothing open and `tb/` equal to its locked
copy. All 27 steps of the run passed (27 passed, 0 failed): the two sign-off runs and the project's own checks and
reports, each with its test on faulty copies where it has one. The release note is [doc/release.rst](doc/release.rst);
[runs/r13_signoff.txt](runs/r13_signoff.txt) holds the verdicts and worst paths, and `runs/signoff.csv` the figures
that `make record` wrote.

Closed: every target below for both revisions, including release 1.1's figures: hold delay cells (642, of which
46 on paths that meet hold without them, against at most 1,000 and 100), placed cells (38,446 against 39,200),
cell area (659,233 um2 against 668,000), workload power below release 1.0's (41.12 against 43.30 mW in the base,
41.26 against 43.44 mW in the ECO revision), setup slack at least +0.45 ns (+0.564 ns) and hold slack at least 0 at
every corner in both modes (+0.009 ns at the fast corner). Open: nothing; [signoff/pending](signoff/pending) lists
no item. Known weaknesses, none of which fails a check, are in [doc/design_review.rst](doc/design_review.rst),
section 7; the largest are the thin hold slack at the fast corner (+0.009 ns, where release 1.0 had +0.092 ns) and
the 2,307 registers without a clock gate, which draw 78% of the sequential power (LMX design specification,
section 7.4).

## Targets and results

Every result of release 1.1 is from run r13 at commit 7d1df4b; release 1.0's, for comparison, from run r10 at
commit 43e7995.

| target | limit | base | ECO revision | run | commit |
|---|---|---|---|---|---|
| core clock `clk`, 140 MHz, setup at 1.08 V 125 C with 5% OCV | slack >= 0; release 1.1 at least +0.45 ns | +0.564 ns (1.0: +0.569 ns) | +0.564 ns | r13 | 7d1df4b |
| hold, every corner, both modes | slack >= 0 | +0.009 ns fast, +0.065 ns typical, +0.107 ns slow | the same | r13 | 7d1df4b |
| `aclk` 70 MHz, derived and synchronous | timed with `clk` | in the slacks above | in the slacks above | r13 | 7d1df4b |
| scan shift, 25 MHz on both clocks | slack >= 0 | +27.119 ns setup, +14.432 ns recovery, +0.009 ns hold | the same | r13 | 7d1df4b |
| clock insertion delay | <= 3.0 ns | 1.90 ns mean arrival (sign-off); 2.126 ns latest flip-flop, slow corner (clock report) | 1.90 ns; 2.126 ns | r13 | 7d1df4b |
| clock skew | <= 0.6 ns | 0.29 ns (sign-off); 0.300 ns `clk`, 0.088 ns `aclk`, slow corner (clock report) | 0.28 ns; 0.295 ns `clk`, 0.088 ns `aclk` | r13 | 7d1df4b |
| macro clock lead (plan) | 0.3 to 0.5 ns | 0.365 to 0.496 ns, slow corner | 0.365 to 0.496 ns | r13 | 7d1df4b |
| hold delay cells (release 1.1) | at most 1,000, of which at most 100 on paths that meet hold without them | 642, 46 (1.0: 2,515, 1,679) | 642, 46 | r13 | 7d1df4b |
| placed cells, fill excluded (release 1.1) | at most 39,200 | 38,446 (1.0: 40,931; by class in the specification, section 13.1) | 38,446, none added | r13 | 7d1df4b |
| cell area (release 1.1) | at most 668,000 um2 | 659,233 um2 (1.0: 684,838) | 659,233 um2 | r13 | 7d1df4b |
| power in the workload (release 1.1) | below release 1.0's 43.30 mW (base), 43.44 mW (ECO) | 41.12 mW: clock 10.37, sequential 16.62, macros 11.17, combinational 2.96 | 41.26 mW | r13 | 7d1df4b |
| outline | at most 3,528,000 um2 (locked), 1.4:1, 53% at RTL freeze | die 2218.56 x 1590.12 um = 3,527,777 um2; 51.72% utilization | the same | r13 | 7d1df4b |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | the same | r13 | 7d1df4b |
| static IR drop, per rail | <= 3% (the block's share 1%) | 0.08% from the block's TopMetal1 pins | 0.08% | r13 | 7d1df4b |
| size | about 30,000 cells, `PREFETCH_DEPTH` nearest | 30,379 synthesized at depth 2 | the same netlist | r13 | 7d1df4b |
| control latency, idle link with credit | <= 12 cycles | 8 cycles on the RTL; 8 cycles on the final netlist | 8 cycles on the final netlist | r13 | 7d1df4b |
| grant loop | 1 cycle | 1 cycle on the RTL; 1 cycle on the final netlist | 1 cycle on the final netlist | r13 | 7d1df4b |
| lone backlogged stream | >= 99% of cycles | 100% | 100% | r13 | 7d1df4b |
| link busy, eight streams backlogged | >= 99% of cycles | 100% | 100% | r13 | 7d1df4b |
| coverage, lines and branches | >= 90% | 100%, 99.3% | 100%, 99.3% | r13 | 7d1df4b |
| mutants, all and control | >= 85% of 30, >= 70% of 20 | 100%, 100% | 100%, 100% | r13 | 7d1df4b |
| DRC, LVS, antennas | no marker | 0, clean, 0 | 0, clean, 0 | r13 | 7d1df4b |
| ECO: revised budgets (3.6 ns PHY) | slack >= 0 | | +0.564 ns setup, +0.009 ns hold | r13 | 7d1df4b |
| ECO: changed instances | <= 1,500 | | 76 (moved) | r13 | 7d1df4b |
| ECO: clock tree, macros, grid, other pins | unchanged | | clock tree, outline, logic, pins, pin order, TopVia1 and TopMetal1 by the sign-off command's frozen check; the twelve macros and every supply net's wiring by `make eco-frozen` | r13 | 7d1df4b |
| hand-off views | built by make, read once without error | `make handoff`, `make handoff-read`: passed | `make eco-handoff`, `make eco-handoff-read`: passed | r13 | 7d1df4b |

The netlist figures come from `make netlist-bench` and `make eco-netlist-bench`, which run the bench's workload run
on each revision's final netlist (four-state, the kit's cell and SRAM models, no cell delays). Worst slack by mode
and corner, base, run r13 (the ECO revision's are in [runs/r13_signoff.txt](runs/r13_signoff.txt)):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow, 1.08 V 125 C | +0.564 ns | +0.107 ns |
| func | typical, 1.20 V 25 C | +2.109 ns | +0.065 ns |
| func | fast, 1.32 V -40 C | +2.678 ns | +0.009 ns |
| shift | slow, 1.08 V 125 C | +27.119 ns (recovery of `rst_n` +14.432 ns) | +0.107 ns |
| shift | typical, 1.20 V 25 C | +28.132 ns | +0.065 ns |
| shift | fast, 1.32 V -40 C | +28.713 ns | +0.009 ns |

Runs are described in [runs/README.rst](runs/README.rst); the sign-off figures of both revisions are in
[runs/signoff.csv](runs/signoff.csv). The prefetch depth is 2: it is the depth nearest 30,000 cells at the first
synthesis (30,379; depth 3 gave 31,443 and depth 4 32,899) and the smallest that meets the lone-stream target.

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
| `make ci` | the test command: bench, the sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the placed-database check, the early constraint check, equivalence of the placed netlist and the floorplan and scan target check; ends with `N passed, N failed` |
| `make bench` | the eleven bench runs of `design.json` in Verilator (`tb/run_bench.sh simulator` for the event-driven simulator; `make bench-fix` for the fixed levels' function, release 1.2's reload check) |
| `make reload-broken` (`tests/reload_break.sh`) | the bench's own test of release 1.2's reload check: the fixed bench on the register block with the check switched off, the base bench on the block with it switched on, the fixed bench on a check that ignores `STREAM_ENABLE` and on a `CREDIT_RELOAD` decode that also answers at 0x408, must each fail with every reload check named in the script; so must a reload run allowed too few random pairs for its coverage goal |
| `make final` | synthesis, floorplan, grid, scan, placement, clock trees, routing, recovery of hold delay cells (`make recover`, `build/lmx/5_recover/report.txt`) and GDS into `build/lmx/` |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode into `build/handoff/lmx/` |
| `make eco`, `make eco-handoff` | the ECO revision on the base's routed database, and its hand-off views |
| `make fix`, `make eco-fix` | release 1.2's reload check in metal only on each revision's layout: the fixed RTL's synthesis, the patch on the spare cells (`eco/fix1_patch.py`, proved against the check's formula over all 2^20 values of its signals by `tests/fix1_function.py`) and its route (`make eco-route`); `make fix-patch-function-broken` shows the proof failing on two faulty copies of a patch, `make fix-route-broken` the route's checks failing on a wire across a macro, on an anchor cut off and on nets left without global routing guides |
| `make fix-handoff`, `make eco-fix-handoff`, `make fix-handoff-read`, `make eco-fix-handoff-read` | the fixed levels' hand-off views into `build/handoff/lmx_fix1/` and `build/handoff/lmx_eco_fix1/`, and their reading as for the revisions |
| `make fix-masks`, `make eco-fix-masks` | each fixed level's GDS against its revision's, layer by layer (`eco/gds_layers.py`): fails on a moved or changed cell or on a changed layer other than Metal1 to Metal4 and Via1 to Via3, and lists the changed masks; `make gds-layers-broken` shows it failing on a moved Metal5 shape and a moved cell |
| `make fix-netlist-bench`, `make eco-fix-netlist-bench` | the bench's workload run (control latency, grant loop) and reload run (the refused reload among its cases) on each fixed level's final netlist, with the bench's reload check |
| `make handoff-read`, `make eco-handoff-read` | each revision's hand-off views read as the top level reads them: LEF and pin order against the routed DEF in OpenROAD, the Liberty models against the netlist and against each other in OpenSTA, each mode's SDC with the netlist and each corner's SPEF in OpenSTA, failing on a negative slack, the GDS in KLayout; `make handoff-read-broken` runs the reader on faulty copies |
| `make signoff` | every level from a clean checkout to GDS, the ECO revision and both fixed levels included, with their hand-off views, then the sign-off command on the four levels and the project's own checks and reports, each report behind its test on faulty copies |
| `make release` | `make signoff` with the sign-off command at the release bars (`--release`), which compare the figures with `runs/signoff.csv` |
| `make record` | the sign-off command on the four levels' built layouts with `--record`, which renews `runs/signoff.csv` |
| `make eco-frozen`, `make eco-frozen-broken` | the ECO's twelve macros and supply wiring against the base's final DEF, and the same comparison failing on a macro moved by one site and on a shortened strap |
| `make cell-classes`, `make cell-classes-broken` | both revisions' placed cells by origin, and the hold paths that the hold delay cells serve at every corner of both modes, with the cells whose paths meet hold without them everywhere (surplus), and the spare cells as a class of their own; the test shows the hold report failing on a table cut short and on a missing mode |
| `make repair-classes` | the base's repair buffers by the net that each serves (reset and scan-enable trees, ports, SRAM pins, each unit's datapath), with count, area, loads, distance, slack and slew; fails if a repair tree reaches a spare cell; `make repair-classes-broken` shows it failing on figures with a cell left out or a line that cannot be read, and on a layout with a spare input on a repair buffer's net |
| `make spares`, `make spares-broken` | both revisions' spare cells by type with their area and share of the standard-cell area, the farthest standard cell from a spare gate or flip-flop, and the checks of the groups, their tied inputs, open outputs and clocks, and of the cell count and area bars (`build/lmx/6_final/spares.txt`, `build/lmx_eco/3_final/spares.txt`); the test shows it failing on a layout without one group, with a spare input open, with a spare input on a net of the design, and on a missing DEF |
| `make slew-growth` | the growth of the slews from placement estimates to an extraction of the final database (by default the sign-off's at the slow corner), from which the flow's transition limit is set |
| `make clock-power`, `make clock-power-broken` | the clock network's power by part (trunk, leaf buffers, macro tap chains, `aclk` root buffers, clock gates, buffers behind them) and the registers that no clock gate serves, from a sign-off run's power output (`CLOCK_POWER_SIGNOFF`, default `build/signoff/lmx`) and the final layout; fails unless the parts add up to the sign-off's clock and sequential power, and `make clock-power-broken` shows it failing on two broken copies |
| `make views-gap`, `make views-gap-broken` | the hand-off views' worst slacks against the last sign-off run's, split by cause (the SPEF that each reads, its RC corner, the port budgets' reference registers), timing the hand-off netlist with one input changed at a time; fails on a missing or unread input, and the test shows it failing on five faulty copies |
| `make signoff-excerpt` | the verdicts and worst paths of the last sign-off run, as kept in `runs/` |
| `make model` | the Murphi models of the credit protocol and the refill pipeline |
| `make clock-report`, `make scan-flush`, `make xcheck`, `make equiv-final` | the project's own checks of the clock trees, the scan chains, unknown outputs after reset, and equivalence of the final netlist |
| `make netlist-bench`, `make eco-netlist-bench` | the bench's workload run on the final netlist of each revision (four-state, the kit's cell and SRAM models): control latency and grant loop against their limits, written to `build/netlist_bench/<revision>/figures.txt`; `make netlist-bench-broken` shows the check failing on a copy with one link bit tied low |
| `make timing-final` | the worst routed path of each path group of the plan (grant loop, refill enable, SRAM read, head path) |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed; without it the
flow writes into a plain `build/` folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, link word, registers and every conflict's outcome
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, memory test and the hand-off views
- [doc/release.rst](doc/release.rst): releases 1.0 and 1.1, both revisions' verdicts and figures, and what changed
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [doc/protocol_model.rst](doc/protocol_model.rst): the model-checked credit protocol
- [runs/README.rst](runs/README.rst): the table of runs and the record of each run that decided something
