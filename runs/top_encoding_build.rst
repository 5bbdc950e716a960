=====================================================================
acq_top: kept-encoding build (state registers as in the RTL, ECO clock balance)
=====================================================================

This record covers the cause of the logic-column build's ``rtl`` failure,
the top rebuilt from synthesis with the state registers in the RTL's
encoding, and the ECO's new clock-balance steps. Every figure was read from
the run's own log on this machine. The build ran in a second checkout of
the same repository (flow of commit 6a10e40; records and specification of
the later commits), with its own build folder; the tile is the signed-off
tile of commit 45c65ec, whose databases and views were copied unchanged.

Cause of the ``rtl`` failure
============================

The logic-column build's ``rtl`` item failed 585 of 12,159 registers. Its
``points.txt`` names ``u_window_table.seq[4]`` to ``seq[9]`` as registers
only in the final netlist, while the RTL declares ``seq`` as a four-bit
enumerated state. Yosys's state-machine pass, run inside the flow's
hierarchical synthesis, had recoded the sequencer one-hot under the RTL's
bit names; read alone, the window table gives:

.. code-block:: text

   Found FSM state register acq_window_table.seq.
   Recoding FSM `$fsm$\seq$844' from module `\acq_window_table' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

The sign-off comparison, which reads the RTL with its own script, paired
``seq[0]`` to ``seq[3]`` by name with one-hot bits, and every register
whose next state depends on the sequencer (the window table's select,
multiply and phase registers, the window entries' code phase behind their
gates) then failed to pair or to prove.

The flow now sets ``fsm_encoding`` to ``none`` on every wire before
synthesis (``flow/common/synth_canonicalize.tcl``, hooked in as
``SYNTH_CANONICALIZE_TCL``), which Yosys's state-machine detection honours.
Synthesis with it keeps ``seq[0]`` to ``seq[3]``; the top has 36,231
standard cells with 12,172 flops, against 36,243 and 12,180 before. The
``rtl`` check alone, run on that synthesised netlist
(``signoff run ... --only rtl`` with the synthesised database as the layout),
passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 273 s
           note: compared only with scan_en = 0
           note: not a full proof: 8 of 40289 compare points rest on 20000 random cycles (u_pkt_tx.report_pending[10], u_pkt_tx.report_pending[11], u_pkt_tx.report_pending[12] and 5 more)

Clock balance in the ECO
========================

Flat timing on the logic-column build put the skew over all sinks at
1.002 ns at slow, from tile 3's lane registers (3.314 ns) to the grid SRAM
of column 0, row 0 (4.316 ns). Read on that build's routed wires at slow,
the SRAM's clock passed six of the tree builder's delay buffers
(``delaybuf_36`` to ``delaybuf_41``, 0.10 ns each) inside its wrapper, and
the other late sinks were result FIFO entries behind their gates, on the
macro tree after four more delay buffers. The top's registers' mean was
3.755 ns, 0.16 ns after the tile pins' latency plus the tile's internal
mean. The ECO (commit 6a10e40) now, on the extracted wires and before its
timing repair:

* takes whole stages out of the register branch chain while the top's
  registers' mean comes nearer that target;
* takes out each delay buffer behind which every sink stays no earlier than
  the new mean less 0.2 ns (a register) or 0.4 ns (an SRAM clock pin), and
  one sink arrives after the mean;
* moves each clock gate whose registers all arrive after the mean up one
  level in the tree, within the same limits and the fanout limit of 8.

On the logic-column build's routed database (route-stage extraction, slow
corner, mean of early and late) these steps took one chain stage, 23 delay
buffers and 34 gate moves, and the top's sinks went from 3.28-4.21 ns to
3.23-4.00 ns; the global incremental route took the changed nets. A variant
that also moved clock buffers whose sinks were all late was tried on this
build's global routes and repeated the same moves without end; it was
dropped before the ECO ran.

Build
=====

