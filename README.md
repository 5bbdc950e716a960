# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![routed acq_top, clock-round final database (flow of commit 263ff97): SRAM field, logic column and four tiles](runs/acq_top_route.png)

## Status

The design is not signed off: one listed item stays open, the throughput
goal, whose locked limit assumes four lanes per tile (below). The tile
(`acq_tile`) is signed off: its whole sign-off run on the replacement
machine, started on commit 04b6844 on a tile rebuilt there from an empty
build folder, ends in SIGNOFF PASS with 28 checks passed
(`runs/acq_tile_signoff.txt`; the same figures as its earlier passes).

The top (`acq_top`) is the *kept-encoding build* (`runs/top_encoding_build.rst`;
RTL of commit 41b8bfc) with two more ECO rounds (`runs/top_clock_round.rst`,
flow of commit 263ff97): a clock round (`make top-skew`) gave the ten
result FIFO entry gates that hung four delay buffers too deep two new
clock buffers higher in the tree, and a fifth round (`make top-mend5`)
repaired the hold that this left (21 hold buffers). The whole sign-off run
of that final database, rebuilt on the replacement machine from an empty
build folder and started on commit 04b6844
(`runs/acq_top_signoff.txt`), ends in SIGNOFF OPEN. It passed 29 checks, among
them `drc`, `lvs`, `slack` (setup +0.068 ns at slow; hold +0.025 ns, the
lowest over the corners), `electrical`, `clocks`, `equiv`,
`rtl`, `gatesim` (18 of 18), `ir`, `power`, `crossings`, `mutants` (26 of
30 and 20 of 20) and `levels`, and left `goals` open on its pending row.
Its figures are those of the earlier run on commit 0823a82.
`make signoff` in a clean checkout with an empty build folder (commit
e2dad88, first machine) rebuilt both levels, ECO rounds included, and every stage's
database, the final netlists and the hand-off views came out byte for byte
as in the recorded build, the GDS up to the dates in its headers
(`runs/clean_rebuild.rst`). The kit's antenna deck without
its diode credit (`make antenna-strict`) finds no marker in either level's
GDS, so the nets across tile edges, which sign-off cannot judge, meet the
rule.

The mutant score reached 26 of 30 once the interface specification gave
the receiver's release after a fabric reset edge by edge (`s_axis_tready`
rises at the sixth `clk_fabric` edge) and the bench checked it: the
surviving mutant that removed the reset of the descriptor FIFO's
write-side up flag raised `s_axis_tready` one edge early. The other four
survivors give port traces identical to the design's over all nine runs
(`runs/top_clock_round.rst`).

Flat timing on that final database (`make flat-timing` on the parasitics
of sign-off's `slack` run of it, `--only slack,electrical,clocks`, all
three passed): 173 of 173 items pass. Every neighbour crossing meets in both
modes at both corners, insertion is 3.363 to 3.991 ns at slow, and skew
over all 30,273 sinks is 0.628 ns at slow and 0.365 ns at fast (was
1.020 ns at slow before the clock round). Scan shift (12 of 12 chains),
the reset X check and the hold share (5.03%) pass on the same netlist and
database, and `make views` wrote its hand-off views.

On the rebuild of commit 04b6844, `make test-scan-shift` fails 3 of its 10
tests, which hold chain lengths of an earlier netlist (chain 10 at 3,687
flops against the 3,824 of the specification and the netlist); the shift
itself passes on all 12 chains (`runs/clean_rebuild.rst`). This is a listed
miss of the project's own test.

The open item (`signoff/pending`) is the throughput goal: 10 windows
against the locked 14, which assumes four lanes per tile where the first
synthesis chose three. The bench's nine runs take 28.3 s one after another
on the replacement machine, idle, and sign-off's bench check in the top's
whole run gave no note of overrunning 40 s. On the first machine the same
runs took 53 to 73 s, so the margin belongs to the machine
(`runs/bench_time.rst`).

