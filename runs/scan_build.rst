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

The target ran six times in the same build folder. Each run kept every
stage whose inputs were unchanged, so the tile and the top up to its third
ECO round were built once, and the later runs began at the clock round
(``top-skew``); run 6 rebuilt no stage. The clone was fast-forwarded before
each run, and once during the first, to the commits below; only the clock
round's scripts and settings and, before run 6, the pending list changed
between runs.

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
   * - 5
     - ec6b76b
     - 03:54
     - top SIGNOFF FAIL, ``electrical`` alone, on its pending row only:
       every slew item passed, and the check reported "nothing fails under
       the pending row acq_top:electrical:slew/\*: remove the row"; every
       project check and ``test-`` target passed, ``flat-timing`` with
       0.663 ns of skew
   * - 6
     - 760218d (pending row removed)
     - 04:54
     - tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks), every
       project check and ``test-`` target passed; ``make signoff`` exit 0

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
4. In run 4 that buffer drove 1.7 mm of wire to the row-0 SRAM of column 2,
   whose clock pin read 0.883 ns of slew at slow against 0.595 ns
   (``electrical``; run 4's logs are ``runs/acq_top_signoff_438a33a.txt``,
   ``runs/acq_tile_signoff_438a33a.txt``,
   ``runs/project_checks_438a33a.txt`` and
   ``runs/flat_timing_438a33a.txt``). Both faults came from taking only nets above the pin
   in its own tree, whose drivers can stand far away, with no bound on the
   distance and no wire in the estimate. The round now takes any net of the
   same clock root (the same clock, behind the same gate if any) whose
   driver lies within 500 um of the moved pin (``SKEW_REACH_UM``), adds the
   wire to its estimate (0.25 ns at 1 mm, squared, from run 3's 0.5 ns at
   1.44 mm; ``SKEW_WIRE_NS``), takes gates and SRAMs latest first, plans
   each net's new loads against the fanout limit, and places each new
   buffer at its loads (commit ec6b76b). In run 5 it moved 16 gates and
   the three SRAMs behind 10 buffers, on taps 246 to 496 um away (the
   round's log counts the 19 together as "19 late clock gates"; the
   commit message of ec6b76b, which says that a trial moved all 19 late
   gates, misreads that count the same way: the trial moved 16 of the 19 late
   gates and the three SRAMs, as run 5 did); three
   window-table gates whose latest registers read 4.038 to 4.062 ns in the
   flow found no tap within reach and stayed. Sign-off's parasitics at slow
   (OpenSTA on the final netlist) give the three SRAMs' clock pins 0.038
   to 0.044 ns of slew, and each new buffer's output 0.028 to 0.038 ns.

   A second trial of the round, in a copy of the build folder, placed each
   new buffer beside its tap's driver, with taps up to 700 um away; it moved
   all 22 gates and SRAMs and was taken to the final database, but not
   signed off, since run 5 met every limit.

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
   * - 5 and 6
     - 3.417
     - 4.080
     - 0.663
     - ``g_column[0].g_row[1]`` grid port register ``capture_data[55]``

Release 1.1
===========

Run 6 (commit 760218d) is release 1.1. ``make signoff`` ended with exit 0;
its logs are ``runs/acq_tile_signoff_760218d.txt``,
``runs/acq_top_signoff_760218d.txt`` and (lines kept by ``grep``)
``runs/project_checks_760218d.txt``::

   SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: bench_windows_realtime=10 synth_cells=36231 die_area_um2=8.2874e+06
     core_area_um2=8.122e+06 cell_area_um2=1.3257e+06 wire_length_um=4.2404e+06
     power_mw=187.53 period_ns=8.427 setup_slack_ns=0.14124 hold_slack_ns=0.015751
     timed_endpoints=56498 exceptions=10 excepted_endpoints=932 max_delays_ns=61.76
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile's figures equal release 1.0's to the last digit. The top's
``electrical`` passed 19 of 19 items.

