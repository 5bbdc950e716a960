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
     - top SIGNOFF FAIL, ``electrical`` alone (slew at one SRAM clock pin); every project check and ``test-`` target passed, ``flat-timing`` with 0.682 ns of skew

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
     - 3.417
     - 4.099
     - 0.682
     - ``u_pkt_tx/u_fifo/g_entry[1]`` register

Last run
========

The top's sign-off in run 4 (the whole log is
``runs/acq_top_signoff_438a33a.txt``)::

   FAIL  electrical   13 of 19 items passed, 110 s
     fail slew/func/slow_1p08V_125C: 1 pins over; worst
       g_column[2].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK 0.8825 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 113 s
   figures: bench_windows_realtime=10 synth_cells=36231 die_area_um2=8.2874e+06
     core_area_um2=8.122e+06 cell_area_um2=1.3287e+06 wire_length_um=4.2479e+06
     power_mw=187.6 period_ns=8.427 setup_slack_ns=0.14093 hold_slack_ns=0.019268
     timed_endpoints=56498 exceptions=10 excepted_endpoints=932 max_delays_ns=61.76
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The six failing items are the same pin in both modes at three corners. The
buffer that commit 438a33a gives that SRAM stands beside ``wire24654`` at
x = 2,118 um, and the SRAM's clock pin lies at x = 396 um, so the buffer
drives 1.7 mm of wire. Runs 2 and 3, whose buffers stood near the SRAMs,
passed ``electrical`` (``runs/acq_top_signoff_438a33a.txt`` holds run 4
only; runs 2 and 3 ended "SIGNOFF PASS acq_top: 30 passed"). The next step
is a buffer of its own at each far SRAM's pin, fed by one beside the
driver, or a repeater halfway; the item stands in ``signoff/pending``.

Every project check and ``test-`` target passed in run 4
(``runs/project_checks_438a33a.txt``):

* ``flat-timing``: 173 passed, 0 failed (``runs/flat_timing_438a33a.txt``).
  ``clk_core`` over 30,273 sinks: 3.417 / 3.746 / 4.099 ns at slow with
  0.682 ns of skew, 1.501 / 1.625 / 1.877 ns at fast with 0.376 ns. Worst
  flat setup +0.141 ns (func, slow), worst design hold +0.019 ns (fast).
* ``hold-share``: tile 0.33%, top 4,257 hold cells, 5.23%.
* ``scan-shift``: 12 chains, 12 pass, at the new lengths of the
  specification's table (3,822, 3,822, 3,823 and 645 at the top).
* ``reset-xcheck``: 3 control outputs, 409 samples, 0 failures.
* ``dump-latency``, ``check-views`` (both levels) and the two floorplan
  checks passed; ``check-top-floorplan`` reports ``synchronizer_flops``
  with 60 flops, none a scan flop.

Not run on this build: ``signoff run --release`` at either level, the
kit's extra DRC rules at the top, the layout picture of the new top (the
committed ``runs/acq_top_route.png`` is release 1.0's), and the
``clk_fabric`` insertion of the datasheet (from release 1.0).

