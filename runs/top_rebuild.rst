==========================================================
acq_top: rebuild with the clock balanced on the routes
==========================================================

Both levels were rebuilt from an empty build folder, ``make tile-final`` and
then the top stage by stage, on commits 1a9ac42 to 0f6c865, which change only
the top's constraints and late stages. The tile came out as before: at the
slow corner its flow report reads an internal clock latency of 1.649, 1.915
and 1.984 ns (minimum, mean, maximum), setup +0.161 ns and hold +0.179 ns on
its own extraction, and its whole sign-off run passed with the same figures as
the previous build (``runs/acq_tile_signoff.txt`` as committed in 6b6b60e;
later runs have replaced that file, and git keeps this one). The top's synthesis,
placement and clock tree also repeated the previous build (16 chain stages,
2,757 hold buffers after the tree).

Reset constraint
================

``rst_core_n`` and ``rst_fabric_n`` had a one-period ``set_max_delay`` with
``-ignore_clock_latency``, which left the capture clock's latency out but kept
the input budget's reference to the registers' mean clock arrival, so the
reset-synchronizer pins missed by 0.61 ns. The build of this record timed
their release as the synchronizer flops' recovery check against the port
budget, without the bound: setup after the tree then read +0.020 ns. An early
sign-off run on that constraint failed ``constrained:port_hold`` ("give an
asynchronous one a set_max_delay"). The constraint now in the repository
bounds each reset to one period of its clock counted with the capture clock's
latency, which an early run passes; the layout of this record was built
before that change (see Not done).

Register branch and clock gates on the global routes
=====================================================

On the global routes the trunk reached the tile pins at 2.13 ns, where the
placement estimate had read 2.67 ns, and the register tree arrived where it
was estimated (mean 4.63 against 4.68 ns). The global-route stage
(``flow/acq_top/grt.tcl``) now sets the chain at the port again on the
routes' parasitics:

.. code-block:: text

   grt: chain of 16 stages; tile pins 2.131, 2.130, 2.138, 2.136 ns, registers 4.626 ns, target 4.049 ns (tile internal 1.915 ns)
   grt: chain of 12 stages; tile pins 2.131, 2.130, 2.138, 2.136 ns, registers 4.111 ns, target 4.049 ns

On the routes the top's registers spread from 4.29 to 5.75 ns before any
move. The late end is the clock gates' own trees: twenty gates of the peak
unit (49 registers each) arrive 0.17 to 0.47 ns after the median, and the
window table's gates 0.08 to 0.17 ns. ``flow/acq_top/clock_sinks.tcl`` moves a
late or early gate's clock input to a net of its parent tree nearby that
arrives earlier or later by about that much, and then moves registers outside
a 0.5 ns window to a leaf nearby behind the same gate:

.. code-block:: text

   clock_sinks: registers 4.293 to 5.752 ns (1% 4.372, median 4.569, 99% 5.265) before
   clock_sinks: median 4.569 ns; 35 clock gates moved, 12 without a net in reach
   clock_sinks: registers 4.294 to 5.377 ns (1% 4.428, median 4.587, 99% 5.235); window 4.337 to 4.837 ns; 34 moved, 1116 without a leaf in reach
   clock_sinks: registers 4.326 to 5.377 ns (1% 4.428, median 4.587, 99% 5.228) after
   grt: register sinks at 3.812 to 4.863 ns (mean 4.111 ns); tile pins 2.134 ns, so tile sinks at about 3.783 to 4.118 ns

The latest sinks moved 0.38 ns earlier, but twelve gates, mostly of the peak
unit, found no parent net within 1,000 um that arrives early enough, and the
registers behind them have no leaf in reach on their own gate. On these
estimates all sinks together span about 1.08 ns, against the 0.7 ns limit.

A trial with a second and third round of gate moves stopped when an
incremental route ended with overflow (GRT-0116; with overflow allowed, the
estimate then had no routes, EST-0005). The stage now routes globally again
whenever that happens, and runs one round. Repair after the moves in the
same session stopped without a message in ``repair_design``; the stage saves
the balanced tree (``5_1_1_balance.odb``) and ``grt_repair.tcl`` routes it
again and repairs in a session of its own.

Repair on the global routes
===========================

.. code-block:: text

   global route of the balanced tree, func mode, both corners
   worst slack max -2.314
   worst slack min -1.167
   tns min -172.748
   [INFO RSZ-0038] Inserted 356 buffers in 312 nets.
   global route after diodes and fill, func mode, both corners
   worst slack max 0.016
   tns max 0.000
   worst slack min -1.167
   tns min -174.781

No overflow remained. The worst hold misses, read on the same database with
placement parasitics, are scan inputs (``SCD``) of the peak unit's entry
registers, whose chain neighbours sit behind gates that now arrive at
different times; hold is repaired on the routed database.

Detailed route
==============

``make top-route`` (twelve threads) converged as on the previous build
(20,648 router violations after the first pass, none after the last) and
two antenna rounds cleared the ten nets over the rule.

On the routed top, extracted with the platform's nominal rules in a session
of its own, the flow read at the slow corner (func mode):

.. code-block:: text

   worst slack max -0.455
   tns max -1.340
   worst slack min -0.674
   setup violations 5
   hold violations 491

The setup misses are five held-metric registers of the peak unit; the worst
hold misses are address and data pins of one grid SRAM (column 0, row 2),
whose clock pin arrives late on the balanced tree.

Setup and hold ECO
==================

``make top-eco`` repairs on that extraction (``flow/acq_top/eco.tcl``, both
corners loaded): the fill is taken out, setup is repaired in the func mode,
hold with ``scan_en`` free, only new and resized cells are legalised, the
nets of changed cells lose their wires, and the global and detailed routers
route them again before the fill goes back.

.. code-block:: text

   routed, extracted, func mode, both corners
   worst slack max -0.455
   worst slack min -0.674
   hold violations 1107
   (setup repair)  final |  0 |  3 |  0 |  0 |  1 | +0.0% |  0.053 | ...
   (hold repair)   final |  0 | 13 |  0 |  0 |  +0.3% |  0.016 |  0.000 | u_peak/g_entry[6].entry_best_q[16]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 1306 cells inserted or resized, 2521 nets routed again
   eco: 21330.1 um2 of new or resized cells

The detailed route of the changed nets started from 10,691 router violations
and converged to none; three antenna rounds followed (21, 2 and then one net
over the rule), and one net was still over the rule after the third, which
is the stage's limit.

Final database and GDS
======================

``make top-final`` wrote the final database, DEF, netlist and GDS (the
cells', the SRAMs' and the routed tile's layouts merged). The stream step now
allows the SRAM bit-cell kit's LEF cells to be empty (``GDS_ALLOW_EMPTY``),
since no GDS holds them and no component uses them; ``def2stream.py`` had
exited with eight errors for them. The stream log check reads:

.. code-block:: text

   final: antenna check is clean
   final: 53370 cells, 1258183.0 um2, utilization 15.5%, fill 1454218.0 um2
   check_stream_log: 0 failing lines; 0 errors for LEF cells that no component uses (61 masters placed)

The flow's timing report on the final database, extracted with the nominal
rules, one corner a session, func mode:

.. code-block:: text

   6_final_timing_slow.rpt: worst slack max -0.016   worst slack min -0.289
   6_final_timing_slow.rpt: setup violations 1   hold violations 1   max slew violations 7
   6_final_timing_fast.rpt: worst slack max 2.656    worst slack min -0.291   tns min -0.432
   6_final_timing_fast.rpt: hold violations 5

The last misses are the held-metric register ``u_peak/held_best_metric[18]``
(setup) and scan and data inputs of the peak unit's entry registers (hold),
left by the ECO's hold repair (RSZ-0064), and seven slew misses at slow. A
second ECO round on the final database is the next step.

``make hold-share`` on the final databases:

.. code-block:: text

   PASS acq_tile share: 103 hold cells, 1681.9 um2, 0.33% of 511490.2 um2 of standard cells
   PASS acq_top repair: 4060 cells, 66290.9 um2
   PASS acq_top sram: 874 cells, 14272.1 um2 for 874 SRAM data and address pins
   PASS acq_top share: 4934 hold cells, 80563.0 um2, 6.40% of 1258183.0 um2 of standard cells

The routed top is drawn in ``runs/acq_top_route.png`` (``make
top-route-image``).

Flat timing on the final databases
==================================

``make flat-timing`` (both netlists, each tile copy's extraction, both modes
and corners) passed 164 items and failed 9: the design's own setup and hold
misses above, and the clock skew.

.. code-block:: text

   clock clk_core: 29861 sinks, insertion 3.275 / 3.649 / 4.531 ns, skew 1.256 ns   (slow)
   clock clk_core: 29861 sinks, insertion 1.485 / 1.702 / 2.231 ns, skew 0.746 ns   (fast)
   FAIL func slow clock skew: 1.256 ns against 0.7 ns, u_tile3/g_lane[0].u_lane/acc_q[0][0]$_DFF_P_/CLK to g_column[0].g_row[2].g_port.u_grid_port.u_sram/u_macro/A_CLK
   FAIL func fast clock skew: 0.746 ns against 0.7 ns, u_peak/g_entry[7].entry_second_i[0]$_DFF_P_/CLK to u_peak/g_entry[5].entry_second_q[18]$_DFF_P_/CLK

Every neighbour crossing meets setup and hold at both corners in both modes;
the worst is the hold of tile 0's dump into the combiner, +0.156 ns at fast.
The skew target is the third missed attempt (leaf buffering and the tree
builder's options on the previous build, the gate and sink moves here) and
stays open with this figure; its causes are the peak unit's gated branches
that found no earlier net and the late clock pin of one grid SRAM.

Sign-off run of the top
=======================

``signoff run signoff/acq_top.toml -j 10 --record`` was started on this
layout with the constraint of commit 048105b (reset ports bounded by a
``set_max_delay``), and had not finished when this record was written
(drc, lvs, rtl, levels, goals and record had not reported). Its lines up to
then:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        13 of 13 items passed, 37 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 217 s
   FAIL  electrical   11 of 19 items passed, 219 s
           fail slew/func/slow_1p08V_125C: 22 pins over; worst u_peak/g_entry[0].u_gate_best.u_gate/SCE 2.845 ns (at most 2.507), u_peak/g_entry[7].u_gate_second.u_gate/SCE 2.797 ns (at most 2.507)
           fail fanout/func/slow_1p08V_125C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
           fail fanout/func/typ_1p20V_25C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
           fail fanout/func/fast_1p32V_m40C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
           fail slew/shift/slow_1p08V_125C: 22 pins over; worst u_peak/g_entry[0].u_gate_best.u_gate/SCE 2.845 ns (at most 2.507), u_peak/g_entry[7].u_gate_second.u_gate/SCE 2.797 ns (at most 2.507)
           fail fanout/shift/slow_1p08V_125C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
           fail fanout/shift/typ_1p20V_25C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
           fail fanout/shift/fast_1p32V_m40C: 46 pins over; worst clkbuf_0_clk_fabric_regs/X 32 (at most 8), clkbuf_0_u_combiner/clk_write/X 32 (at most 8)
   PASS  grid         7 of 7 items passed, 224 s
   PASS  corners      12 of 12 items passed, 230 s
   FAIL  slack        32 of 39 items passed, 235 s
           fail setup/func/slow_1p08V_125C: -0.47686 ns (at least 0), u_peak/view_select[7]$_DFF_PN0_/Q to u_peak/held_best_metric[18]$_DFF_P_/D; 5 of 24706 endpoints miss, by 1.421 ns in all
           fail hold/func/slow_1p08V_125C: -0.34845 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 1 of 24686 endpoints miss, by 0.3484 ns in all
           fail hold/func/typ_1p20V_25C: -0.28795 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 1 of 24686 endpoints miss, by 0.288 ns in all
           fail hold/func/fast_1p32V_m40C: -0.24843 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 4 of 24686 endpoints miss, by 0.3214 ns in all
           fail hold/shift/slow_1p08V_125C: -0.34843 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 1 of 24682 endpoints miss, by 0.3484 ns in all
           fail hold/shift/typ_1p20V_25C: -0.28798 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 1 of 24682 endpoints miss, by 0.288 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.24844 ns (at least 0), u_peak/g_entry[9].entry_second_i[17]$_DFF_P_/Q to u_peak/g_entry[8].entry_best_i[17]$_DFF_P_/SCD; 4 of 24682 endpoints miss, by 0.3214 ns in all
   PASS  crossings    7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  macros       15 of 15 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 366 s
   PASS  constrained  19 of 19 items passed, 367 s
   FAIL  clocks       14 of 16 items passed, 367 s
           fail slew/func/typ_1p20V_25C: 601.01 ps (at most 150), u_window_table/g_window[0].entry_pend_tag[1]$_DFF_PN0_/CLK; 398 of 11760 pins over
           fail slew/shift/typ_1p20V_25C: 601.01 ps (at most 150), u_window_table/g_window[0].entry_pend_tag[1]$_DFF_PN0_/CLK; 398 of 11760 pins over
   PASS  sdc          21 of 21 items passed, 368 s
   FAIL  gatesim      0 of 18 items passed, 538 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/syn
           fail synth/test=idle: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/synth/r
           fail synth/test=reload: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/synth
           fail synth/test=redwell: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/synt
           fail synth/test=core_reset: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/s
           fail synth/test=fabric_reset: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim
           fail synth/test=stall: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/synth/
           fail synth/test=strobe: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/synth
           fail synth/test=malformed: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/sy
           fail final/test=workload: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/fin
           fail final/test=idle: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/final/r
           fail final/test=reload: fails from seed1, seed2, seed3: %Error: acq_lane.sv:429: Assertion failed in acq_tb.dut.u_u_tile1.g_lane[0].u_lane: 'assert' failed.; see /var/cache/acq-build/signoff/acq_top/gatesim/final
   PASS  power        4 of 4 items passed, 930 s
   PASS  routing      6 of 6 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 1264 s
   OPEN  mutants      1 of 2 items passed, 1422 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside); see /var/cache/acq-build/signoff/acq_top/mutants/mutants.csv [open: 83% (25 of 30) against 85%; every output port trace