Every project check and ``test-`` target passed:

* ``flat-timing``: 173 passed, 0 failed (``runs/flat_timing_760218d.txt``).
  ``clk_core`` over 30,273 sinks: 3.417 / 3.747 / 4.080 ns at slow with
  0.663 ns of skew, 1.501 / 1.625 / 1.787 ns at fast with 0.286 ns. Worst
  flat setup +0.141 ns (func, slow), worst design hold +0.016 ns (fast).
* ``hold-share``: tile 103 hold cells, 0.33%; top 4,064, 5.01%.
* ``scan-shift``: 12 chains, 12 pass, at 3,822, 3,822, 3,823 and 645 at the
  top.
* ``reset-xcheck``: 3 control outputs, 409 samples, 0 failures.
* ``dump-latency``: 3, 5, 7 and 9 cycles at most from tiles 0 to 3.
* ``check-views`` (both levels PASS) and the two floorplan checks;
  ``synchronizer_flops`` reads "14 reset and level synchronizers in the
  RTL, 60 flops, 0 of them scan flops".

``signoff run signoff/NAME.toml --release`` ran at each level in the clone
once run 6 had recorded its figures, each with its own output folder (tile
``-j 3``, top ``-j 8``, side by side, 05:39 to 06:10). Logs
``runs/acq_tile_release_760218d.txt`` and
``runs/acq_top_release_760218d.txt``::

   SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``--release`` run left the kit's extra DRC rules out ("this is a
release of over 10,000 cells") and passed ``drc`` with 3 of 3 items and
``record`` with 16 of 16.

``clk_fabric`` insertion for the datasheet, by ``make flat-timing
FLAT_CLOCK=clk_fabric FLAT_MODES=func FLAT_DIR=<scratch>`` on this build
(``runs/clk_fabric_760218d.txt``)::

   clock clk_fabric: 675 sinks, insertion 1.068 / 1.175 / 1.349 ns, skew 0.281 ns   (slow)
   clock clk_fabric: 675 sinks, insertion 0.473 / 0.519 / 0.611 ns, skew 0.138 ns   (fast)

That run ended "79 passed, 8 failed": the 8 are the per-tile sink items,
since no tile register is on ``clk_fabric``, as in release 1.0. It is a
measurement, not a project check.

``make top-route-image`` drew ``runs/acq_top_route.png`` from this build's
final database. ``runs/signoff.csv`` is the clone's, as run 6's
``--record`` wrote it: the top's setup 0.24574 to 0.141237 ns, hold
0.029216 to 0.015751 ns, power 188.405 to 187.529 mW, cell area 1.33018e+06
to 1.3257e+06 um2, wire length 4.30636e+06 to 4.24036e+06 um and timed
endpoints 56,514 to 56,498 against release 1.0; the tile's rows are
unchanged.

Not run on this build: the kit's extra DRC rules at the top, and the
kit's density rules (sign-off's ``drc`` does not check density).

Rebuild from an empty folder
============================

``make signoff`` ran once more in a second clean clone of commit 760218d,
with ``build/`` linked to an empty folder and the locked limits beside the
clone, from 05:50 to 08:25 UTC, beside the ``--release`` runs and a CI dry
run for its first half hour. It ended with exit 0 (logs
``runs/acq_tile_signoff_760218d_empty.txt`` and
``runs/acq_top_signoff_760218d_empty.txt``)::

   SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels' figures lines equal run 6's, and every check has the same
verdict and item count. Every project check and ``test-`` target passed,
and ``make flat-timing``'s report equals run 6's line for line but for the
build folder's path in its file names. The top's databases of every stage
from placement on (``4_place``, ``6_route``, the ECO rounds ``6_1_eco`` to
``6_5_mend`` and ``6_final``) and the final netlists of both levels are
byte for byte those of the first build folder; ``5_cts.odb``, the tile's
``6_final.odb`` and the top's GDS differ in their bytes (not examined
further), while every later stage and the figures agree.
