=====================================================================
acq_top: closure build (extraction, clock tree limits, ECO on sign-off parasitics)
=====================================================================

The top was rebuilt from synthesis on the reset constraint of commit 048105b,
with the flow changes of commits 58a1724 to 6b3b2f8. The tile was not
rebuilt; its whole sign-off run was repeated on the changed bench and passed
(``runs/acq_tile_signoff.txt`` as committed in cdbfbd3; later runs have
replaced that file, and git keeps this one).

Why the flow and sign-off disagreed
===================================

On the previous build's final database the flow's extraction read setup
-0.016 ns and sign-off -0.477 ns, at the same held-metric register. The
platform's parasitics script gives every via layer a tenth of the resistance
that the technology LEF states (``Via1`` to ``Via4`` 2 ohm a cut against 20,
``TopVia1`` 0.4 against 4, ``TopVia2`` 0.22 against 2.2), and the database
keeps those values; sign-off extracts with the LEF's, and writes its slow and
fast files with the capacitance scaled by 1.12 and 0.88. An extraction of that
database with the LEF's vias and that scaling (``flow/acq_top/extract.tcl``),
read in the flow's own timing session, gave sign-off's figures exactly:

.. code-block:: text

   sign-off's slow SPEF:   worst slack max -0.477   worst slack min -0.348
   extract.tcl, slow:      worst slack max -0.477   worst slack min -0.348

From the clock tree on the top's stages now estimate and extract with the
LEF's vias (``flow/acq_top/vias.tcl``), and the ECO repairs on that
extraction.

Flat timing of the previous build on sign-off's parasitics
==========================================================

``make flat-timing`` now reads sign-off's own parasitics of each level. On
the previous build's final databases (netlists and sign-off SPEFs of that
build):

.. code-block:: text

   func slow: clock clk_core: 29861 sinks, insertion 3.395 / 3.766 / 4.697 ns, skew 1.301 ns
   func fast: clock clk_core: 29861 sinks, insertion 1.446 / 1.643 / 2.127 ns, skew 0.681 ns

Every neighbour crossing met at both corners and in both modes (worst hold
+0.127 ns, fast, tile 0 dump to the top). The skew pair at slow runs from a
register of tile 3's first lane to an entry register of the peak unit. The
design-wide slacks of the flat session equalled sign-off's (setup -0.477 ns,
hold -0.348 ns at slow and -0.248 ns at fast, all at the peak unit). With
the flow's own extraction the same databases had read 3.275 to 4.531 ns and
1.256 ns of skew at slow.

Top gate-level simulation
=========================

Every top gate-level run had stopped at 4 ns on the lane assertion at
``acq_lane.sv`` line 429 in tile 1. The tiles are simulated as RTL there and
take their reset from a registered broadcast, one stage a tile; from random
register values a tile's reset flag is itself random for the first edges.
The bench now switches the design's assertions on at core edge 15, with both
resets still low (its own checks are plain ``if`` statements and run
throughout). ``signoff run --only gatesim`` then passed all 18 runs on the
synthesised netlist and on the previous build's final netlist, and the tile's
whole sign-off run passed again.

Clock tree: fanout and clock-pin slew
=====================================

Sign-off had found 46 clock-buffer outputs over the fanout limit of 8 (the
first buffer of ``clk_fabric`` and of some gated branches drove 16 to 32
buffers) and 398 register clock pins over 150 ps of slew at the typical
corner (up to 601 ps, in the window table). Trial trees on the placed top,
judged on placement estimates at slow:

.. code-block:: text

   CTS_BUF_DISTANCE 100: clock nets over fanout 8: 0, worst 8; clock pins over 200 ps 309, worst 0.669 ns
   CTS_BUF_DISTANCE 200: clock nets over fanout 8: 0, worst 8; clock pins over 200 ps 286, worst 0.666 ns
   CTS_BUF_DISTANCE 500: clock nets over fanout 8: 46, worst 32; clock pins over 200 ps 297, worst 0.646 ns
   200, then repair_clock_nets -max_wire_length 250: 1,065 buffers in 546 nets; clock pins over 200 ps 0, worst 0.176 ns

The tree now has buffers 200 um apart. Buffering every clock wire to 200 um
(1,579 buffers in 724 nets) put up to 15 buffers in series on some branches:
on the global routes the registers then spread from 4.15 to 6.58 ns with no
branch-delay stage left, and the gate moves took the latest to 7.76 ns
(limit 5.1 ns flat). That build was stopped. ``flow/acq_top/leaves.tcl``
instead gives each sink farther than 100 um from its driver a local
``sg13g2_buf_4`` per cluster of at most eight within 60 um. On the trial tree:

.. code-block:: text

   before:  register clock arrivals (slow, placement) median 4.910, 99% 5.201, max 5.326 ns
   leaves:  2,987 sinks on 898 nets behind 2,278 buffers; clock pins over 200 ps 4, worst 0.244 ns
            median 4.931, 99% 5.374, max 5.589 ns

On the build's tree: 2,258 leaf buffers, 14 chain stages, registers at
4.737 ns for a target of 4.707 ns (placement estimate), 3,102 hold buffers
(3.91%) after the tree.

Balancing moves
===============

