==================================================
acq_top: global route, repair and detailed routing
==================================================

The top's clock-tree database was globally routed with ``make top-grt``
(``flow/acq_top/grt.tcl``, eight threads). Slack is read by the flow with both
corners loaded, in the func mode, on global-route parasitics.

Overflow at the tile edges
==========================

The first global route ended with 6,002 overflows, 5,937 of them on Metal3,
and stopped (GRT-0116). The congestion report put every one of them inside
tile 0 or tile 3, each on a net between two tiles, 90 blocked cells of the
grid per net:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:tile_dump_i\[21\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (3916.8000, 885.6000) - (3924.0000, 892.8000) on Layer -

The net joins tile 1's ``dump_out_i[4]`` at x = 4,075.20 um to tile 0's
``dump_in_i[4]`` at x = 4,055.52 um at the same height, so its own route is
20 um long. The diode that the stage put beside each tile input had been
legalised out of the channel, which holds no rows, to the nearest rows beyond
tile 0 and tile 3, and each such net had to reach it across a blocked tile.
Nets from tile to tile now get no diode: they cross only the channel, on the
pins' own layer. 82 diodes remain, at tile inputs driven by top-level gates.
The next global route had no overflow.

Repair on the global routes
===========================

Timing on the first clean global route was far from the placement estimate.

.. code-block:: text

   global route, func mode, both corners
   worst slack max -2.671
   tns max -32.532
   worst slack min -0.734
   tns min -139.259

The worst setup paths had a single-drive gate driving 0.18 to 0.23 pF with a
slew of 2.3 to 3.0 ns (``u_pkt_tx/u_fifo`` and ``u_peak``), where the routes
detour round the SRAMs and tiles. The stage now repairs on the global routes'
parasitics: ``repair_design``, setup repair in the func mode and hold repair,
each followed by legalisation with a reach of 3,000 sites and 400 rows,
because repair had put a buffer of a long net over a tile, beyond the placer's
default reach (DPL-0036 on ``wire29292``), and hold repair legalises with the
default. Setup repair left two endpoints failing, both reset pins of the core
reset synchronizer (the constraint finding of ``runs/top_clock_tree.rst``):

.. code-block:: text

   final |   0 |  25 |   8 |   0 |   6 |  +0.0% |  -0.608 |  -9.3 |  -1.2 |  2 | u_core_reset.stage$_DFF_PN0_/RESET_B

Hold repair then ran for 1,000 iterations, each with incremental global
routing, and brought the hold TNS from -139 ns to about -3 ns in 50 minutes,
with its worst endpoint stuck at -0.358 ns (a scan input in ``u_peak``). It
then stopped in the router's incremental update:

.. code-block:: text

   [ERROR DRT-9419] Inst u_peak/_5010_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: grt.tcl, 121 DRT-9419

The stage now repairs setup alone on the global routes, and hold is left to
the routed database. Its run ends as follows, with no overflow and, after
four rounds of diodes, no antenna violation on the global routes:

.. code-block:: text

   global route after diodes and fill, func mode, both corners
   worst slack max -0.608
   tns max -1.216
   worst slack min -0.646
   tns min -140.384

Diagnosis of the hold misses
============================

The 1,460 hold misses at global route are read here as mostly a clock-tree
effect, which was not checked path by path. The trunk to the tiles was
balanced on placement estimates, with every clock wire at the platform's
2.49 ohm/um. On the global routes the tile pins arrive at 2.24 ns (slow),
where the estimate gave 2.67 ns, and the latest register clock pin at
5.75 ns, where the clock-tree stage read 5.07 ns. The tiles' sinks thus moved
about 0.4 ns earlier while the top's latest registers moved 0.7 ns later. The
layers that the trunk took were not looked at. The next changes are to
balance the trunk on global-route parasitics, and to repair hold after the
tree with ``scan_en`` truly free: the stage reads the constraints a second
time without the func mode's case analysis, but OpenSTA's ``read_sdc`` adds
to the constraints in force, so ``scan_en`` was most likely still held at 0
(not checked in the session).

Detailed routing
================

Detailed routing of that global route (``make top-route``, twelve threads)
converged in 29 minutes, with the router's violation count falling as
follows.

==========================  ==========
Iteration                   Violations
==========================  ==========
0                           20,653
1                           2,733
2                           2,438
3                           104
4                           28
later passes                3, 2, 2, 0
==========================  ==========

The antenna check then found 7 nets over the rule. One repair round
(diodes, fill and a detailed route of the changed nets) cleared them, and the
stage wrote 6_route.odb:

.. code-block:: text

   [INFO ANT-0001] Found 0 pin violations.
   route: 1 antenna rounds, no violation

Not done
========

``make top-final`` wrote 6_final.odb, its DEF and netlist (51,946 cells,
1,235,717 um2 of standard cells, antenna check clean), and then stopped at the
GDS: the stream log holds errors for SRAM library cells that the SRAMs' LEFs
define and that the layout never places, such as

.. code-block:: text

   [ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_TAP' has no matching GDS/OAS cell. Cell will be empty.

and the stage fails on any line with ERROR. The check must be narrowed to
cells that the DEF places. The GDS, the top's views, its sign-off and hold
repair on the routed top were not reached in this pass.
