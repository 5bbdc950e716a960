=====================================================================
Release build
=====================================================================

Both levels were rebuilt and signed off by one ``make signoff`` in a clean
clone of commit ee1af93, with ``build/`` linked to an empty folder, at the
pinned thread counts of the flow (tile stages at 4 and 8 threads, top
stages at 4, 6 and 14) and of the target (tile sign-off ``-j 4``, top
sign-off ``-j 8``, simulation checks at 4 jobs). The locked limits were
linked beside the clone, so both levels' ``lock`` checks ran and passed.
Nothing else heavy ran on the machine during the flow, apart from a
six-minute trial of the top's view scripts on a development database at
03:05 to 03:12 UTC; beside the sign-off runs, the ``--release`` runs of both
levels ran as planned (below).

The clone was fast-forwarded once, at about 03:00 UTC while the top's
second ECO round ran, to commit 4c816e3, before the target reached its
project checks. That commit changes only the recipe of ``make
project-checks``: the flat timing checks read the parasitics that the top's
sign-off extracts into ``build/signoff/acq_top``, which that run empties
when it starts, and the two floorplan checks ahead of them take 2 and 13 s,
so without a wait flat timing would have found no top parasitics. With the
change, it waits while the sign-off run still writes its log until that log
holds the ``parasitics`` verdict (it waited 320 s). No stage input changed,
and no stage ran again after the pull. The later commits change records
and documents only.

Timeline
========

.. list-table:: Steps of make signoff (UTC, 2026-12-22 and 23)
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - ``acq_tile`` synthesis to final database and GDS
     - 23:49
     - 00:18
     - built (synthesis 0.5 min, placement 2 min, routing 14 min)
   * - ``acq_tile`` sign-off (``-j 4 --record``), beside the top's flow
     - 00:18
     - about 01:00
     - SIGNOFF PASS, 28 checks passed
   * - ``acq_top`` synthesis to final database and GDS
     - 00:18
     - 04:15
     - routed at 01:46 with 0 violations; ECO rounds ended 02:30, 03:11,
       03:27, 03:51 and 04:11; final database and GDS at 04:15
   * - hand-off views of both levels
     - 04:15
     - 04:22
     - written
   * - ``acq_top`` sign-off (``-j 8 --record``)
     - 04:22
     - 06:21
     - SIGNOFF PASS, 30 checks passed
   * - project checks, beside the top's sign-off
     - 04:22
     - 05:03
     - every check and every ``test-`` target passed

The whole target took 6 h 32 min (``time``: real 391m39s) and exited 0. The flow's ECO chain after routing is
known to be long (five rounds: the first with slew repair on wire-load
models, two mends of what that repair did, one round that moves clock
gates up the tree and a last mend; 2 h 25 min of the top's 3 h 57 min
here). It was left as it is for this release.

Tile
====

The tile's sign-off in ``make signoff`` ended as below (the tool's own
lines; the whole log is ``runs/acq_tile_signoff.txt``)::

   figures: bench_windows_realtime=10 synth_cells=24560 die_area_um2=8.5319e+05
     core_area_um2=8.3954e+05 cell_area_um2=5.1147e+05 wire_length_um=1.1454e+06
     power_mw=31.557 period_ns=8.427 setup_slack_ns=0.32188 hold_slack_ns=0.038234
     timed_endpoints=18910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

These are the figures of the release build of commit 8457b75 in the session
before, to the last digit: the tile was rebuilt the same way in a clone at
the same path. ``record`` is not applicable at the tile, whose
configuration names no record; ``--record`` wrote its figures to
``runs/signoff.csv``.

Top
===

The top was synthesised, placed, given its clock tree and routed on the
release tile. Its global route gave setup +0.017 ns and hold -0.421 ns at
the stage's own timing, as in the release build of the session before. The
detailed route ended with 0 violations after 1 antenna round, and each of
the five ECO rounds ended with "no violation". The final database's own
timing report (``6_final``, extracted) reads setup +0.591 ns and hold
+0.114 ns at slow, and hold +0.018 ns at fast.