=====================================================  ===================================================
Stage                                                  Figures
=====================================================  ===================================================
Placement (ideal clocks, placement estimate)           setup -0.122 ns (``scan_out[5]``), clk_fabric -0.032 ns
Tree, after repair (placement estimate)                setup -1.194 ns, hold +0.007 ns; hold buffers 2,782 cells, 3.45%
Global route, before repair                            setup -0.152 ns, hold -0.459 ns, 0 congested gcells
Global route, chain set on its parasitics              14 to 10 stages; registers 3.864 to 4.810 ns (mean 4.187 ns), tile pins 2.257 ns
Global route, after repair, diodes and fill            setup -0.118 ns, hold -0.506 ns
Detailed route                                         0 violations, one antenna round, no antenna violation
Routed, extracted                                      setup -0.291 ns (76 endpoints), hold -0.398 ns (145)
=====================================================  ===================================================

At global route the worst hold ends were grid ports of row 0 whose leaf
clock net (``clkbuf_leaf_747_clk_core_regs``) carried 0.80 ns of wire at
fast, and the worst setup ends the capture registers behind the grid SRAM
of column 0, row 0.

The ECO's clock balance on the extracted wires:

.. code-block:: text

   eco: tile pins 1.800 ns, tile internal mean 1.915 ns, target 3.715 ns; registers 3.860 ns; 10 chain stages of about 0.167 ns
   eco: 1 register branch chain stages removed
   eco: top registers' mean clock arrival 3.724 ns; registers kept from 3.524 ns, macros from 3.324 ns
   eco: 18 delay buffers removed from late clock branches
   eco: 30 clock gates moved up one level

Setup repair in the func mode went from -0.433 ns (after the balance) to
+0.149 ns with five resized cells; hold was repaired to +0.030 ns with
``scan_en`` free, and the mending found no endpoint left.

.. code-block:: text

   eco: 603 cells inserted or resized, 1442 nets routed again
   eco: 12000.4 um2 of new or resized cells
   [INFO DRT-0199]   Number of violations = 0.

The final stage of this first round (``6_final`` from ``6_1_eco.odb``) read
on its own extraction (nominal rules, one corner a session):

.. code-block:: text

   final: antenna check is clean
   final: 55086 cells, 1326221.2 um2, utilization 16.3%, fill 1386179.8 um2
   worst slack max -0.379    (slow; recovery at u_window_table/g_window[0].entry_pend_code_frac[9] RESET_B)
   worst slack min 0.056     (slow)
   worst slack min -0.034    (fast; result FIFO scan-data pins)

The recovery path runs from ``u_core_reset.held_n`` through a chain of
buffers that the first round's slew repair had inserted (with ``scan_en``
free, after the setup repair, timed on wire-load models): ``fanout28534``
is an ``sg13g2_buf_1`` with eight loads and 1.506 ns of slew, and the
window table's own reset buffers behind it are ``sg13g2_buf_1`` and
``sg13g2_buf_2``. The final report also named ``u_pkt_rx/desc_code_rate[24]``
at a fanout of 9.

Sign-off run on the first round's final database
================================================

``signoff run signoff/acq_top.toml -j 8 --record`` ran in the second
checkout on that database (flow of commit 6a10e40). There the locked limits
were not beside the checkout, so ``lock`` reported N/A (nothing compared); the whole run from the
repository's own checkout is still to be made. Its lines up to the time of
writing:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        13 of 13 items passed, 47 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  crossings    7 of 7 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  parasitics   3 of 3 items passed, 328 s
   OPEN  electrical   17 of 19 items passed, 328 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout28514/X 328.4 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout28514/X 328.4 fF (at most 300)
   FAIL  slack        36 of 39 items passed, 337 s
           fail recovery/func/slow_1p08V_125C: -0.95036 ns (at least 0), u_core_reset.held_n$_DFF_PN0_/Q to u_window_table/g_window[0].entry_pend_code_frac[9]$_DFF_PN0_/RESET_B; 93 of 5360 endpoints miss, by 19.54 ns in all
           fail hold/func/fast_1p32V_m40C: -0.015584 ns (at least 0), g_column[0].g_row[0].g_port.u_grid_port/pin_data[52]$_DFF_P_/Q to u_pkt_tx/u_fifo/g_entry[0].word[27]$_DFF_P_/SCD; 2 of 25510 endpoints miss, by 0.02592 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.015564 ns (at least 0), g_column[0].g_row[0].g_port.u_grid_port/pin_data[52]$_DFF_P_/Q to u_pkt_tx/u_fifo/g_entry[0].word[27]$_DFF_P_/SCD; 2 of 25506 endpoints miss, by 0.02589 ns in all
   PASS  corners      12 of 12 items passed, 337 s
   PASS  macros       15 of 15 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 627 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  sdc          21 of 21 items passed, 630 s
   PASS  power        4 of 4 items passed, 883 s
   PASS  gatesim      18 of 18 items passed, 1027 s
   PASS  routing      6 of 6 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1600 s