Earlier top layouts are recorded in `runs/top_column_build.rst`
(logic-column build, commit e846548), `runs/top_rebuild.rst`,
`runs/top_closure.rst` and `runs/top_metric_build.rst`.

Tile figures come from its sign-off run on the replacement machine, started on
commit 04b6844 (the same figures as on commits e12ecdc, 7eb6fe5, 45c65ec and 7ee6657). Top figures name their build and run;
"clock-round final database" is the final database of the flow of commit
263ff97. The bench figures come from sign-off's function checks of the top's whole sign-off run (`runs/acq_top_signoff.txt`)
and the clean-clone CI dry runs named under Test command, and the
project's scripts ran on the databases named in their rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | clock-round final database (flow of commit 263ff97), sign-off `slack` 39 of 39 items, both modes: setup +0.068 ns at slow (a window entry's reset recovery), hold +0.035 ns slow, +0.025 ns typical, +0.030 ns fast, TNS 0 for setup and hold (met; flat timing: 0 failing endpoints in either mode at slow and fast). Kept-encoding build's first round: recovery -0.950 ns; second: -0.508 ns; third: +0.068 ns | the top's whole sign-off run (`runs/acq_top_signoff.txt`); `runs/top_clock_round.rst` |
| `clk_fabric` 13.333 ns | setup at slow | met on the same run (no `clk_fabric` item fails) | sign-off `slack` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | clock-round final database on sign-off's parasitics: 3.363 to 3.991 ns at slow, 1.446 to 1.811 ns at fast over 30,273 sinks (met); third round 4.383 ns | `make flat-timing`; `runs/top_clock_round.rst` |
| Skew over all sinks, flat | at most 0.7 ns | clock-round final database: 0.628 ns at slow in both modes, from tile 3's lane registers to the grid SRAM of column 0, row 0, and 0.365 ns at fast (met); third round 1.020 ns at slow (the result FIFO entries behind ten late gates), logic-column build 1.002 ns | `make flat-timing`; `runs/top_clock_round.rst` |
| Tile clock pins | within 30 ps at each corner | kept-encoding build: 2.254 to 2.262 ns (8 ps) at slow on the global routes; sign-off's `clocks` check (16 of 16) passes on the clock-round final database | `runs/top_encoding_build.rst`; sign-off `clocks` |
| Neighbour crossings, flat | setup and hold at slow and fast | clock-round final database on sign-off's parasitics: every crossing meets in both modes at both corners, and every tile position; 173 of 173 flat items pass | `make flat-timing` |
| Hold buffers | under 10% of cell area | tile 0.33%; top 5.03% on the clock-round final database (4,088 cells, 66,748 um2 of 1,327,774 um2, 874 of them SRAM delay cells) | `make hold-share` |
| Static IR drop | 1.5% in each level | tile 0.11%; top VDD 0.172% (2.07 mV), VSS 0.150% (1.79 mV) on the clock-round final database | tile sign-off; the top's whole sign-off run (`runs/acq_top_signoff.txt`) |
| Antennas across tile edges | no violation | 0 markers over 31 rules on the final GDS of each level (the kit's antenna deck without its diode credit; tile 8 min, top 33 min) | `make antenna-strict` |
| Routing and DRC, acq_top | no violation | 0 router violations, 0 opens, 0 shorts over 55,197 signal nets; 862 KLayout rules, 0 markers; 55,193 cells, 1,327,774 um2 of cells, 79.1% of the core with the macros | the top's whole sign-off run (`routing`, `drc`, `placement`) |
| Power on the workload | reported | top 188.1 mW at the typical corner on the `workload` run (each tile counted with its own run's 31.56 mW; 126.4 mW of the total in macros, as sign-off counts them) | the top's whole sign-off run (`power`) |
| Scan chains | every chain shifts | 12 of 12 shift at their traced and specified length (top chains 3,823, 3,824, 3,824 and 649 flops) on the clock-round final netlist and the tile's | `make scan-shift` |
| Control outputs after reset | never unknown | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` known after both resets, 409 samples (clock-round final netlist) | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3, every sum of the workload | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4 items (tile sign-off); top 18 of 18 runs on the synthesised and the clock-round final netlist | sign-off `gatesim`, the top's whole sign-off run (`runs/acq_top_signoff.txt`) |
| Bench run time | 12 runs under 40 s | 9 runs: 28.3 s one after another on the idle replacement machine (commit 04b6844), 31.9 s summed in the top's whole sign-off run with no over-40-s note from sign-off (met on this machine; 53 to 73 s on the first machine, where the 111 gated clocks set the simulator's cost) | `runs/bench_time.rst`; `runs/acq_top_signoff.txt` |
| Coverage | 90% of lines and branches | top 98.4% and 96.7%, tile 99.0% and 98.9% | CI |
| Mutants | 85% of 30, 70% of 20 | top 87% (26 of 30) and 100% (20 of 20); tile 87% and 95% | the whole sign-off runs of both levels; CI |

The four-lane plan asked for 14 windows. The first synthesis put the
three-lane tile nearer the planned 18,500 cells, which the requirements
accept, and that build has 10 windows, so the locked goal of 14 stands open.

## RTL freeze

The RTL under `rtl/` was frozen at commit 7b487e7, on which the tile was
signed off. From there on an RTL change names in its commit the report,
review finding or failing test that calls for it. One change has been made
since: commit 41b8bfc (`acq_peak.sv`, stored entry metrics; reason: the
top's sign-off slack report, setup -0.477 ns at `u_peak/held_best_metric`;
design review L1). The tile's RTL is unchanged since the freeze.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests and generated bench vectors (`tests/cases/`) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's EDA installation: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The IHP SG13G2 kit is read
from `$PDK_ROOT`. `.ci/run` installs pytest.

## Test command

CI runs `bash .ci/run`, which installs its packages and calls
`bash scripts/ci.sh`. That script runs the model tests, checks that the
committed vectors are current, shows the strict antenna judge failing on
written reports, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes `acq_tile` through
placement and `acq_top` through its power grid, checks both floorplans and
shows each check failing on a bad input, runs `signoff run --early` on each
level and ends with a line `N passed, N failed`. The last dry run on a clean
clone (commit dacb298, replacement machine, empty HOME) passed 15 of 15 in 12 minutes.

## Building and signing off

Each level is built stage by stage (`make tile-final`, `make top-final`,
whose last stages are the routed top's ECO rounds, `make top-eco`,
`top-mend`, `top-mend3`, `top-skew` and `top-mend5`, and the final database
and GDS);
every stage saves its database under `build/` and reruns only when the
content of its inputs changes. `make views` writes the hand-off views of
both levels under `build/views/`: GDS, abstract LEF, Liberty and SPEF for each
corner, netlist, constraints and pin order. `make signoff` rebuilds every
level, runs `signoff` at the tile and then the top, and runs the project's own
checks, each of which has a `test-` target that shows it failing on a bad
input:

| Target | Check |
|---|---|
| `check-tile-floorplan`, `check-top-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, chains, routing layers |
| `flat-timing` | both netlists linked flat with each tile copy's parasitics: every neighbour crossing at slow and fast, setup and hold, in both modes, and insertion delay and skew over all sinks |
| `hold-share` | hold buffers as a share of each level's cell area |
| `scan-shift` | every chain shifted in Icarus on the final netlists and held to its traced and specified length |
| `reset-xcheck` | four-state simulation from an unknown start: no control output unknown after reset |
| `dump-latency` | every sum of the workload from a lane's dump register to the combiner, at most 3 + 2k cycles from tile k |
| `antenna-strict` | the kit's antenna deck without its diode credit, on each level's GDS: no marker (the tile's abstract has no antenna area, so sign-off and the router do not see nets across a tile edge) |
