# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![placed acq_top: SRAM field, logic column and four tiles](runs/acq_top_place.png)

## Status

The design is not signed off. The tile has been through clock tree, routing,
GDS and a whole sign-off run, which passes every check but gate-level
simulation (verdict OPEN). The top stands at placement, at the specification's
clock with ideal clocks: its clock tree, routing, GDS and sign-off come next.
Open items are listed in `signoff/pending`.

The table below compares the specification's targets with what has been
measured. Tile figures come from its sign-off run on commit 41af9d8, top
figures from its placement on commit edd0653, and the bench figures from
commit 73e3b7e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | setup +0.045 ns placed, ideal clocks; hold not yet | `runs/top_placement.rst` |
| `clk_fabric` 13.333 ns | setup at slow | setup +2.003 ns placed | `runs/top_placement.rst` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | tile 1.971 ns mean, 0.352 ns (slow); top not built | tile sign-off |
| Hold buffers | under 10% of cell area | tile 0.33%; top not built | tile clock-tree stage |
| Static IR drop | 1.5% in each level | tile 0.11%; top not analysed | tile sign-off |
| Tile gate-level simulation | every run passes | fails from three of four starts (pending) | tile sign-off |
| Lane to combiner | at most 9 cycles | 3 + 2 k by construction, 9 from tile 3; no project script yet | |
| Bench run time | 12 runs under 40 s | 9 runs, 60 to 85 s of simulation | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 | top 83% (25 of 30, pending) and 95%; tile 87% and 95% | sign-off `mutants` |

The four-lane plan asked for 14 windows. The first synthesis put the
three-lane tile nearer the planned 18,500 cells, which the requirements
accept, and that build has 10 windows, so the locked goal of 14 stands open.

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
committed vectors are current, runs `signoff run --only lock,design,bench` (and
mutants) on both levels, takes `acq_tile` through placement and `acq_top`
through its power grid, checks both floorplans, runs `signoff run --early` on
each level and ends with a line `N passed, N failed`. The top's scan chains and
placement are checked by `make check-top-floorplan` after `make top-place`,
which CI leaves out for its run time.
