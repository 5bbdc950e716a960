=====================================================================
Build with the synchronizers off the scan chains
=====================================================================

Both levels were rebuilt by ``make signoff`` in a clean clone of commit
a47f60e at the same path as the release build, with ``build/`` linked to an
empty folder and the locked limits beside the clone, at the flow's pinned
thread counts. Commit a47f60e names the FIFOs' peer level synchronizers in
the top's scan exclusion list (``runs/scan_synchronizers.rst``) and leaves
the kit's extra DRC rules out of the top's sign-off, as its ``--release``
run does at this size. The machine was an AMD EPYC with 15 cores.

The target ran four times in the same build folder. Each run kept every
stage whose inputs were unchanged, so the tile and the top up to its third
ECO round were built once, and the later runs began at the clock round
(``top-skew``). The clone was fast-forwarded before each run, and once
during the first, to the commits below; only the clock round's scripts and
settings changed between runs.

.. list-table:: Runs of make signoff (UTC, 2026-12-23 and 24)
   :header-rows: 1

   * - Run
     - Commit
     - Start
     - Result
   * - 1
     - a47f60e (02554dc from the top's first ECO round on)
     - 21:21
     - tile final 21:33, tile sign-off SIGNOFF PASS (28 checks); top routed
       22:19 with 0 violations, ECO rounds 1 to 3 ended 22:40, 23:01 and
       23:07; the clock round stopped with "no late clock gate was moved"
   * - 2
     - 871acbc
     - 23:22
     - top SIGNOFF PASS (30 checks); ``flat-timing`` failed ``clk_core``
       skew at slow, 0.858 ns
   * - 3
     - 8d76869
     - 00:36
     - top SIGNOFF PASS (30 checks); ``flat-timing`` failed ``clk_core``
       skew at slow, 0.761 ns; stopped in the ``test-`` targets
   * - 4
     - 438a33a
     - 01:27
     - RUN4_RESULT

Tile
====

The tile was built once, in 12 minutes, and its sign-off in each run ended
as in the release build, to the last digit::

   figures: bench_windows_realtime=10 synth_cells=24560 die_area_um2=8.5319e+05
     core_area_um2=8.3954e+05 cell_area_um2=5.1147e+05 wire_length_um=1.1454e+06
     power_mw=31.557 period_ns=8.427 setup_slack_ns=0.32188 hold_slack_ns=0.038234
     timed_endpoints=18910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Clock round
===========

The clock round moves late clock gates up the tree by a new buffer on a net
above them (``flow/acq_top/eco_skew.tcl``, ``clock_balance.tcl``). On the
new layout it needed three changes, each from the run before it.

1. Run 1 stopped in the round. The one gate past its bound, result FIFO
   entry 3 (33 registers at 4.216 to 4.370 ns against the top's mean of
   3.816 ns), chose ``delaynet_55_clk_core``, which already had 8 loads.
   The round now chooses only nets below the fanout limit, and has its own
   early bound (``SKEW_EARLY_NS`` 0.25 ns), which let the gate onto
   ``clknet_2_0_0_clk_core`` with its earliest register 0.215 ns before the
   mean (commit 871acbc).
2. In run 2, ``make flat-timing`` read 0.858 ns of skew at slow, from tile
   3's registers at 3.417 ns to ``u_capture/u_snap0``'s clock pin at 4.274
   ns. The row-0 SRAMs of columns 1 and 2 followed at 4.246 and 4.219 ns,
   and result FIFO entries 8, 6 and 15 at 4.13 ns. The round now moves late
   SRAM clock pins as it moves gates, from 0.2 ns after the mean (commit
   3a3ec0c). A trial on the third round's database showed that the FIFO
   entries' registers were only 0.13 to 0.16 ns late by their mean in the
   flow's own timing, so the round judges a gate by its latest register
   (commit 8d76869); the trial then moved 22 gates and the three SRAMs.
3. In run 3 every register of the top arrived by 4.084 ns, but the three
   SRAMs, which shared one buffer placed at their centre 1.44 mm from the
   tap net's driver, still read 4.160 to 4.178 ns (0.761 ns of skew). Each
   late SRAM now gets a buffer of its own beside the tap's driver, so that
   the strong buffer drives the long wire (commit 438a33a).

.. list-table:: Flat clock of clk_core at slow (make flat-timing)
   :header-rows: 1

   * - Run
     - Earliest sink (ns)
     - Latest sink (ns)
     - Skew (ns)
     - Latest sink
   * - release 1.0
     - 3.476
     - 4.082
     - 0.606
     - --
   * - 2
     - 3.417
     - 4.274
     - 0.858
     - ``u_capture/u_snap0`` SRAM
   * - 3
     - 3.417
     - 4.178
     - 0.761
     - column 1, row 0 grid SRAM
   * - 4
     - RUN4_MIN
     - RUN4_MAX
     - RUN4_SKEW
     - RUN4_LATEST

RUN4_SECTION
