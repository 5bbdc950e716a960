# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![placed acq_tile](runs/images/acq_tile_place.png)

## Status

The design is not signed off. This is the trial-netlist stage: full-size RTL,
specification, bit-exact model, self-checking testbench, constraints for both
modes, and both levels placed. Clock trees, routing, GDS and the full sign-off
run come next.

The table below compares the specification's targets with what has been
measured. Each figure names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | pending | |
| `clk_core` placed WNS, slow corner, acq_tile | within 0.42 ns of 8.427 ns | pending | |
| Tile utilization | 58% | pending | |

## Tools

The project needs the machine's EDA installation: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The IHP SG13G2 kit is read
from `$PDK_ROOT`. `.ci/run` installs pytest.

## Test command

CI runs `bash .ci/run`, which installs its packages and calls
`bash scripts/ci.sh`. That script runs the model tests, checks that the
committed vectors are current, runs `signoff run --only lock,design,bench` (and
mutants) on both levels, takes `acq_tile` through placement, runs
`signoff run --early` on each level and checks the placed floorplan. It ends
with a line `N passed, N failed`.
