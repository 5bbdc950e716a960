=====================================================================
Both levels rebuilt from a clean checkout
=====================================================================

``make signoff`` was started on 2026-12-22 in a new checkout of commit
e2dad88 whose build folder was empty. Before that commit, ``make signoff``
from a clean checkout stopped at once: the views take the newest tile
database that exists when make starts, and there was none. The target now
finishes the tile in a make of its own first. The checkout was moved to
commit e12ecdc (README, pending list and run records only, none of them an
input of any stage) while the top's route ran.

Every stage ran at its pinned thread count (tile 8; top 6, route and the
ECO rounds that reroute 14). Each saved database was compared byte for byte
with the one of the build that the sign-off records come from.

Databases
=========

The table below gives the result of each comparison.

.. list-table:: Rebuilt databases against the recorded build
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - ``acq_tile``
     - synthesis netlist, ``1_synth`` to ``5_cts`` (all sub-stages)
     - identical
   * - ``acq_tile``
     - ``5_1_grt``
     - 274 bytes differ; its DEF and every net's routing guides, written
       from both, are identical
   * - ``acq_tile``
     - ``6_route``, ``6_final`` (database, DEF, netlist), the three timing
       views and the abstract
     - identical
   * - ``acq_tile``
     - ``6_final.gds``
     - 504 bytes differ; all 3,337,631 records are identical except the
       dates of the library and structure headers
   * - ``acq_top``
     - synthesis netlist, ``1_synth`` to ``5_cts``, ``5_1_1_balance``,
       ``5_1_grt``, ``6_route``, ``6_1_eco``, ``6_2_mend``, ``6_3_mend``,
       ``6_4_skew``, ``6_5_mend``, ``6_final`` (database, DEF, netlist),
       the hand-off views (three Liberty views, abstract, netlist)
     - identical
   * - ``acq_top``
     - ``6_final.gds``
     - 2,160 bytes differ; all 10,818,402 records are identical except the
       dates of the library and structure headers

Sign-off
========

The tile's whole sign-off run on the rebuilt tile
(``signoff run signoff/acq_tile.toml -j 4 --record``, commit e12ecdc) ends
in SIGNOFF PASS with 27 checks and the figures of the earlier passes: setup
+0.333 ns, hold +0.043 ns, 31.56 mW, 24,560 synthesised cells
(its log was replaced by that of the run of the next section, ``runs/acq_tile_signoff_04b6844.txt``).

``make signoff`` went on to its own run of the tile's sign-off (SIGNOFF
PASS) and had started the top's whole sign-off run when it was stopped,
about two hours short of its end. The top's whole sign-off run and the
project's checks on the rebuilt build were not run. Since every database and
view that they read is identical to the recorded build's, the
top's run on commit 0823a82 judged the same layout.

The tile took 04:32 to 05:05 UTC from synthesis to its views, and the top
05:05 to 09:15 UTC from synthesis to the final stage, with the tile's
separate sign-off run beside it for 50 minutes.

Second rebuild on the replacement machine
=========================================

The machine was replaced after these runs, and its build folder was lost.
In a checkout of commit 04b6844, ``make tile-final`` and ``make views``
rebuilt both levels from an empty build folder at the same pinned thread
counts: the tile from 11:35 to 11:56 UTC and the top, ECO rounds included,
from 11:56 to 13:32 UTC. The earlier build was gone, so no database could be
compared byte for byte. The whole sign-off runs on the rebuild give the
figures of the earlier runs to the last printed digit, as the table below
shows, and ``--record`` left ``runs/signoff.csv`` unchanged.

.. list-table:: Sign-off on the second rebuild (commit 04b6844)
   :header-rows: 1

   * - Level
     - Result
     - Setup
     - Hold
     - Power
   * - ``acq_tile``
     - SIGNOFF PASS, 28 checks
     - +0.333 ns
     - +0.043 ns
     - 31.56 mW
   * - ``acq_top``
     - SIGNOFF OPEN, 29 checks, ``goals`` open
     - +0.068 ns
     - +0.025 ns
     - 188.12 mW

The project's checks on the same build passed: both floorplan checks, flat
timing (173 of 173 items), hold share, scan shift (12 of 12 chains), the
reset X check, dump latency and the strict antenna deck. Their tests that
feed each a bad input passed too, except ``make test-scan-shift``: 7 of its
10 tests pass, and 3 fail because they hold chain lengths of an earlier
netlist (chain 10 at 3,687 flops, where the specification's table and the
final netlist give 3,824), so the messages they expect name other lengths.
The faulty netlist still fails the shift (8 of 12 chains pass). The test
needs its expected lengths taken from the specification's table; it stays a
listed miss until then. The tests first failed at once because the new
machine lacked pytest, and were run again once it was installed.
