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

<img src="runs/acq_top_route.png" width="800" alt="routed acq_top of the build of commit 04b6844: SRAM field, logic column and four tiles">

## Targets and results

The release build (`runs/release_build.rst`) is one `make signoff` in a
clean clone of commit 8457b75 with an empty build folder. Its tile was
signed off; its top had not reached sign-off when this record was written,
so the top's closure figures below still come from the whole sign-off run
of the build of commit 04b6844 (`runs/acq_top_signoff_04b6844.txt`), on a
tile that differs from the release tile in detailed placement. Each row
names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 10 | 10, every window of the three-lane build | sign-off `goals`, release build (tile) |
| `clk_core` 8.427 ns, `acq_tile` | setup at slow, hold at slow and fast | setup +0.322 ns, hold +0.038 ns, sign-off extraction | sign-off `slack`, release build (`runs/acq_tile_signoff.txt`) |
| `clk_core` 8.427 ns, `acq_top` | setup at slow, hold at slow and fast | setup +0.068 ns at slow, hold +0.025 ns (lowest over the corners), both modes | sign-off `slack`, build of commit 04b6844 |
| `clk_fabric` 13.333 ns | setup at slow | met (no `clk_fabric` item fails) | sign-off `slack`, build of commit 04b6844 |
| Tile outline (`die_area_um2`) | at most 853,200 um2 | 853,194 um2 (654.24 x 1,304.10 um) | sign-off `goals`, release build (tile) |
| Top outline (`die_area_um2`) | at most 8,287,400 um2 | 8,287,380 um2 (6,107.04 x 1,357.02 um, 4.500:1) | sign-off figures, build of commit 04b6844 |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | 3.363 to 3.991 ns at slow, 1.446 to 1.811 ns at fast | `make flat-timing`, build of commit 04b6844 |
| Skew over all sinks, flat | at most 0.7 ns | 0.628 ns at slow, 0.365 ns at fast | `make flat-timing`, build of commit 04b6844 |
| Neighbour crossings, flat | setup and hold at slow and fast | 173 of 173 flat items pass | `make flat-timing`, build of commit 04b6844 |
| Tile clock pins | within 30 ps at each corner | sign-off `clocks` 16 of 16 | build of commit 04b6844 |
| Hold buffers | under 10% of cell area | tile 0.33%, top 5.03% | `make hold-share`, build of commit 04b6844 |
| Static IR drop | 1.5% in each level | tile 0.110% (1.32 mV, release build); top 0.172% (build of commit 04b6844) | sign-off `ir` |
| Antennas | no violation | tile: sign-off `antenna` passes (release build); top: sign-off `antenna` passes and judges the nets into the tiles on the first ECO round's database of a development build of commit 8457b75's flow | `runs/antenna_lef.rst` |
| Routing and DRC | no violation | tile: `routing` and `drc` pass (release build); top: 0 router violations, 0 KLayout markers (build of commit 04b6844) | sign-off `routing`, `drc` |
| Power on the workload | reported | tile 31.56 mW (release build); top 188.1 mW (build of commit 04b6844) | sign-off `power` |
| Scan chains | every chain shifts | 12 of 12 at their specified length | `make scan-shift`, build of commit 04b6844 |
| Control outputs after reset | never unknown | known after both resets | `make reset-xcheck`, build of commit 04b6844 |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3 | `make dump-latency`, build of commit 04b6844 |
| Gate-level simulation | every run passes | tile 4 of 4 (release build); top 18 of 18 (build of commit 04b6844) | sign-off `gatesim` |
| Coverage | 90% of lines and branches | top 98.4% and 96.7%, tile 99.0% and 98.9% | sign-off `coverage`, CI dry run of commit 1b98b4c |
| Mutants | 85% of 30, 70% of 20 | top 26 of 30 and 20 of 20; tile 29 of 30 and 19 of 20 | sign-off `mutants`, CI dry run of commit 1b98b4c and release build (tile) |
| Bench run time | runs under 40 s | not measured on an idle machine since the `workload` change of commit 602c297; 70 s in the CI dry run beside the release build (28.3 s idle before the change, `runs/bench_time.rst`) | sign-off `bench` note |

## Status

`acq_tile` is signed off: in the release build its sign-off ends in
SIGNOFF PASS (27 checks passed, `lock` not applicable beside the clone),
and `signoff run --release` on the same build ends in SIGNOFF PASS with 29
checks passed, `lock` and `record` among them.

`acq_top` is not signed off from the release build yet. Its flow was in the
ECO rounds after routing when this record was written, so its sign-off and
the project's checks had not run. The last whole sign-off run of the top, on
the build of commit 04b6844, passed every check except the throughput goal,
which the corrected locked limit (at least 10 windows) now meets. The
pending list (`signoff/pending`) is empty.

The tile's abstract now carries antenna gate and diffusion areas on every
pin, so sign-off's own antenna check judges the nets into the tiles, and the
strict run of the kit's antenna deck that stood in for it was removed. Three
tile mutants that survived before are killed by the `workload` run. The six
survivors left are argued from the RTL in the test plan
(`tests/cases/README.rst`, "Mutants that no port shows"). Tile survivor 6
changes the tile's own `dump_out_q` port but no port of `acq_top`, and only
a bench at the tile's ports could kill it, which the tile's sign-off does
not run; it stays a listed weakness.

## Release

Release 1.0 has not been made. It waits for the release build to pass at
the top; `runs/release_1.0.rst` lists what stands and what is open.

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
level and ends with a line `N passed, N failed`. The last dry run on a clean clone (commit 1b98b4c, empty HOME) passed 14
of 14 in 28 minutes, beside the release build.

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
