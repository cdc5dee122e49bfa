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

Release 1.0 is commit 43e7995. One `make release` from a clean checkout of that commit, with an empty build folder
(run r10, [runs/r10_release.rst](runs/r10_release.rst)) rebuilt both revisions from the RTL to GDS and their
hand-off views, and the sign-off command gave **SIGNOFF PASS at the release bars** for the base (`signoff/lmx.toml`,
present budgets) and for the ECO revision (`signoff/lmx_eco.toml`, revised budgets), with nothing open. All 19 steps
of the run passed (19 passed, 0 failed): the two sign-off runs and the project's own checks, which are the clock report of both revisions at every corner, scan flush,
four-state check, equivalence of the final netlist, floorplan and scan targets, placed-database check, protocol
models, the ECO's frozen macros and supply wiring, the netlist benches of both revisions and the reading of both
revisions' hand-off views, each with its test on a faulty copy where it has one. The release note is
[doc/release.rst](doc/release.rst); [runs/r10_signoff.txt](runs/r10_signoff.txt) holds the verdicts and worst paths,
and `runs/signoff.csv` the figures that `make record` wrote from the same build after the release run. The RTL is frozen at commit 8dd50c9.

Closed: every target below, both revisions signed off at the release bars, the outline held to the one fixed at
RTL freeze, the ECO's frozen items compared in full, and both revisions' hand-off views built and read once.
Open: nothing; [signoff/pending](signoff/pending) lists no item. Known weaknesses, none of which fails a check, are
in [doc/design_review.rst](doc/design_review.rst), section 7; the largest is that 1,715 of the 2,515 hold delay
cells lie on paths that meet hold without them (LMX design specification, section 13.1), left to a later area
recovery.

## Targets and results

Every result is from run r10 at commit 43e7995 (the layout is that of run r09, commit be5ddc3, rebuilt unchanged).

