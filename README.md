# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![routed acq_top, logic-column build (commit e846548): SRAM field, logic column and four tiles](runs/acq_top_route.png)

## Status

The design is not signed off. The tile (`acq_tile`) is signed off: its whole
sign-off run on commit 45c65ec ends in SIGNOFF PASS with 27 checks passed
(`runs/acq_tile_signoff.txt`). The top (`acq_top`) is open.

The current top is the *logic-column build* (RTL of commit 41b8bfc, flow of
commit 9753320): the placer holds the combiner, peak unit, scheduler and
window table in the logic column, where the placer had put the peak unit in
the SRAM field's channels before and the global router took its clock nets
round the SRAM rows (`runs/top_column_build.rst`). It was routed with no
violation, repaired by the ECO and written to GDS, and its whole sign-off
run (commit e846548) passes slack at slow and fast in both modes, clocks,
LVS, IR drop, power, routing, gate-level simulation and the rest, with these
exceptions: `electrical` (two gated-branch clock roots at a fanout of 16,
against 8), `rtl` (the register comparison with the RTL, cause not yet
found), `mutants` (25 of 30) and the locked goal of 14 windows. Its `drc`,
`levels`, `goals`, `faults` and `record` checks had not reported when these
records were written (seven of the nine DRC decks had finished, with no
marker). The ECO now splits clock drivers over the fanout
limit (commit 14071ef); its first run stopped with some nets unrouted, and
the step now follows the start of the incremental route (not yet run
again). Flat timing across the levels passes 171 of 173 items: insertion
meets its limit (4.316 ns at slow), and skew misses at slow (1.002 ns).

Earlier top layouts are recorded in `runs/top_rebuild.rst` (previous build,
commit 494767d), `runs/top_closure.rst` (closure build) and
`runs/top_metric_build.rst` (stored-metric build, whose peak unit stood in
the SRAM field). Open items are listed in `signoff/pending` and in the table
below.

Tile figures come from its sign-off run on commit 45c65ec. Top figures name
their build. The bench figures come from sign-off's function checks on
commit 41b8bfc, the top sign-off run on commit e846548 and the clean-clone
CI dry run on commit 6428c58 (14 of 14 passed), and the project's scripts
ran on the databases named in their rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | logic-column build at sign-off (commit e846548), both modes: setup +0.203 ns (slow, a grid port's capture register), hold +0.084 ns slow and +0.013 ns fast (grid SRAM data pins) (met). Earlier builds missed: previous build setup -0.477 ns; stored-metric build, routed and extracted, setup -1.891 ns and hold -1.612 ns | sign-off `slack`; `runs/top_column_build.rst` |
| `clk_fabric` 13.333 ns | setup at slow | met on the same run (the worst setup endpoint of the func mode is a `clk_core` one) | sign-off `slack` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | logic-column build on sign-off's parasitics: 3.314 to 4.316 ns at slow, 1.454 to 1.894 ns at fast over 30,281 sinks (met); earlier builds reached 4.697 ns (previous build) and 6.650 ns on global routes (stored-metric build) | `make flat-timing`; `runs/top_column_build.rst` |
| Skew over all sinks, flat | at most 0.7 ns | logic-column build on sign-off's parasitics: 1.002 ns at slow (miss), 0.439 ns at fast, from tile 3's lane registers to the latest grid SRAM clock pin; previous build 1.301 ns slow | `make flat-timing` |
| Tile clock pins | within 30 ps at each corner | logic-column build: 2.209 to 2.218 ns (9 ps) at slow on the global routes; sign-off's `clocks` check passes on the final layout | `runs/top_column_build.rst` |
| Neighbour crossings, flat | setup and hold at slow and fast | logic-column build on sign-off's parasitics: every crossing meets in both modes at both corners (171 of 173 flat items pass; the two misses are the skew items) | `make flat-timing` |
| Hold buffers | under 10% of cell area | tile 0.33%; top 4.53% on the logic-column build's final database (2,774 repair cells and 874 SRAM delay cells, 59,570 um2 of 1,314,154 um2) | `make hold-share` |
| Static IR drop | 1.5% in each level | tile 0.11%; top within its limit (sign-off `ir` passes, 2 of 2 items, logic-column build) | tile and top sign-off runs |
| Scan chains | every chain shifts | 12 of 12 shift at their traced and specified length (top chains 3,826, 3,826, 3,827 and 649 flops) on the final netlists of the logic-column build and the tile | `make scan-shift` |
| Control outputs after reset | never unknown | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` known after both resets, 409 samples (final netlist of the logic-column build) | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3, every sum of the workload | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4 items (tile sign-off, commit 45c65ec); top 18 of 18 runs on the synthesised and the logic-column build's final netlist | sign-off `gatesim` |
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
clone (commit 6428c58; later commits change the top's ECO stage, which CI
does not run, the pending list and the records) passed 14 of 14.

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