The top's sign-off in ``make signoff`` ended as below (the tool's own
lines; the whole log is ``runs/acq_top_signoff.txt``)::

   PASS  drc          3 of 3 items passed, 7103 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its ``drc`` check ran the kit's extra rule decks too, on one core each; the
longest (``extra0``) ran from 04:42 to about 06:20 UTC, and made ``drc`` the
last check by an hour. The ``--release`` run on the same GDS leaves the
extra rules out at this size ("the kit's extra rules were not run: this is
a release of over 10,000 cells") and passed ``drc`` with 3 of 3 items.

Every check of the top passed in that run, in the order the tool
reported them: lock, design, size, bench, placement, antenna, structure,
grid, crossings, coverage, equiv, parasitics, electrical, corners, slack
(39 of 39), exceptions, clocks (16 of 16), constrained, sdc, macros,
gatesim (18 of 18), routing, power, ir, lvs, rtl, mutants, drc, levels and goals. Sign-off's ``antenna``
check judged the nets into the tiles with no "not checked" note.

The figures of the top, which ``--record`` wrote to ``runs/signoff.csv``::

   figures: bench_windows_realtime=10 synth_cells=36231 die_area_um2=8.2874e+06
     core_area_um2=8.122e+06 cell_area_um2=1.3302e+06 wire_length_um=4.3064e+06
     power_mw=188.41 period_ns=8.427 setup_slack_ns=0.24574 hold_slack_ns=0.029216
     timed_endpoints=56514 exceptions=10 excepted_endpoints=932 max_delays_ns=61.76

Project checks
==============

``make project-checks`` ran beside the top's sign-off. Its summary lines
(the whole log is ``runs/release_project_checks.txt``)::

   project-checks: check-tile-floorplan pass, 2 s
   project-checks: check-top-floorplan pass, 13 s
   project-checks: flat-timing waited 320 s for the top's parasitics
   project-checks: flat-timing pass, 603 s
   project-checks: hold-share pass, 9 s
   project-checks: scan-shift pass, 507 s
   project-checks: reset-xcheck pass, 65 s
   project-checks: dump-latency pass, 28 s
   project-checks: check-views pass, 221 s
   project-checks: test-check-floorplan pass, 5 s
   project-checks: test-check-top-floorplan pass, 158 s
   project-checks: test-flat-timing pass, 32 s
   project-checks: test-hold-share pass, 42 s
   project-checks: test-scan-shift pass, 568 s
   project-checks: test-reset-xcheck pass, 206 s
   project-checks: test-dump-latency pass, 7 s
   project-checks: test-check-views pass, 58 s

Their figures:

* ``check-tile-floorplan`` 11 passed, ``check-top-floorplan`` 21 passed
  (channels 19.68 um, 8 tile chains of 586 to 587 flops, top chains 8 to 11
  of 3,823, 3,824, 3,824 and 649 flops).
* ``flat-timing``: 173 passed, 0 failed (``runs/release_flat_timing.txt``).
  Worst flat setup +0.246 ns (func, slow), worst flat hold +0.029 ns (fast);
  ``clk_core`` over 30,273 sinks: 3.476 / 3.791 / 4.082 ns (minimum, mean,
  maximum) at slow with 0.606 ns of skew, 1.524 / 1.656 / 1.845 ns at fast
  with 0.320 ns.
* ``hold-share``: tile 103 hold cells, 0.33% of its cell area; top 4,224
  hold cells, 5.19%.
* ``scan-shift``: 12 chains, 12 pass, at the lengths of the specification's
  scan table.
* ``reset-xcheck``: 3 control outputs, 409 samples, 0 failures.
* ``dump-latency``: 20,480 sums, the latest 3, 5, 7 and 9 cycles from tiles
  0 to 3, against budgets of 3, 5, 7 and 9.
* ``check-views``: ``check_views acq_tile: PASS`` and ``check_views acq_top:
  PASS``. This is the first run on a final top database; among its items,
  "acq_top.gds: outline 6107.04 x 1357.02 um and 106 pins (210 shapes) agree
  with the abstract", and the written constraints of each mode give the same
  worst slacks as the project's at slow and fast.

Release runs
============

``signoff run signoff/NAME.toml --release`` ran at each level on this
build, each with its own output folder, started when that level's sign-off
in ``make signoff`` started (tile ``-j 3``, top ``-j 6``). Their last lines
are in ``runs/acq_tile_release.txt`` and ``runs/acq_top_release.txt``::

   SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's one failure is the record check: "setup_slack_ns: 0.24574,
recorded as 0.067677 (within 0.169)". The run started with the top's run
in ``make signoff``, so it compared with the figures recorded from the
build of commit 04b6844, not with this build's, which ``--record`` writes
only when that run ends. Every other check passed. The ``--release`` run
was repeated once this build's figures were recorded (below).

Clock insertion of clk_fabric
=============================

``make flat-timing`` measures ``clk_core``. For the datasheet,
``clk_fabric`` was measured by the same target on this build's final
netlists and sign-off parasitics, with the clock named on the command line
(``make flat-timing FLAT_CLOCK=clk_fabric FLAT_MODES=func
FLAT_DIR=<scratch>``, run at 04:58 beside the sign-off). Its lines
(``runs/release_clk_fabric.txt``)::

   clock clk_fabric: 675 sinks, insertion 1.184 / 1.239 / 1.457 ns, skew 0.274 ns   (slow)
   clock clk_fabric: 675 sinks, insertion 0.528 / 0.557 / 0.672 ns, skew 0.144 ns   (fast)

That run ended with "79 passed, 8 failed": the 8 are the per-tile sink
items ("clock level u_tile0: no sink" and so on at each corner), since no
tile register is on ``clk_fabric``. It is a measurement for the datasheet,
not one of the project's checks.

Bench time
==========

Sign-off's ``bench`` check passed 13 of 13 in this build, with the note
"the runs took 76 s in all", against the 40 s budget. The same bench built
from commit 04b6844 (before the ``workload`` change of commit 602c297) and
from the current commit, back to back at 04:35 under the load of the two
top sign-off runs (load average 15 to 20 on 15 cores), took 63 and 57 s by
the same note. So the longer time here comes from the load, not from the
bench. Run again one after another at 05:58, with only two single-core
DRC decks running (load average 2.0), the nine runs of the current bench
took 57.0 s and those of commit 04b6844 54.3 s (Verilator's wall times).
The machine is an Intel Xeon at 2.00 GHz with 15 cores; the 28.3 s of
``runs/bench_time.rst`` were measured on an AMD EPYC machine. The 40 s
budget is not met on this machine, and the cause given in
``runs/bench_time.rst`` (the RTL's 111 clock gates as simulator triggers)
still holds.

Recorded figures
================

``runs/signoff.csv`` holds what ``--record`` wrote. The tile's rows of this
build equal those recorded before (the clone's file was unchanged after
the tile's run). The top's rows changed from those of the build of commit
04b6844: setup 0.067677 to 0.24574 ns, hold 0.024681 to 0.029216 ns, power
188.116 to 188.405 mW, cell area 1.32777e+06 to 1.33018e+06 um2, wire length
4.34446e+06 to 4.30636e+06 um. The file is committed from the clone.

CI
==

``bash .ci/run`` on a clean clone of commit 4c816e3 with an empty HOME,
from 05:59 to 06:26 UTC beside the end of the top's sign-off: "14 passed, 0
failed", exit 0. The later commits change records and documents only.

Second release run of the top
=============================

``signoff run signoff/acq_top.toml --release -j 14`` was started again in
the clone at 06:27 UTC, with its own output folder, once ``make signoff``
had written this build's figures to the clone's ``runs/signoff.csv``. It ended
as below (``runs/acq_top_release_2.txt``)::

   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
