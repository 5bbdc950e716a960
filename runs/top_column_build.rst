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

Sign-off run
============

The whole sign-off run of the logic-column build
(``signoff run signoff/acq_top.toml -j 8 --record``, commit e846548) gave
these lines up to the landing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        13 of 13 items passed, 67 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  structure    6 of 6 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 228 s
   PASS  grid         7 of 7 items passed, 343 s
   PASS  coverage     3 of 3 items passed, 357 s
   PASS  crossings    7 of 7 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 414 s
   OPEN  electrical   13 of 19 items passed, 441 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_combiner/clk_data/X 16 (at most 8), clkbuf_0_u_peak/clk_report/X 16 (at most 8)
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  corners      12 of 12 items passed, 457 s
   FAIL  slack        39 of 40 items passed, 457 s
           fail pending/*: nothing fails under the pending row acq_top:slack:*: remove the row
   PASS  macros       15 of 15 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  constrained  19 of 19 items passed, 688 s
   FAIL  clocks       16 of 17 items passed, 688 s
           fail pending/*: nothing fails under the pending row acq_top:clocks:*: remove the row
   PASS  sdc          21 of 21 items passed, 690 s
   PASS  gatesim      18 of 18 items passed, 1277 s
   PASS  power        4 of 4 items passed, 1301 s
   PASS  routing      6 of 6 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  lvs          12 of 12 items passed, 2258 s
   OPEN  mutants      1 of 2 items passed, 2937 s
   FAIL  rtl          5 of 6 items passed, 3332 s
           fail registers: 585 of 12159 registers' next states differ from the RTL: u_window_table.m_next[0], ...

The electrical item fails the same way in both modes and at every corner.
Slack and clocks fail only on their pending rows, which no longer name a
miss and are removed. The worst slacks of sign-off's timing, read from its
reports:

===========  ==================  ================  ================
Mode         Setup, slow         Hold, slow        Hold, fast
===========  ==================  ================  ================
func         +0.203 ns           +0.084 ns         +0.013 ns
shift        +18.295 ns          +0.084 ns         +0.013 ns
===========  ==================  ================  ================

The setup end is a grid port's capture register
(``g_column[0].g_row[0].g_port.u_grid_port/capture_data[2]``); both hold
ends are grid SRAM data pins. The mutants item is the pending 25 of 30 with
the same five survivors.

The ``rtl`` item compares the final netlist with the RTL register by
register. Its ``points.txt`` lists 421 RTL registers without a partner (380
of them the window entries' ``entry_code_frac`` and ``entry_code_index``,
which the synthesised netlist holds under those names), 164 registers of the
window table that differ (``m_next``, ``mul_distance``, ``mul_product``,
``select_*``, ``read_select``, ``seq*``), 15 undecided registers in the
combiner and the peak unit's ``next_seq``, and the netlist's
``u_window_table.edge_remainder`` without a partner in the RTL. ``equiv``
(final against synthesised netlist) and ``gatesim`` (every bench run on
both netlists) pass. The cause was not found in this session.

Flat timing
-----------

``make flat-timing`` linked both netlists with each tile copy's parasitics
from sign-off's extraction:

.. code-block:: text

   PASS func slow clock insertion: min 3.314 mean 3.654 max 4.316 ns (latest late arrival 4.532 ns) against 5.1 ns, latest g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   FAIL func slow clock skew: 1.002 ns against 0.7 ns, u_tile3/g_lane[0].u_lane/acc_q[0][0]$_DFF_P_/CLK to g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   PASS func fast clock skew: 0.439 ns against 0.7 ns, u_tile3/g_lane[0].u_lane/acc_q[0][0]$_DFF_P_/CLK to g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   flat timing: 171 passed, 2 failed

The two misses are the skew items of both modes at slow. Every neighbour
crossing, the tile positions and the design's own setup and hold pass in
both modes at both corners. The insertion delay meets its limit for the
first time; the latest sink is a grid SRAM clock pin, not a register.

Clock fanout split, first run
=============================

The ECO with the clock-fanout split (commit 14071ef) ran in the second
checkout on the same ``6_route.odb``. It split both roots and repaired as
before, then stopped after its antenna rounds:

.. code-block:: text

   eco: clkbuf_0_u_peak\/clk_report drove 16 clock loads; 8 moved to clkbuf_0_u_peak\/clk_report_split
   eco: clkbuf_0_u_combiner\/clk_data drove 16 clock loads; 8 moved to clkbuf_0_u_combiner\/clk_data_split
   eco: 2 antenna rounds, no violation
   Error: eco.tcl, 316 eco: some nets are not routed

The split ran before ``global_route -start_incremental``, so the
incremental route did not see the nets it created or changed; the step now
follows that command. The changed stage has not run again, and no database
of it was kept.

State at the end of the session
===============================

The logic-column build's databases up to ``6_final`` are in the build folder,
stamped on commit e846548; the ECO's change since makes the ECO and final
stages run again. Its sign-off run had not ended when the records were
written (``drc``, ``levels``, ``goals``, ``faults`` and ``record`` had not
reported), so ``runs/signoff.csv`` holds no figures of it. Of the DRC
decks, seven had written their reports by then (``back``, ``front``,
``wells`` and four of the six ``extra`` decks), each with no marker; the
other two were still running. The hand-off views
(``make views``) were not written for this build, and ``make dump-latency``
was not run again (the RTL is unchanged since its last run).
