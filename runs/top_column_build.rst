=====================================================================
acq_top: logic-column build (peak unit out of the SRAM field)
=====================================================================

This record covers the stored-metric build (``runs/top_metric_build.rst``)
taken to its routed database, the cause of its clock misses, and the build
that followed with the logic column's units held in the column. Every figure
was read from the run's own log on this machine.

Stored-metric build: global route, routing and extraction
=========================================================

On commit e86a8e5 (flow of c425777, with one antenna round at the global
route) the global-route stage repeated the figures of the stopped run and
ended as follows:

.. code-block:: text

   global route of the balanced tree, func mode, both corners: worst slack max -0.844, worst slack min -1.543
   [WARNING RSZ-0062] Unable to repair all setup violations.
   global route after diodes and fill, func mode, both corners
   worst slack max -0.821
   tns max -38.664
   worst slack min -1.571
   tns min -608.097

The legalisation after the slew repair moved one buffer 1,221.5 um (``max
displacement``); the repair's own estimate had reached -0.097 ns before the
repaired nets were routed again.

Hold misses by unit
-------------------

The worst paths of the saved database were read on its global routes. The
failing hold endpoints were grouped by unit (first path of each endpoint,
both corners), as the table below gives for the largest groups.

=====================================  =========  ===============
Unit and pin                           Endpoints  Worst hold (ns)
=====================================  =========  ===============
``u_peak``, data (``D``)               628        -1.383
``u_peak``, scan data (``SCD``)        499        -1.571
``u_window_table``, ``D`` and ``SCD``  186        -0.740
``u_replay``, ``D``, ``SCD``, resets   73         -0.744
``u_capture`` and snapshot SRAMs       about 50   -0.717
Grid SRAM inputs (``A_*``)             about 110  -0.416
=====================================  =========  ===============

The worst path launches at ``u_peak/g_entry[7]`` (clock 4.007 ns) and is
captured at ``u_peak/g_entry[4]`` (clock 6.378 ns at slow). Two nets of the
capturing branch carry 2.2 ns of it:

.. code-block:: text

     2    0.418    0.059    0.190    3.844 ^ clkbuf_0_u_peak/g_entry[4].clk_second/X (sg13g2_buf_16)
     4    0.096    0.100    1.028    4.871 ^ clkbuf_1_1_0_u_peak/g_entry[4].clk_second/X (sg13g2_buf_16)
     4    0.411    0.060    0.154    5.199 ^ clkbuf_4_15__f_u_peak/g_entry[4].clk_second/X (sg13g2_buf_16)
     1    0.007    0.098    1.179    6.377 ^ clkleaf_tree_2073/X (sg13g2_buf_4)
                                    -1.571   slack (VIOLATED)

Cause
-----

The placer had put the peak unit in the SRAM field: 7,970 of its 7,994
cells stood in the channels between the grid SRAMs, and only 24 in the
logic column, where the plan puts it. Its gated clock branches then joined
sinks in channel N and in the centre band, with a row of SRAMs between them.
The global router took such nets round the field: the net from
``clkbuf_0_u_peak/g_entry[4].clk_second`` (at 1,551.84, 997.92 um) to two
buffers 250 um away has route guides over 4.4 mm long on Metal5, out to
x = 2,772 um and back; the leaf net of ``clkbuf_4_15__f`` has 3.4 mm. The
register tree's leaf net ``clknet_7_57__leaf_clk_core_regs`` went from
x = 864 um west to the core's edge at x = 0 and back to x = 1,080 um. These
are the 1.0 to 1.2 ns wire delays above. Half of the window table (3,256 of
its cells) and most of the replay unit stood in the field as well.

Routed and extracted
--------------------

The routing stage then ran clean, and the ECO's extraction of it read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: 2 antenna rounds, no violation
   routed, extracted, func mode, both corners
   worst slack max -1.891
   tns max -113.065
   worst slack min -1.612
   tns min -419.604
   setup violations 195
   hold violations 1214

The ECO was stopped there, in favour of a new placement, and wrote nothing.

Logic column held during global placement
=========================================

