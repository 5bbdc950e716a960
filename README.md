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

<img src="runs/acq_top_route.png" width="800" alt="routed acq_top of release 1.1: SRAM field, logic column and four tiles">

## Targets and results

The table gives the figures of release 1.1, the build of commit 760218d
(`runs/scan_build.rst`, run 6): `make signoff` in a clean clone, on its
final databases, unless the row says otherwise. Its build folder was
started empty at commit a47f60e and kept across six runs of the target;
each run rebuilt only the stages whose inputs had changed, and the last
rebuilt none. A second `make signoff` in a new clone of the same commit,
from an empty build folder, ended with exit 0 and the same figures and
verdicts, its routed and final top databases byte for byte the same
(`runs/scan_build.rst`, "Rebuild from an empty folder"). The layout
picture above is this build's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 10 | 10, every window of the three-lane build | sign-off `goals` |
| `clk_core` 8.427 ns, `acq_tile` | setup at slow, hold at slow and fast | setup +0.322 ns, hold +0.038 ns, sign-off extraction | sign-off `slack` (`runs/acq_tile_signoff_760218d.txt`) |
| `clk_core` 8.427 ns, `acq_top` | setup at slow, hold at slow and fast | setup +0.141 ns, hold +0.016 ns (lowest over corners and modes) | sign-off `slack`, 39 of 39 (`runs/acq_top_signoff_760218d.txt`) |
| `clk_fabric` 13.333 ns | setup at slow | met (no `clk_fabric` item fails) | sign-off `slack` |
| Tile outline (`die_area_um2`) | at most 853,200 um2 | 853,194 um2 (654.24 x 1,304.10 um) | sign-off `goals` |
| Top outline (`die_area_um2`) | at most 8,287,400 um2 | 8,287,380 um2 (6,107.04 x 1,357.02 um, 4.500:1) | sign-off `goals` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `make check-tile-floorplan` |
| Channels between tiles | at most 20 um | 19.68 um | `make check-top-floorplan` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | `clk_core` 3.417 to 4.080 ns at slow, 1.501 to 1.787 ns at fast | `make flat-timing` |
| Skew over all sinks, flat | at most 0.7 ns | 0.663 ns at slow, 0.286 ns at fast | `make flat-timing` |
| Neighbour crossings, flat | setup and hold at slow and fast | 173 of 173 flat items pass; worst flat setup +0.141 ns, hold +0.016 ns | `make flat-timing` (`runs/flat_timing_760218d.txt`) |
| Tile clock pins | within 30 ps at each corner | sign-off `clocks` 16 of 16 | sign-off `clocks` |
| Hold buffers | under 10% of cell area | tile 0.33%, top 5.01% | `make hold-share` |
| Static IR drop | 1.5% in each level | both pass sign-off `ir` | sign-off `ir` |
| Antennas | no violation | both levels pass sign-off `antenna`, which judges the nets into the tiles | sign-off `antenna` |
| Routing and DRC | no violation | `routing` and `drc` pass at both levels; the top's `drc` leaves the kit's extra rules out (`[decks] extra_rules = false`), as its `--release` run does at this size | sign-off `routing`, `drc` |
| Power on the workload | reported | tile 31.56 mW, top 187.53 mW | sign-off `power` |
| Scan chains | every chain shifts | 12 of 12; top chains 3,822, 3,822, 3,823 and 645, with no reset or synchronizer flop on any chain | `make scan-shift`, `make check-top-floorplan` |
| Control outputs after reset | never unknown | 3 control outputs, 409 samples, 0 failures | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3 | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4, top 18 of 18 | sign-off `gatesim` |
| Coverage | 90% of lines and branches | sign-off `coverage` passes at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | sign-off `mutants` passes at both levels (survivors: tile 6 and 100, top 1, 5, 11 and 21) | sign-off `mutants` |
| Bench run time | runs under 40 s | **not met** on the Intel Xeon machine of 2026-12-23: 57 s for the nine runs one after another; 28.3 s on the AMD EPYC machine of 2026-12-22; in this build the top's sign-off noted "the runs took 40 s in all", beside the project checks | `runs/release_build.rst`, "Bench time"; `runs/bench_time.rst` |

Every figure comes from `runs/acq_tile_signoff_760218d.txt`,
`runs/acq_top_signoff_760218d.txt`, `runs/project_checks_760218d.txt` and
`runs/flat_timing_760218d.txt`, the logs of run 6.

## Status

Release 1.1 (commit 760218d, `runs/release_1.1.rst`) is signed off at
both levels: in `make signoff`, `acq_tile` SIGNOFF PASS (28 checks) and
`acq_top` SIGNOFF PASS (30 checks), with every project check and `test-`
target passing; and with `signoff run --release`, tile SIGNOFF PASS (29)
and top SIGNOFF PASS (31). The pending list (`signoff/pending`) is empty.
The reset and synchronizer flops are off the scan chains, and the top's
floorplan check fails on a synchronizer scan flop or a stale exclusion
name (`runs/scan_synchronizers.rst`). Not run: the kit's extra DRC rules
at the top (left out at this size, by the sign-off configuration and by
`--release`) and the kit's density rules.

Release 1.0 (commit ee1af93) was signed off in the same way, but its top
has the 8 flops of the FIFOs' peer level synchronizers on scan chains 8
to 11, against the interface specification (Scan); release 1.1 replaces
it.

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

Release 1.1 is the build of commit 760218d (`runs/scan_build.rst`, runs 1
to 6; `runs/release_1.1.rst` lists its sign-off runs and what was not
run): both levels signed off in `make signoff` and with `--release` on
that build. The hand-off views of both levels were written from its final
databases and read back by `make check-views` (both PASS). No ECO script
or patch outside the build's stages was needed for it: every stage of the
top, from the floorplan to the final database, is in `make signoff`.

Release 1.0 (commit ee1af93, `runs/release_1.0.rst`,
`runs/release_build.rst`) is superseded.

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
level and ends with a line `N passed, N failed`. The last dry run on a clean clone (commit ffbdcd7, empty HOME) passed 14
of 14 in 16 minutes.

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

Release 1.0's figures are in `runs/release_build.rst`; earlier builds and
their figures are recorded in `runs/build_history.rst` and the run records
it names.