The clock-fanout split cleared the fanout items: no clock driver is over
the limit of 8 in either mode at any corner. The failing capacitance and
recovery items come from the first round's slew repair above.

Clock figures of the first round's final database
-------------------------------------------------

``make flat-timing FLAT_MODES=func`` on that database with sign-off's
parasitics:

.. code-block:: text

   PASS func slow clock insertion: min 3.363 mean 3.667 max 4.383 ns (latest late arrival 4.602 ns) against 5.1 ns, latest u_pkt_tx/u_fifo/g_entry[0].word[30]$_DFF_P_/CLK
   FAIL func slow clock skew: 1.020 ns against 0.7 ns, u_tile3/g_lane[0].u_lane/acc_q[0][0]$_DFF_P_/CLK to u_pkt_tx/u_fifo/g_entry[0].word[30]$_DFF_P_/CLK
   PASS func fast clock skew: 0.465 ns against 0.7 ns, u_capture/u_snap1/pin_addr[6]$_DFFE_PN0P_/CLK to u_pkt_tx/u_fifo/g_entry[0].word[22]$_DFF_P_/CLK
   level top sinks 11509 min 3.388 mean 3.698 max 4.383
   level u_tile0 sinks 4691 min 3.376 mean 3.651 max 3.728

The top's registers' mean (3.698 ns) now sits within 0.05 ns of the tiles'
(3.639 to 3.657 ns), and the SRAM clock pins, read in a session of their
own on the same parasitics (mean of early and late, slow), lie between
3.633 and 3.939 ns against the top registers' mean of 3.698 ns: the grid
SRAM of column 0, row 0 is still the latest of them, 0.24 ns after the mean
(0.56 ns on the logic-column build), and two more are 0.14 and 0.08 ns
late. The skew did not fall: its late end is now the result FIFO's
entries, whose gates sit behind clock nets already at the fanout limit, so
the ECO could move only some of them, and whose own branches under the gate
add 0.6 to 0.8 ns.