| target | limit | base | ECO revision | run | commit |
|---|---|---|---|---|---|
| core clock `clk`, 140 MHz, setup at 1.08 V 125 C with 5% OCV | slack >= 0 | +0.569 ns | +0.569 ns | r10 | 43e7995 |
| hold, fast and slow corners | slack >= 0 | +0.092 ns fast, +0.276 ns slow | +0.092 ns fast, +0.277 ns slow | r10 | 43e7995 |
| `aclk` 70 MHz, derived and synchronous | timed with `clk` | in the slacks above | in the slacks above | r10 | 43e7995 |
| scan shift, 25 MHz on both clocks | slack >= 0 | +27.141 ns setup, +13.560 ns recovery, +0.092 ns hold | the same, +27.140 ns setup | r10 | 43e7995 |
| clock insertion delay | <= 3.0 ns | 1.64 ns mean arrival; 1.736 ns latest flip-flop, slow corner (clock report) | 1.64 ns; 1.736 ns | r10 | 43e7995 |
| clock skew | <= 0.6 ns | 0.24 ns; 0.242 ns `clk`, 0.093 ns `aclk`, slow corner (clock report) | 0.24 ns; 0.228 ns `clk`, 0.093 ns `aclk` | r10 | 43e7995 |
| macro clock lead (plan) | 0.3 to 0.5 ns | 0.344 to 0.477 ns, slow corner | 0.345 to 0.477 ns | r10 | 43e7995 |
| outline | at most 3,528,000 um2 (locked), 1.4:1, 53% at RTL freeze | die 2218.56 x 1590.12 um = 3,527,777 um2; 52.46% utilization | the same | r10 | 43e7995 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | the same | r10 | 43e7995 |
| static IR drop, per rail | <= 3% (the block's share 1%) | 0.08% from the block's TopMetal1 pins | 0.08% | r10 | 43e7995 |
| size | about 30,000 cells, `PREFETCH_DEPTH` nearest | 30,379 synthesized at depth 2; 40,931 placed (by class in the specification, section 13.1) | 40,931 placed, none added | r10 | 43e7995 |
| control latency, idle link with credit | <= 12 cycles | 8 cycles on the RTL; 8 cycles on the final netlist | 8 cycles on the final netlist | r10 | 43e7995 |
| grant loop | 1 cycle | 1 cycle on the RTL; 1 cycle on the final netlist | 1 cycle on the final netlist | r10 | 43e7995 |
| lone backlogged stream | >= 99% of cycles | 100% | 100% | r10 | 43e7995 |
| link busy, eight streams backlogged | >= 99% of cycles | 100% | 100% | r10 | 43e7995 |
| coverage, lines and branches | >= 90% | 100%, 99.3% | 100%, 99.3% | r10 | 43e7995 |
| mutants, all and control | >= 85% of 30, >= 70% of 20 | 100%, 100% | 100%, 100% | r10 | 43e7995 |
| DRC, LVS, antennas | no marker | 0, clean, 0 | 0, clean, 0 | r10 | 43e7995 |
| global-route overflow | none | 0 tracks at the first global route and at the one after repair | incremental global route of the 153 changed nets; overflow not reported | r10 | 43e7995 |
| ECO: revised budgets (3.6 ns PHY) | slack >= 0 | | +0.569 ns setup, +0.092 ns hold | r10 | 43e7995 |
| ECO: changed instances | <= 1,500 | | 77 (76 moved, 1 resized, 0 added) | r10 | 43e7995 |
| ECO: clock tree, macros, grid, other pins | unchanged | | clock tree, outline, logic, pins, pin order, TopVia1 and TopMetal1 by the sign-off command's frozen check; the twelve macros and every supply net's wiring by `make eco-frozen` | r10 | 43e7995 |
| hand-off views | built by make, read once without error | `make handoff`, `make handoff-read`: passed | `make eco-handoff`, `make eco-handoff-read`: passed | r10 | 43e7995 |

The netlist figures come from `make netlist-bench` and `make eco-netlist-bench`, which run the bench's workload run
on each revision's final netlist (four-state, the kit's cell and SRAM models, no cell delays). Worst slack by mode
and corner, base, run r10 (the ECO revision's are in [runs/r10_signoff.txt](runs/r10_signoff.txt)):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow, 1.08 V 125 C | +0.569 ns | +0.276 ns |
| func | typical, 1.20 V 25 C | +2.155 ns | +0.179 ns |
| func | fast, 1.32 V -40 C | +2.727 ns | +0.092 ns |
| shift | slow, 1.08 V 125 C | +27.141 ns (recovery of `rst_n` +13.560 ns) | +0.276 ns |
| shift | typical, 1.20 V 25 C | +28.144 ns | +0.179 ns |
| shift | fast, 1.32 V -40 C | +28.727 ns | +0.092 ns |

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
| `make bench` | the ten bench runs in Verilator (`tb/run_bench.sh simulator` for the event-driven simulator) |
| `make final` | synthesis, floorplan, grid, scan, placement, clock trees, routing, recovery of hold delay cells (`make recover`, `build/lmx/5_recover/report.txt`) and GDS into `build/lmx/` |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode into `build/handoff/lmx/` |
| `make eco`, `make eco-handoff` | the ECO revision on the base's routed database, and its hand-off views |
| `make handoff-read`, `make eco-handoff-read` | each revision's hand-off views read as the top level reads them: LEF and pin order against the routed DEF in OpenROAD, the Liberty models against the netlist and against each other in OpenSTA, each mode's SDC with the netlist and each corner's SPEF in OpenSTA, the GDS in KLayout; `make handoff-read-broken` runs the reader on faulty copies |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks |
| `make release` | `make signoff` with the sign-off command at the release bars (`--release`), which compare the figures with `runs/signoff.csv` |
| `make record` | the sign-off command on both revisions' built layouts with `--record`, which renews `runs/signoff.csv` |
| `make eco-frozen`, `make eco-frozen-broken` | the ECO's twelve macros and supply wiring against the base's final DEF, and the same comparison failing on a macro moved by one site and on a shortened strap |
| `make cell-classes`, `make cell-classes-broken` | both revisions' placed cells by origin, and the hold paths that the hold delay cells serve at every corner of both modes, with the cells whose paths meet hold without them everywhere (spare); the test shows the hold report failing on a table cut short and on a missing mode |
| `make repair-classes` | the base's repair buffers by the net that each serves (reset and scan-enable trees, ports, SRAM pins, each unit's datapath), with count, area, loads, distance, slack and slew; `make repair-classes-broken` shows it failing on figures with a cell left out or a line that cannot be read |
| `make slew-growth` | the growth of the slews from placement estimates to an extraction of the final database (by default the sign-off's at the slow corner), from which the flow's transition limit is set |
| `make clock-power`, `make clock-power-broken` | the clock network's power by part (trunk, leaf buffers, macro tap chains, `aclk` root buffers, clock gates, buffers behind them) and the registers that no clock gate serves, from a sign-off run's power output (`CLOCK_POWER_SIGNOFF`, default `build/signoff/lmx`) and the final layout; fails unless the parts add up to the sign-off's clock and sequential power, and `make clock-power-broken` shows it failing on two broken copies |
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
- [doc/release.rst](doc/release.rst): release 1.0, both revisions' verdicts and figures
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [doc/protocol_model.rst](doc/protocol_model.rst): the model-checked credit protocol
- [runs/README.rst](runs/README.rst): the table of runs and the record of each run that decided something