On that tree the first global route left the registers at 4.397 to 6.121 ns
(99% 5.532 ns); the clock-gate moves of ``clock_sinks.tcl`` (60 gates) then
took them to 4.262 to 10.998 ns (99% 9.343 ns). Moves that had brought the
latest register from 5.75 to 5.38 ns on the earlier tree (buffers 500 um
apart) broke this one, so the build was stopped again and the moves are off
(``TOP_GRT_SETTINGS`` in ``flow/acq_top/acq_top.mk``). The first global
route of each of these builds ended with two to five congested gcells by the
packet units at the south edge (Metal5, 21 tracks for 20); a global route may
now end with at most 20 congested gcells (``flow/acq_top/congestion.tcl``),
left to the detailed router.

Global route without the moves
==============================

With the moves off (commit 6b3b2f8) the balance step set the chain at the
port on the routes' parasitics, and the repair session routed again and
repaired slew and setup (``5_1_1_balance.log``, ``5_1_grt.log``):

.. code-block:: text

   congestion: 5 congested gcells after global_route -congestion_iterations 50 -verbose (at most 20)
   clock_sinks: registers 4.397 to 6.121 ns (1% 4.471, median 4.704, 99% 5.532) before
   grt: chain of 14 stages; tile pins 2.187, 2.186, 2.194, 2.192 ns, registers 4.817 ns, target 4.105 ns (tile internal 1.915 ns)
   grt: chain of 8 stages; tile pins 2.187, 2.186, 2.194, 2.192 ns, registers 4.042 ns, target 4.105 ns
   grt: register sinks at 3.623 to 5.346 ns (mean 4.042 ns); tile pins 2.190 ns, so tile sinks at about 3.839 to 4.174 ns
   global route of the balanced tree, func mode, both corners: worst slack max -3.377, worst slack min -0.771
   global route after repair, func mode, both corners:         worst slack max -0.447, worst slack min -0.771

The tile clock pins are within 8 ps of each other at slow. The register sinks
spread 1.72 ns on the routes, against 1.05 ns on the previous build after its
moves: without them the peak unit's and window table's gated branches arrive
late. Setup repair on the routes stopped at -0.447 ns (target +0.1 ns).

The step also reported the clock-pin slew at slow: 14 of 11,776 pins over
200 ps. A session on the saved database listed them: the nine SRAM clock
pins behind a leaf buffer of ``leaves.tcl`` (0.33 to 0.51 ns; an
``sg13g2_buf_4`` is too weak for an SRAM clock pin, where the tree builder
had put ``sg13g2_buf_16``) and the four tile clock pins (0.23 ns, the trunk's
H-tree ends, each with two tile pins and three diodes). The ECO resizes the
SRAM leaf buffers to ``sg13g2_buf_16`` in place, since a trial move to the
pins was legalised 130 to 380 um away (the pins face the channels between
stacked SRAMs, where no row is). ``leaves.tcl`` itself still picks
``sg13g2_buf_4`` for them; changing it reruns the build from the tree.

Detailed route
==============

``make top-route`` (14 threads): the router ended with 0 violations, one
antenna round left the antenna check clean, 4,734,907 um of wire and 429,844
vias.

ECO on the extracted routes
===========================

``extract.tcl`` on ``6_route`` (the LEF's vias, sign-off's scaling) and
``eco.tcl`` (``6_1_eco.log``):

.. code-block:: text

   routed, extracted, func mode, both corners
   worst slack max -1.542
   tns max -57.119
   worst slack min -0.862
   tns min -90.632
   setup violations 146
   hold violations 705
   eco: 11 leaf buffers of macro clock pins now sg13g2_buf_16

The worst setup paths are the peak unit's held-metric registers, as on every
build: ``u_peak/view_select[9]`` (clock at 3.897 ns) to
``u_peak/held_best_metric[18]`` (clock at 3.774 ns), 9.5 ns of data path
through the ten-way selection of the windows' best metrics, whose entries
placement spreads over the logic column. Setup repair took the worst from
-1.542 to -0.542 ns (50 endpoints left, RSZ-0062).

Hold repair (with ``scan_en`` free) then took the worst hold from -0.639 to
-0.200 ns (TNS -0.458 ns) at ``u_peak/g_entry[9].entry_best_i[9]`` and stopped
(RSZ-0064). Slew repair with ``scan_en`` free found 316 slew and 3 fanout
violations (242 cells resized, 31 buffers). In all 1,149 cells were inserted
or resized (23,117 um2) and 2,639 nets routed again; the detailed router
started from 20,290 violations. These slacks are the repair's own, in its
session, before the changed nets were routed again.

The ECO's detailed route ended with 0 violations (20,290 at its first
iteration). The first antenna round found 50 antenna violations, repaired
them (the global router's check then read 0), and its detailed route stopped
at once:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 188 DRT-0352
   6_1_eco: failed with exit code 2

The stage saves no database, so the repairs above are not kept; ``6_route``
stands. The global routes of this build carry two to five congested gcells
at the south edge from the first route on (Metal5), and the antenna round's
incremental route hands the detailed router guides with that congestion. The
next build needs either more Metal5 capacity there (its layer adjustment, or
the placement density by the packet units) or an antenna round that routes
globally with the congestion allowed before the detailed route.
