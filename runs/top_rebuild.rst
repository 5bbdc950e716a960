==========================================================
acq_top: rebuild with the clock balanced on the routes
==========================================================

Both levels were rebuilt from an empty build folder, ``make tile-final`` and
then the top stage by stage, on commits 1a9ac42 to 0f6c865, which change only
the top's constraints and late stages. The tile came out as before: at the
slow corner its flow report reads an internal clock latency of 1.649, 1.915
and 1.984 ns (minimum, mean, maximum), setup +0.161 ns and hold +0.179 ns on
its own extraction, and its whole sign-off run passed with the same figures as
the previous build (``runs/acq_tile_signoff.txt``). The top's synthesis,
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
