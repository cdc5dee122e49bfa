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

Signed off. `make signoff` on commit 53c1ce0 (layout of commit be5ddc3, run r09, [runs/r09_spine.rst](runs/r09_spine.rst)) rebuilt both
revisions and their hand-off views, ended SIGNOFF PASS for the base on the current budgets and for the ECO revision
on the revised ones, and passed every one of the project's own checks: clock report at every corner, scan flush,
four-state check, equivalence of the final netlist, floorplan and scan targets, the placed-database check and the
protocol models (11 passed, 0 failed). `runs/signoff.csv` holds the recorded figures, and
[runs/r09_signoff.txt](runs/r09_signoff.txt) the verdicts and worst paths. The RTL is frozen at commit 8dd50c9.
Both revisions' GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF, SDC and pin order are built by
`make handoff` and `make eco-handoff`.

Nothing is open. [signoff/pending](signoff/pending) lists no item. The global-route overflow that stayed open
through run r08 (151 tracks) is gone since the spine and the gaps between the bands were widened; on placement
seeds other than the committed one a few tracks (at most 4) can remain over at single gcell edges, as listed with
the other known weaknesses in [doc/design_review.rst](doc/design_review.rst), section 7.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock `clk`, 140 MHz, setup at 1.08 V 125 C with 5% OCV | slack >= 0 | +0.569 ns | r09 | be5ddc3 |
| hold, fast and slow corners | slack >= 0 | +0.092 ns fast, +0.276 ns slow | r09 | be5ddc3 |
| `aclk` 70 MHz, derived and synchronous | timed with `clk` | included in the slack above | r09 | be5ddc3 |
| scan shift, 25 MHz on both clocks | slack >= 0 | +13.560 ns setup, +0.092 ns hold | r09 | be5ddc3 |
| clock insertion delay | <= 3.0 ns | 1.64 ns mean arrival (sign-off); 1.74 ns latest flip-flop, slow corner (clock report) | r09 | be5ddc3 |
| clock skew | <= 0.6 ns | 0.24 ns (sign-off); 0.242 ns `clk`, 0.093 ns `aclk`, slow corner (clock report) | r09 | be5ddc3 |
| macro clock lead (plan) | 0.3 to 0.5 ns | 0.344 to 0.477 ns, slow corner | r09 | be5ddc3 |
| outline | rectangle 1.4:1, 53% utilization | die 2218.56 x 1590.12 um (3.528 mm2), core 2198.4 x 1568.7 um; sized at RTL freeze for 53%, now 52.46% | r09 | be5ddc3 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | r09 | be5ddc3 |
| static IR drop, per rail | <= 3% (the block's share 1%) | 0.08% from the block's TopMetal1 pins | r09 | be5ddc3 |
| size | about 30,000 cells, `PREFETCH_DEPTH` nearest | 30,379 synthesized at depth 2; 40,931 placed with buffers and tie cells | r09 | be5ddc3 |
| control latency, idle link with credit | <= 12 cycles | 8 cycles | r09 | be5ddc3 |
| grant loop | 1 cycle | 1 cycle | r09 | be5ddc3 |
| lone backlogged stream | >= 99% of cycles | 100% | r09 | be5ddc3 |
| link busy, eight streams backlogged | >= 99% of cycles | 100% | r09 | be5ddc3 |
| coverage, lines and branches | >= 90% | 100%, 99.3% | r09 | be5ddc3 |
| mutants, all and control | >= 85% of 30, >= 70% of 20 | 100%, 100% | r09 | be5ddc3 |
| DRC, LVS, antennas | no marker | 0, clean, 0 | r09 | be5ddc3 |
| global-route overflow | none | 0 tracks at the first global route and at the one after repair | r09 | be5ddc3 |
| ECO: revised budgets (3.6 ns PHY) | slack >= 0 | +0.569 ns setup, +0.092 ns hold | r09 | be5ddc3 |
| ECO: changed instances | <= 1,500 | 77 (76 moved, 1 resized, 0 added) | r09 | be5ddc3 |
| ECO: clock tree, macros, grid, other pins | unchanged | frozen check passed on clock tree, outline, logic, pins and pin order; macros and grid are not in its comparison, passed the macro, grid and IR checks, and no ECO stage edits them | r09 | be5ddc3 |

Worst slack by mode and corner, base, run r09 (commit be5ddc3; the ECO revision's are in
[runs/r09_signoff.txt](runs/r09_signoff.txt)):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow, 1.08 V 125 C | +0.569 ns | +0.276 ns |
| func | typical, 1.20 V 25 C | +2.155 ns | +0.179 ns |
| func | fast, 1.32 V -40 C | +2.727 ns | +0.092 ns |
| shift | slow, 1.08 V 125 C | +13.560 ns | +0.276 ns |
| shift | typical, 1.20 V 25 C | +16.023 ns | +0.179 ns |
| shift | fast, 1.32 V -40 C | +17.447 ns | +0.092 ns |

On the final netlists of both revisions, from a clean build of commit deef442, the bench's workload run gives the same
control latency (8 cycles) and grant loop (1 cycle) as on the RTL (`make netlist-bench`, `make eco-netlist-bench`,
about 1 s each).

Runs are described in [runs/README.rst](runs/README.rst); the sign-off figures of both revisions are in
[runs/signoff.csv](runs/signoff.csv). The prefetch depth is 2: it is the depth nearest 30,000 cells at the first
synthesis (30,379; depth 3 gave 31,443 and depth 4 32,899) and the smallest that meets the lone-stream target.

## Building

The block builds from this checkout with the installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, Murphi (`rumur`, for `make model` only), the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the placed-database check, the early constraint check, equivalence of the placed netlist and the floorplan and scan target check; ends with `N passed, N failed` |
| `make bench` | the ten bench runs in Verilator (`tb/run_bench.sh simulator` for the event-driven simulator) |
| `make final` | synthesis, floorplan, grid, scan, placement, clock trees, routing and GDS into `build/lmx/` |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode into `build/handoff/lmx/` |
| `make eco`, `make eco-handoff` | the ECO revision on the base's routed database, and its hand-off views |
| `make handoff-read`, `make eco-handoff-read` | each revision's hand-off views read as the top level reads them: LEF and pin order against the routed DEF in OpenROAD, the Liberty models against the netlist and against each other in OpenSTA, each mode's SDC with the netlist and each corner's SPEF in OpenSTA, the GDS in KLayout; `make handoff-read-broken` runs the reader on faulty copies |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks |
| `make model` | the Murphi models of the credit protocol and the refill pipeline |
| `make clock-report`, `make scan-flush`, `make xcheck`, `make equiv-final` | the project's own checks of the clock trees, the scan chains, unknown outputs after reset, and equivalence of the final netlist |
| `make netlist-bench`, `make eco-netlist-bench` | the bench's workload run on the final netlist of each revision (four-state, the kit's cell and SRAM models): control latency and grant loop against their limits, written to `build/netlist_bench/<revision>/figures.txt`; `make netlist-bench-broken` shows the check failing on a copy with one link bit tied low |
| `make timing-final` | the worst routed path of each path group of the plan (grant loop, refill enable, SRAM read, head path) |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed; without it the
flow writes into a plain `build/` folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, link word, registers and every conflict's outcome
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [doc/protocol_model.rst](doc/protocol_model.rst): the model-checked credit protocol
- [runs/README.rst](runs/README.rst): the table of runs and the record of each run that decided something
