# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![routed acq_top of the previous build (commit 494767d, RTL before the stored-metric change): SRAM field, logic column and four tiles](runs/acq_top_route.png)

## Status

The design is not signed off. The tile (`acq_tile`) is signed off: its whole
sign-off run on commit 45c65ec ends in SIGNOFF PASS with 27 checks passed
(`runs/acq_tile_signoff.txt`). The top (`acq_top`) is open.

Three top layouts are named below. The *previous build* (commit 494767d) went
to GDS, and its sign-off run failed slack, electrical and clocks
(`runs/top_rebuild.rst`, rows in `signoff/pending`). The *closure build*
(commit af43d7a) was routed and extracted as sign-off extracts; its ECO's
antenna round now passes with congestion allowed, but no final database of
it was written (`runs/top_closure.rst`, `runs/top_metric_build.rst`). Both
carry the peak unit as it stood at the RTL freeze, whose setup misses at the
held-metric registers.

The RTL changed once after the freeze, with that sign-off slack report as
its reason (commit 41b8bfc, design review L1): each peak-unit entry stores
its metric. The *stored-metric build* of that RTL is under way: synthesis,
placement and clock tree are done, and its global routes showed that every
setup and hold miss among the 15 worst of each clock group sat in the peak
unit's gated clock branches (besides removal misses of up to -0.33 ns at
reset pins), whose clock gates stood 250 to 290 um from their roots; the tree now moves the roots
beside the gates, and on the global routes the latest register came 1.0 ns
earlier (`runs/top_metric_build.rst`). That build has no routed database,
final database or sign-off run yet: its global-route stage was stopped
during its setup repair at the end of the session and saved nothing. Open items are listed in
`signoff/pending` and in the table below.

Tile figures come from its sign-off run on commit 45c65ec. Top figures name
their build. The bench figures come from sign-off's function checks on
commit 41b8bfc and the clean-clone CI dry runs on commits 1329d28 and
7adb10d (14 of 14 passed each), and the project's scripts ran on the databases named in their rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | previous build at sign-off: setup -0.477 ns (5 held-metric registers of the peak unit), hold -0.348 ns slow, -0.248 ns fast (miss). Closure build, routed and extracted as sign-off extracts: setup -1.542 ns, hold -0.862 ns; the ECO's repairs reached setup -0.542 ns and hold -0.200 ns in its own estimate, and no final database was written (miss). Stored-metric build: clock tree -0.262 / -0.012 ns (placement estimate); not routed | `runs/top_closure.rst`, `runs/top_metric_build.rst` |
| `clk_fabric` 13.333 ns | setup at slow | met on the same report (the worst setup endpoint is a `clk_core` one) | `runs/top_rebuild.rst` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | previous build on sign-off's parasitics: 3.395 to 4.697 ns at slow, 1.446 to 2.127 ns at fast; closure build on the global routes: top registers 3.623 to 5.346 ns, tile sinks about 3.839 to 4.174 ns (slow); stored-metric build on the global routes: registers 3.812 to 6.650 ns before the gated-branch roots were moved, 3.817 to 5.650 ns after (miss) | `make flat-timing`; `runs/top_closure.rst` |
| Skew over all sinks, flat | at most 0.7 ns | previous build on sign-off's parasitics: 1.301 ns slow, 0.681 ns fast over 29,861 sinks (miss at slow; tile 3 lane register to a peak-unit entry register); closure build: registers spread 1.72 ns on the global routes (miss) | `make flat-timing`; `runs/top_closure.rst` |
| Tile clock pins | within 30 ps at each corner | closure build: 2.186 to 2.194 ns (8 ps); stored-metric build: 2.302 to 2.311 ns (9 ps, roots moved); slow, global-route parasitics | `runs/top_closure.rst`, `runs/top_metric_build.rst` |
| Neighbour crossings, flat | setup and hold at slow and fast | previous build on sign-off's parasitics: every crossing meets in both modes; worst hold +0.127 ns (fast, tile 0 dump to the combiner) | `make flat-timing` |
| Hold buffers | under 10% of cell area | tile 0.33%; top 6.40% on the previous build's final top (4,060 repair cells and 874 SRAM delay cells, 80,563 um2 of 1,258,183 um2); closure build 3.91% after the tree (3,102 cells, 50,654 um2 of 1,294,059 um2); stored-metric build 4.17% after the tree (3,405 cells, 55,602 um2 of 1,333,967 um2) | `make hold-share`; `runs/top_closure.rst` |
| Static IR drop | 1.5% in each level | tile 0.11%; top within its limit (sign-off `ir` passes, 2 of 2 items, on the rebuilt layout) | tile and top sign-off runs |
| Scan chains | every chain shifts | 12 of 12 shift at their traced length (2,344 to 3,687) on the placed top and routed tile of the previous build; the stored-metric build's top chains are 3,826, 3,826, 3,827 and 649 flops long (placement); not run on a final netlist of it | `make scan-shift` |
| Control outputs after reset | never unknown | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` known after both resets (placed top of the previous build; not run on a later build) | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3, every sum of the workload | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4 items (tile sign-off, commit 45c65ec); top 18 of 18 runs on the synthesised and the previous build's final netlist (`signoff run --only gatesim`) | sign-off |
| Bench run time | 12 runs under 40 s | 9 runs, 61 s of simulation summed (sign-off's bench note, commit 41b8bfc); 79 s on commit 9f66271 with place-and-route running beside it (miss). A profile of the nine runs (Verilator `--prof-cfuncs` and `perf`) put 71% of the time in the design's code (28% of the whole in the kit's clock-gate cell model behind the 99 gates, 21% in the lane), 23% in the simulator's scheduler, whose triggers are mostly the gated clocks, and under 8% in the testbench, so the miss needs RTL work and was left after the freeze | `signoff run --only bench` |
| Coverage | 90% of lines and branches | top 98.4% and 96.7%, tile 99.0% and 98.9% | CI |
| Mutants | 85% of 30, 70% of 20 | top 83% (25 of 30, pending) and 100%; tile 87% and 95% | CI |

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
committed vectors are current, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes `acq_tile` through
placement and `acq_top` through its power grid, checks both floorplans and
shows each check failing on a bad input, runs `signoff run --early` on each
level and ends with a line `N passed, N failed`. The last dry run on a clean
clone (commit 7adb10d; later commits change only the top's flow stages
from the clock tree on, which CI does not run, and the records) passed 14 of
14.

## Building and signing off

Each level is built stage by stage (`make tile-final`, `make top-final`,
whose last stages are the routed top's setup and hold ECO, `make top-eco`,
and the final database and GDS);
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
