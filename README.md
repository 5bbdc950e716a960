# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![routed acq_top: SRAM field, logic column and four tiles](runs/acq_top_route.png)

## Status

The design is not signed off. The tile (`acq_tile`) is signed off: its whole
sign-off run on this build ends in SIGNOFF PASS with 27 checks passed
(`runs/acq_tile_signoff.txt`). The top (`acq_top`) was rebuilt from an empty
build folder through its clock tree, global route with the clock balanced on
the routes, detailed route, a setup and hold ECO on the routed and extracted
database, and its final database and GDS (`runs/top_rebuild.rst`). Its
whole sign-off run was started on that layout and had not finished when
this revision was written; the checks it had finished are listed in
`runs/top_rebuild.rst` (slack, electrical, clocks and gatesim fail and mutants
is open, each with a row in `signoff/pending`; power and ir pass). Open items are listed in `signoff/pending` and in the
table below. The RTL is frozen (see below).

The top's layout was built by the flow on commit 494767d. The constraint of
the two reset ports changed after it (a one-period `set_max_delay` counted
with the capture clock's latency, which `signoff` requires of an asynchronous
input), so the next build of the top reruns from synthesis; the sign-off run
on that layout reads the changed constraint. Tile figures come from its
sign-off run on commit 6739b33 content (the tile's sources have not changed
since). The bench figures come from the CI dry run on commit 0f6c865, and the
project's scripts ran on the databases named in their rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | final top after the ECO, flow's own extraction, func mode: setup -0.016 ns (one held-metric register of the peak unit), hold -0.289 ns slow (one scan input) and -0.291 ns fast (5 endpoints, TNS -0.432 ns); 7 slew misses at slow (miss) | `runs/top_rebuild.rst` |
| `clk_fabric` 13.333 ns | setup at slow | met on the same report (the worst setup endpoint is a `clk_core` one) | `runs/top_rebuild.rst` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | 3.275 to 4.531 ns at slow, 1.485 to 2.231 ns at fast (final top, flow extraction, each tile copy's SPEF) | `make flat-timing` on the final databases |
| Skew over all sinks, flat | at most 0.7 ns | 1.256 ns slow, 0.746 ns fast over 29,861 sinks (misses; the peak unit's gated branches and one grid SRAM's clock pin, see `runs/top_rebuild.rst`) | `make flat-timing` |
| Tile clock pins | within 30 ps at each corner | 2.130 to 2.138 ns (8 ps, slow, global-route parasitics) | `runs/top_rebuild.rst` |
| Neighbour crossings, flat | setup and hold at slow and fast | every crossing meets in both modes; worst hold +0.156 ns (fast, tile 0 dump to the combiner) | `make flat-timing` on the final databases |
| Hold buffers | under 10% of cell area | tile 0.33%; top 6.40% on the final top (4,060 repair cells and 874 SRAM delay cells, 80,563 um2 of 1,258,183 um2) | `make hold-share` |
| Static IR drop | 1.5% in each level | tile 0.11%; top within its limit (sign-off `ir` passes, 2 of 2 items, on the rebuilt layout) | tile and top sign-off runs |
| Scan chains | every chain shifts | 12 of 12 shift at their traced length (2,344 to 3,687) on the placed top and routed tile of the previous build; not rerun on this build's final netlists | `make scan-shift` |
| Control outputs after reset | never unknown | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` known after both resets (placed top of the previous build; not rerun on this build) | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3, every sum of the workload | `make dump-latency` |
| Tile gate-level simulation | every run passes | 16 of 16 runs pass | tile sign-off |
| Bench run time | 12 runs under 40 s | 9 runs, 79 s of simulation summed under an eight-job CI run (miss) | CI `signoff-top-function` |
| Coverage | 90% of lines and branches | top 98.4% and 96.7%, tile 99.0% and 98.9% | CI |
| Mutants | 85% of 30, 70% of 20 | top 83% (25 of 30, pending) and 100%; tile 87% and 95% | CI |

The four-lane plan asked for 14 windows. The first synthesis put the
three-lane tile nearer the planned 18,500 cells, which the requirements
accept, and that build has 10 windows, so the locked goal of 14 stands open.

## RTL freeze

The RTL under `rtl/` is frozen at commit 7b487e7, the last commit that
changed it, on which the tile was signed off and the top built. From here on
an RTL change names in its commit the report, review finding or failing test
that calls for it.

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
clone (this revision's flow and constraints) passed 14 of 14 in 42 minutes
on a loaded machine.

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
