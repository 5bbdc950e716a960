# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`,
6,107.04 x 1,357.02 um) closed at 118.668 MHz. It captures 2-bit I/Q
baseband one millisecond at a time, replays each millisecond 28 times
through 12 correlator lanes in four copies of one hardened tile
(`acq_tile`), combines the milliseconds of each dwell differentially in a
grid SRAM per window and reports the best and second cell of each window
over AXI4-Stream. The design, its interface, the integration datasheet and
the design review are in `doc/`.

<img src="runs/acq_top_route.png" width="800" alt="routed acq_top of the release build: SRAM field, logic column and four tiles">

## Targets and results

The table gives the figures of release 1.0, the release build of commit
ee1af93 (`runs/release_build.rst`): one `make signoff` in a clean clone with
an empty build folder (fast-forwarded to commit 4c816e3, which changes only
the project-checks recipe, before that step), on its final databases,
unless the row says otherwise. Release 1.0 has 8 level-synchronizer flops
of the FIFOs on the top's scan chains. The build of commit 438a33a takes
them off and is not yet signed off at the top (see Status); the
specification and the datasheet give its scan chains.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 10 | 10, every window of the three-lane build | sign-off `goals` |
| `clk_core` 8.427 ns, `acq_tile` | setup at slow, hold at slow and fast | setup +0.322 ns, hold +0.038 ns, sign-off extraction | sign-off `slack` (`runs/acq_tile_signoff.txt`) |
| `clk_core` 8.427 ns, `acq_top` | setup at slow, hold at slow and fast | setup +0.246 ns, hold +0.029 ns (lowest over corners and modes) | sign-off `slack`, 39 of 39 (`runs/acq_top_signoff.txt`) |
| `clk_fabric` 13.333 ns | setup at slow | met (no `clk_fabric` item fails) | sign-off `slack` |
| Tile outline (`die_area_um2`) | at most 853,200 um2 | 853,194 um2 (654.24 x 1,304.10 um) | sign-off `goals` |
| Top outline (`die_area_um2`) | at most 8,287,400 um2 | 8,287,380 um2 (6,107.04 x 1,357.02 um, 4.500:1) | sign-off `goals` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `make check-top-floorplan` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | `clk_core` 3.476 to 4.082 ns at slow, 1.524 to 1.845 ns at fast | `make flat-timing` |
| Skew over all sinks, flat | at most 0.7 ns | 0.606 ns at slow, 0.320 ns at fast | `make flat-timing` |
| Neighbour crossings, flat | setup and hold at slow and fast | 173 of 173 flat items pass; worst flat setup +0.246 ns, hold +0.029 ns | `make flat-timing` (`runs/release_flat_timing.txt`) |
| Tile clock pins | within 30 ps at each corner | sign-off `clocks` 16 of 16 | sign-off `clocks` |
| Hold buffers | under 10% of cell area | tile 0.33%, top 5.19% | `make hold-share` |
| Static IR drop | 1.5% in each level | both pass sign-off `ir` | sign-off `ir` |
| Antennas | no violation | both levels pass sign-off `antenna`, which judges the nets into the tiles | sign-off `antenna` |
| Routing and DRC | no violation | `routing` and `drc` pass at both levels (the top's `drc` in `make signoff` with the kit's extra rules too) | sign-off `routing`, `drc` |
| Power on the workload | reported | tile 31.56 mW, top 188.41 mW | sign-off `power` |
| Scan chains | every chain shifts | 12 of 12 (top chains 3,823, 3,824, 3,824 and 649); build of 438a33a: 12 of 12 at the specified 3,822, 3,822, 3,823 and 645 | `make scan-shift` |
| Control outputs after reset | never unknown | 3 control outputs, 409 samples, 0 failures | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3 | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4, top 18 of 18 | sign-off `gatesim` |
| Coverage | 90% of lines and branches | sign-off `coverage` passes at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | sign-off `mutants` passes at both levels (survivors: tile 6 and 100, top 1, 5, 11 and 21) | sign-off `mutants` |
| Bench run time | runs under 40 s | **not met** on the Intel Xeon machine of 2026-12-23: 57 s for the nine runs one after another (the bench of commit 04b6844 takes 54 s there); 28.3 s on the AMD EPYC machine of 2026-12-22 | `runs/release_build.rst`, "Bench time"; `runs/bench_time.rst` |

## Status

Current build: commit 438a33a, one build folder in a clean clone
(`runs/scan_build.rst`), with the FIFOs' peer level synchronizers kept off
the scan chains and a floorplan check that fails on a synchronizer scan
flop or a stale exclusion name (`runs/scan_synchronizers.rst`).

