=====================================================================
Testbench run time against the 40 s budget
=====================================================================

The nine runs of ``tb/acq_tb.sv`` must take under 40 s together, because
gate simulation and mutants repeat them many times. On the machine of the
earlier runs they took 53 to 73 s. This record gives the cause, three
attempts to meet the budget on that machine, none of which did, and the
times on the machine that replaced it, where the same runs take 28 s.
Sources of commit 4e42cfc (RTL frozen, bench of commit 7eb6fe5) for the
first machine, and of commit 04b6844 (the same RTL and bench) for the
second.

Measurements
============

Every time below is the wall time of the nine runs one after another, each
built with sign-off's own Verilator command line for the bench check (its
``build.log.cmd`` and ``compile.log.cmd``, ``-O1``, one thread) and run
with its ``run.*.log.cmd`` arguments.

.. list-table:: Wall time of the nine runs
   :header-rows: 1

   * - Run
     - Simulated
     - Idle machine, 2026-12-22
     - Top's whole sign-off run (``-j 12``)
   * - workload
     - 24,520 strobes
     - 9.1 s
     - 10.9 s
   * - idle
     - 20,420 strobes
     - 7.3 s
     - 8.6 s
   * - reload
     - 20,420 strobes
     - 5.9 s
     - 8.6 s
   * - redwell
     - 24,520 strobes
     - 9.0 s
     - 11.6 s
   * - core_reset
     - 28,900 strobes
     - 8.9 s
     - 12.4 s
   * - fabric_reset
     - 20,460 strobes
     - 7.9 s
     - 8.9 s
   * - stall
     - 16,520 strobes
     - 6.4 s
     - 6.3 s
   * - strobe
     - 24,600 strobes
     - 8.6 s
     - 9.0 s
   * - malformed
     - 700 strobes
     - 0.3 s
     - 0.4 s
   * - total
     - 181,060 strobes (44.2 ms)
     - 63.3 s
     - 76.8 s

The last column sums the wall times that Verilator printed in the top's
whole sign-off run (``runs/acq_top_signoff_04b6844.txt``); sign-off's own note on
that run gives 73 s. The same nine runs took 53 s on 2026-12-21, also on
the idle machine.

Cause
=====

A ``perf`` profile of the workload run (2026-12-21) put 71% of the time in
the design's code, 28% of all in the kit clock gate's model, and 23% in the
scheduler's trigger evaluation. The RTL holds 111 clock gates
(``sg13g2_slgcp_1``, 99 at the top level and three in each tile), and each
gated clock is a trigger of its own: the generated scheduler evaluates 129
active-region triggers, 111 of them gated clocks, on every pass through the
active region. The per-cycle cost is therefore set by the clock gating,
not by the bench, whose own code takes under 8%.

Attempts
========

1. Simpler model of the clock gate cell (2026-12-21). A two-line latch
   model in place of the one that sign-off generates from the cell's
   Liberty cut the workload run from 6.9 to 5.3 s. It cannot be used,
   since sign-off builds every kit cell's model itself.

2. Simulation model in the clock gate wrapper (2026-12-22). With
   ``acq_clock_gate`` holding a plain latch and AND for Verilator and the
   kit cell otherwise, the nine runs took 57.7 s against 63.3 s one after
   another, and 52.3 against 63.2 s with both builds running side by side.
   That is short of 40 s, and sign-off's design rules allow no ``ifdef`` on
   a tool in the RTL. Not adopted.

3. Shorter runs (2026-12-22). A copy of the bench that prints the core
   cycle of every packet shows that the runs end 1,362 to 4,726 core
   cycles after their last packets, 24,275 cycles in all against the
   5,141,129 simulated (0.5%). Each run lasts the
   milliseconds that its dwells need plus the two-millisecond capture and
   replay latency, so shortening them means dropping dwells that the runs
   are built for (back-to-back dwells, reloads at every phase, resets in
   mid-dwell). Not done.

Replacement machine
===================

The machine was replaced after the runs of 2026-12-22 morning (15
cores, AMD EPYC). Both levels were rebuilt on it from an empty build
folder (``runs/clean_rebuild.rst``), and the bench binary that sign-off
built in the top's whole sign-off run (commit 04b6844,
``runs/acq_top_signoff_04b6844.txt``) was run again with its ``run.*.log.cmd``
arguments, one run after another, on the idle machine.

.. list-table:: Wall time of the nine runs on the replacement machine
   :header-rows: 1

   * - Run
     - Idle machine, one after another
     - Top's whole sign-off run (``-j 12``)
   * - workload
     - 4.25 s
     - 4.72 s
   * - idle
     - 3.03 s
     - 3.68 s
   * - reload
     - 3.24 s
     - 3.34 s
   * - redwell
     - 4.15 s
     - 4.69 s
   * - core_reset
     - 4.39 s
     - 4.65 s
   * - fabric_reset
     - 3.29 s
     - 4.17 s
   * - stall
     - 2.45 s
     - 2.92 s
   * - strobe
     - 3.35 s
     - 3.61 s
   * - malformed
     - 0.13 s
     - 0.14 s
   * - total
     - 28.3 s
     - 31.9 s

The last column sums the wall times that Verilator printed. Sign-off's bench
check in that run passed 13 of 13 items and, unlike the run on commit
0823a82, gave no note that the runs exceed 40 s. The tile's whole sign-off
run on the same machine gave none either.

Outcome
=======

The budget is met on the project's machine, by 12 s when idle, and the
``bench_seconds`` row is taken out of ``signoff/pending``. The design and
the bench did not change, so the margin belongs to the machine. On a
machine like the first one the runs would again take over 50 s, and the
cause above still holds. Fewer gated clocks in the RTL would remove it at a
cost in clock power, and were not tried.