Before global placement, the logic column's units (``u_combiner``,
``u_peak``, ``u_sched``, ``u_window_table``) now join a placement group
whose region runs from 10 um east of the SRAM field to 10 um west of tile 0
over the core's height (x = 2,493.52 to 3,391.28 um). The region is removed
after global placement, so legalisation, the tree and repair are not bound
by it. The column's units then measure 642,000 um2 of cells, 52% of the
column.

The trial ran in a second checkout of the same flow at 6 threads (placement,
tree and global route), the count that the flow now pins. Unit cells by zone
on its placed database:

====================  ==========  ======
Unit                  SRAM field  Column
====================  ==========  ======
``u_peak``            17          7,572
``u_combiner``        4           8,061
``u_sched``           2           4,000
``u_window_table``    150         8,299
====================  ==========  ======

The table below compares the two placements at each stage (slow corner, 5%
derate; hold over both corners).

===========================================  ============================  ============================
Figure                                       Peak in the SRAM field        Peak in the column
===========================================  ============================  ============================
Placement, worst setup (ideal clocks)        -0.917 ns (``scan_out[6]``)   -1.582 ns (``scan_out[6]``)
Tree, hold buffers                           3,375 cells, 4.13%            2,580 cells, 3.22%
Tree, after repair, setup / hold             -0.289 / -0.001 ns            -1.450 / 0.000 ns
Tree, latest register clock                  4.098 ns                      3.805 ns
Global route, registers clocked              3.817 to 5.650 ns             3.915 to 4.628 ns
Global route, tile pins                      2.302 to 2.311 ns             2.209 to 2.218 ns
Global route, setup / hold before repair     -1.284 / -0.995 ns            +0.104 / -0.283 ns
Global route, congested gcells               0                             0
===========================================  ============================  ============================

The tree's setup miss in the column build is the tile 3 scan returns to
``scan_out[7]`` and ``scan_out[6]`` (-1.386 and -0.531 ns on the placement
estimate). On the global routes of the balanced tree the worst setup slack
of the whole design was +0.104 ns; which step made up those two ports was
not read.

Routing, ECO and final database
===============================

The column build was routed, repaired and finished in the same second
checkout, on commit 9753320's flow (14 threads for routing and the ECO, 6
for the final stage), and its databases were then copied into this
checkout's build folder and stamped there without a rerun
(``ACQ_STAGE_ADOPT=1``). The floorplan and power-grid databases of that
build are the stored-metric build's, since neither stage reads the new
settings.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: 1 antenna rounds, no violation
   routed, extracted, func mode, both corners
   worst slack max 0.207
   tns max 0.000
   worst slack min -0.264
   tns min -2.583
   setup violations 0
   hold violations 79

The ECO found no setup miss in the func mode, resized 194 cells and added
39 buffers for slew with ``scan_en`` free, and repaired hold to +0.030 ns
over both corners with ``scan_en`` free. The hold mending found no endpoint
left to mend.

.. code-block:: text

   eco: hold mend round 1: 0 endpoints, 0 delay cells, 0 without setup slack for one, 0 ports
   eco: 427 cells inserted or resized, 1100 nets routed again
   eco: 9255.3 um2 of new or resized cells
   eco: 2 antenna rounds, no violation
   final: antenna check is clean
   final: 54452 cells, 1314153.6 um2, utilization 16.2%, fill 1398247.4 um2

The final stage's own timing report (extracted with the nominal rules, one
corner a session, func mode) read:

=========================  ==========  ==========
Figure                     Slow        Fast
=========================  ==========  ==========
Worst setup slack          +0.242 ns   +2.701 ns
Worst hold slack           +0.075 ns   -0.006 ns
Hold violations            0           1
Latest register clock      4.215 ns    1.949 ns
=========================  ==========  ==========

The one hold miss is ``A_DIN[53]`` of the grid SRAM of column 0, row 0, at
fast. The report also lists three drivers over the fanout limit of 8: the
gated-branch roots ``clkbuf_0_u_combiner/clk_data`` and
``clkbuf_0_u_peak/clk_report`` (16 loads each) and the repair buffer
``u_pkt_rx/place9542`` (14).

The project's own checks on the final database:

.. code-block:: text

   PASS acq_top share: 3648 hold cells, 59570.4 um2, 4.53% of 1314153.6 um2 of standard cells (fill and 16 macros left out) against under 10%
   reset_xcheck: 3 control outputs, 409 samples, 0 failures