- `acq_tile`: SIGNOFF PASS (28 checks), the same figures as release 1.0.
- `acq_top`: **not signed off**. `signoff run` ends in SIGNOFF FAIL with
  29 checks passed and `electrical` failed at one pin: the clock pin of
  the row-0 grid SRAM in column 2 has 0.883 ns of slew at slow against
  0.595 ns, behind the buffer that the clock round placed 1.7 mm away
  beside its tap's driver. The item stands in `signoff/pending`. Slack
  passes (39 of 39, setup +0.141 ns, hold +0.019 ns), power 187.6 mW.
  The top's sign-off now leaves the kit's extra DRC rules out, as its
  `--release` run does at this size.
- Every project check and `test-` target passed on this build, flat
  timing with 173 of 173 items and `clk_core` skew 0.682 ns at slow
  (`runs/project_checks_438a33a.txt`, `runs/flat_timing_438a33a.txt`).
- Open: the slew item above; `--release` at both levels; a new layout
  picture of the top; the datasheet's `clk_fabric` insertion and the
  targets table above still come from release 1.0.

Release 1.0 (commit ee1af93) was signed off at both levels, in `make
signoff` (tile 28 checks, top 30 with the kit's extra DRC rules) and with
`--release` (tile 29, top 31), and every project check passed
(`runs/release_project_checks.txt`).

The bench's nine runs took 57 s on the machine of 2026-12-23 (Intel Xeon,
budget 40 s) and 28.3 s on the AMD EPYC machine of 2026-12-22
(`runs/bench_time.rst`); the cause is the RTL's 111 clock gates as
simulator triggers, not the bench. The bench time is not a sign-off item.

The six mutant survivors are argued from the RTL in the test plan
(`tests/cases/README.rst`, "Mutants that no port shows"). Tile survivor 6
changes the tile's own `dump_out_q` port but no port of `acq_top`, and only
a bench at the tile's ports could kill it, which the tile's sign-off does
not run; it stays a listed weakness.

## Release

Release 1.0 is the release build of commit ee1af93 (fast-forwarded to
4c816e3 for its project checks): both levels signed off in `make signoff`
and with `--release` on that build. Its records were committed in
86c1990 (`runs/release_build.rst`), and `runs/release_1.0.rst` lists the
views and what was not run. The hand-off views of both levels were written from the release build's final
databases and read back by `make check-views` (both PASS).

## RTL freeze

The RTL under `rtl/` was frozen at commit 7b487e7, on which the tile was
first signed off. From there on an RTL change names in its commit the
report, review finding or failing test that calls for it. One change has
been made since: commit 41b8bfc (`acq_peak.sv`, stored entry metrics;
reason: the top's sign-off slack report, setup -0.477 ns at
`u_peak/held_best_metric`; design review L1).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model and script tests, generated bench vectors and test plan (`tests/cases/`) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS settings and the project's own stages and view scripts |
| `scripts/` | project checks and CI |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration datasheet, design review |
| `runs/` | run table, run records, sign-off logs and layout pictures |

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
level and ends with a line `N passed, N failed`. The last dry run on a clean clone (commit 4e1f6e7, empty HOME) passed 14
of 14 in 14 minutes.

## Building and signing off

Each level is built stage by stage (`make tile-final`, `make top-final`,
whose last stages are the routed top's ECO rounds `top-eco`, `top-mend`,
`top-mend3`, `top-skew` and `top-mend5`, then the final database and GDS).
Every stage saves its database under `build/` and reruns only when the
content of its inputs changes. `make views` writes the hand-off views of
both levels under `build/views/` (the integration datasheet lists them), and
`make check-views` reads them back. `make signoff` rebuilds every level,
runs `signoff` at the tile beside the top's flow, then at the top beside the
project's own checks, each of which has a `test-` target that shows it
failing on a bad input:

| Target | Check |
|---|---|
| `check-tile-floorplan`, `check-top-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, chains, routing layers |
| `flat-timing` | both netlists linked flat with each tile copy's parasitics: every neighbour crossing at slow and fast, setup and hold, in both modes, and insertion delay and skew over all sinks |
| `hold-share` | hold buffers as a share of each level's cell area |
| `scan-shift` | every chain shifted in Icarus on the final netlists and held to the length in the specification's scan table |
| `reset-xcheck` | four-state simulation from an unknown start: no control output unknown after reset |
| `dump-latency` | every sum of the workload from a lane's dump register to the combiner, at most 3 + 2k cycles from tile k |
| `check-views` | every hand-off view of both levels read back by the tool that consumes it |

Earlier builds and their figures are recorded in `runs/build_history.rst`
and the run records it names.