The whole run was ended after ``rtl`` and ``mutants`` had reported, while
``drc`` ran, to leave the machine to the ECO rounds below (whose database
it no longer judged), so ``levels``, ``goals``,
``faults`` and ``record`` did not report and ``runs/signoff.csv`` holds no
figures of it:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1982 s
   FAIL  rtl          7 of 8 items passed, 2245 s
           fail pending/*: nothing fails under the pending row acq_top:rtl:*: remove the row
           note: not a full proof: 8 of 40289 compare points rest on 20000 random cycles (u_pkt_tx.report_pending[10], u_pkt_tx.report_pending[11], u_pkt_tx.report_pending[12] and 5 more)
   OPEN  mutants      1 of 2 items passed, 2454 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

``rtl`` now passes on the final netlist; its pending row is removed. Of the
DRC decks, ``back``, ``wells``, ``extra1``, ``extra2`` and ``extra5`` had
written their reports with no marker; ``front``, ``extra0``, ``extra3``,
``extra4`` and the tiled deck were still running.

Project scripts on the first round's final database: hold share 4.94%
(4,012 cells, 65,507 um2 of 1,326,221 um2), reset X check with no failure
(409 samples), and scan shift 9 of 12 chains: chains 8, 9 and 10 traced
and shifted 3,823, 3,824 and 3,824 flops, where the specification's table
still gave 3,826, 3,826 and 3,827; the table now gives the new lengths
(the synthesis with kept encodings has 8 flops fewer).

Second ECO round
================

``make top-mend`` (commit f46cf63, 6 threads) read the first round's
database on its own extraction, which gave the same figures as sign-off:

.. code-block:: text

   ECO database, extracted, func mode, both corners
   worst slack max -0.950
   worst slack min -0.016
   setup violations 93
   hold violations 2
   after slew and setup repair, func mode, both corners
   worst slack max 0.186
   after hold repair, scan_en free, both corners
   worst slack min 0.030
   mend: 103 cells inserted or resized, 214 nets routed again
   mend: 1 antenna rounds, no violation

Its final database (55,161 cells, 1,327,250 um2) read setup +0.008 ns at
slow and hold +0.058 ns slow and +0.012 ns fast on the flow's nominal
extraction. The final stage and the sign-off checks below ran in a copy of
the build folder, so that the whole run above kept reading its own files.
``signoff run --only slack,electrical,clocks,routing,antenna,structure,equiv``
on it:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  electrical   19 of 19 items passed, 553 s
   FAIL  slack        38 of 39 items passed, 555 s
           fail recovery/func/slow_1p08V_125C: -0.50791 ns (at least 0), u_core_reset.held_n$_DFF_PN0_/Q to u_window_table/g_window[0].entry_pend_code_frac[9]$_DFF_PN0_/RESET_B; 9 of 5360 endpoints miss, by 3.623 ns in all
   PASS  routing      6 of 6 items passed, 753 s

``clocks`` had not reported when that run was ended by mistake together
with the whole run above. The recovery path now passes through
``wire28920``, an ``sg13g2_buf_1`` with seven loads and 1.376 ns of slew,
which the second round's slew repair had added on wire-load models, and
through the window table's chain of ``sg13g2_buf_1`` reset buffers from
placement. Hold share on it 4.99% (4,056 cells); reset X check with no
failure.

Third ECO round
===============

``eco_mend.tcl`` now takes its source and output stages, and can leave the
slew repair out (commit cf1786d; the second round's behaviour is its
default). ``make top-mend3`` reads the second round's database on its own
extraction and repairs setup by sizing and buffering, then hold:

.. code-block:: text

   ECO database, extracted, func mode, both corners
   worst slack max -0.508
   setup violations 9
   after slew and setup repair, func mode, both corners
   worst slack max 0.206
   after hold repair, scan_en free, both corners
   worst slack min 0.030
   mend: 7 cells inserted or resized, 14 nets routed again
   mend: 0 antenna rounds, no violation

The final database (55,167 cells, 1,327,350 um2) read setup +0.529 ns at
slow and hold +0.058 ns slow and +0.012 ns fast on the flow's nominal
extraction. ``signoff run --only slack,electrical,clocks`` on it (in the
copy of the build folder, configuration with its paths):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        39 of 39 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 323 s

===========  ==================  ================  ================
Mode         Setup, slow         Hold, slow        Hold, fast
===========  ==================  ================  ================
func         +0.068 ns           +0.035 ns         +0.030 ns
shift        +17.573 ns          +0.035 ns         +0.030 ns
===========  ==================  ================  ================

The setup end is the window entry reset's recovery check that failed
before. Scan shift passed 12 of 12 chains on the second round's final
netlist (the third round added no flop). On the final database,
``make flat-timing`` with the parasitics of that sign-off run gave 171 of
173 items passed, the misses being skew at slow in both modes (1.020 ns;
insertion 3.363 to 4.383 ns at slow, skew 0.465 ns at fast; every
neighbour crossing, the tile positions and the design's own setup and hold
pass), and ``make reset-xcheck`` found no unknown control output (409
samples).

State at the end of the session
===============================

The third round's databases were copied into this checkout's build folder
and stamped there without a rerun (``ACQ_STAGE_ADOPT=1``): synthesis (whose
stamp names the RTL by this checkout's absolute path), the first round
(whose command names the tile timing report by absolute path), the second
round (whose script has since taken its stage names as settings, with the
second round's values as defaults) and the third round and final stage (run
by their own commands in the copy). ``make top-final`` then keeps all twelve
stages. The whole sign-off run of this final database, with ``drc``,
``levels``, ``goals``, ``faults`` and ``record``, has not been made, nor
the hand-off views (``make views``) of it. Hold share on it: 4,062 cells,
66,324 um2, 5.00% of 1,327,350 um2 (``make hold-share``).

The rounds after this one (a clock round for the result FIFO's late gates
and a fifth setup and hold round), the whole sign-off runs of both final
databases and the figures that replace this record's skew miss are in
``runs/top_clock_round.rst``.
