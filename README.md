# Trailhead-ACQ acquisition engine

Trailhead-ACQ is the assisted hot-start GPS/QZSS L1 search engine of a
standalone receiver, hardened on IHP SG13G2 as one hard macro (`acq_top`)
closed at 118.668 MHz. It captures 2-bit I/Q baseband one millisecond at a
time, replays each millisecond 28 times through 12 correlator lanes in four
copies of one hardened tile (`acq_tile`), combines the milliseconds of each
dwell differentially in a grid SRAM per window and reports the best and second
cell of each window over AXI4-Stream. The design, its interface and its review
are in `doc/` (reStructuredText).

![routed acq_top, kept-encoding build after the third ECO round (flow of commit cf1786d): SRAM field, logic column and four tiles](runs/acq_top_route.png)

## Status

The design is not signed off. The tile (`acq_tile`) is signed off: its whole
sign-off run on commit 45c65ec ends in SIGNOFF PASS with 27 checks passed
(`runs/acq_tile_signoff.txt`). The top (`acq_top`) is open.

The current top is the *kept-encoding build* (`runs/top_encoding_build.rst`;
RTL of commit 41b8bfc, flow of commit cf1786d). It differs from the
logic-column build before it (`runs/top_column_build.rst`) in three ways:
synthesis keeps every state register in the RTL's encoding, since the
window table's sequencer recoded one-hot had made sign-off's register
comparison with the RTL fail (585 registers); the ECO balances the clock on
the extracted wires before its repair (register branch chain, the tree
builder's delay buffers on late branches, late clock gates); and a second
and third ECO round (`make top-mend`, `make top-mend3`) repair slew,
fanout, setup and hold on the extracted wires of the round before.

A whole sign-off run of the first ECO round's final database (in a second
checkout of the same repository, flow of commit 6a10e40, where `lock` had
nothing to compare) passed `rtl` (its pending row is removed), `equiv`,
`gatesim` 18 of 18, `lvs`, `ir`, `power`, `routing`, `clocks`,
`crossings`, `structure` and the rest that reported, and failed `slack`
(recovery -0.950 ns at slow on 93 window-entry resets, hold -0.016 ns at
fast) and `electrical` (one buffer at 328 fF against 300); the clock-fanout
items passed. It was ended while `drc` ran (five decks finished, no
marker). Those misses came from the first round's slew repair, timed on
wire-load models. A second ECO round left recovery at -0.508 ns (a weak
buffer that its own slew repair added), and a third round without slew
repair closed it: on the final database (flow of commit cf1786d) sign-off's
`slack` (39 of 39), `electrical` (19 of 19) and `clocks` (16 of 16) pass,
with setup +0.068 ns at slow and hold +0.035 ns slow and +0.030 ns fast.
Only those three checks have run on it; the whole sign-off run of it from
this checkout is still to be made.

Flat timing on the final database (sign-off's parasitics of the run above):
171 of 173 items pass, every neighbour crossing meets in both modes at both
corners, insertion 4.383 ns at slow (met), skew 1.020 ns at slow (miss,
pending) and 0.465 ns at fast; the top's registers' mean now sits within
0.05 ns of the tiles'.

Earlier top layouts are recorded in `runs/top_column_build.rst`
(logic-column build, commit e846548), `runs/top_rebuild.rst`,
`runs/top_closure.rst` and `runs/top_metric_build.rst`. Open items are
listed in `signoff/pending` and in the table below.

Tile figures come from its sign-off run on commit 45c65ec. Top figures name
their build and run. The bench figures come from sign-off's function checks
of the kept-encoding run and the clean-clone CI dry runs on commits 6a10e40,
f46cf63 and bc8dde0 (14 of 14 passed each), and the project's scripts ran on the databases named in their
rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Windows in real time (`bench_windows_realtime`) | at least 14 | 10, every window of the three-lane build (pending) | bench `workload` |
| `clk_core` 8.427 ns, acq_tile | setup at slow, hold at slow and fast | setup +0.333 ns, hold +0.043 ns (fast), sign-off extraction | tile sign-off |
| `clk_core` 8.427 ns, acq_top | setup at slow, hold at slow and fast | kept-encoding build after the third ECO round, sign-off's `slack` alone (flow of commit cf1786d): 39 of 39 items pass, both modes: setup +0.068 ns at slow (a window entry's reset recovery), hold +0.035 ns slow and +0.030 ns fast (met). First round: recovery -0.950 ns; second round: -0.508 ns. Logic-column build: setup +0.203 ns, hold +0.013 ns fast (commit e846548) | sign-off `slack`; `runs/top_encoding_build.rst` |
| `clk_fabric` 13.333 ns | setup at slow | met on the same run (no `clk_fabric` item fails) | sign-off `slack` |
| Tile utilization | 58% | 57.8% placed, before the clock tree | `runs/tile_placement.rst` |
| Channels between tiles | at most 20 um | 19.68 um | `runs/top_placement.rst` |
| Die aspect ratio | 4.5:1 | 6,107.04 x 1,357.02 um, 4.500:1 | `runs/top_placement.rst` |
| Lanes per tile | 3 or 4, nearest 18,500 cells | 3 (24,594 cells; 32,357 at four) | `runs/first_synthesis.rst` |
| Insertion delay, flat | at most 5.1 ns | kept-encoding build's final database (third ECO round, commit cf1786d) on sign-off's parasitics: 3.363 to 4.383 ns at slow, 1.446 to 1.911 ns at fast over 30,273 sinks (met); logic-column build 4.316 ns | `make flat-timing`; `runs/top_encoding_build.rst` |
| Skew over all sinks, flat | at most 0.7 ns | kept-encoding build's final database: 1.020 ns at slow in both modes (miss, pending), 0.465 ns at fast, from tile 3's lane registers to the result FIFO's entry registers behind their gates; logic-column build 1.002 ns, previous build 1.301 ns | `make flat-timing` |
| Tile clock pins | within 30 ps at each corner | kept-encoding build: 2.254 to 2.262 ns (8 ps) at slow on the global routes; sign-off's `clocks` check passes on the first round's final layout | `runs/top_encoding_build.rst` |
| Neighbour crossings, flat | setup and hold at slow and fast | kept-encoding build's final database on sign-off's parasitics: every crossing meets in both modes at both corners (171 of 173 flat items pass; the two misses are the skew items) | `make flat-timing` |
| Hold buffers | under 10% of cell area | tile 0.33%; top 5.00% on the kept-encoding build's final database (4,062 cells, 66,324 um2 of 1,327,350 um2, 874 of them SRAM delay cells) | `make hold-share` |
| Static IR drop | 1.5% in each level | tile 0.11%; top within its limit (sign-off `ir` passes, 2 of 2 items, kept-encoding build's first ECO round) | tile and top sign-off runs |
| Scan chains | every chain shifts | 12 of 12 shift at their traced and specified length (top chains 3,823, 3,824, 3,824 and 649 flops) on the final netlist of the kept-encoding build's second ECO round and the tile's; the third round added no flop | `make scan-shift` |
| Control outputs after reset | never unknown | `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` known after both resets, 409 samples (final netlist of the kept-encoding build) | `make reset-xcheck` |
| Lane to combiner | at most 9 cycles | 3, 5, 7 and 9 cycles from tiles 0 to 3, every sum of the workload | `make dump-latency` |
| Gate-level simulation | every run passes | tile 4 of 4 items (tile sign-off, commit 45c65ec); top 18 of 18 runs on the synthesised and the final netlist of the kept-encoding build's first ECO round | sign-off `gatesim` |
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
clone (commit bc8dde0; later commits change only the records) passed 14 of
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
