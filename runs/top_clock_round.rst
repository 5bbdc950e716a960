=====================================================================
acq_top: clock round for the late clock gates and a fifth ECO round
=====================================================================

This record covers the cause of the flat skew miss on the kept-encoding
build's third-round database, the clock ECO round that answers it
(``make top-skew``, stage ``6_4_skew``), the setup and hold round after it
(``make top-mend5``, stage ``6_5_mend``), and the runs on the new final
database. Every figure was read from the run's own log on this machine.
Flow of commit 263ff97; RTL of commit 41b8bfc; the tile is the signed-off
tile of commit 45c65ec, unchanged. Stages up to ``6_3_mend`` were kept from
the kept-encoding build (``runs/top_encoding_build.rst``).

Cause of the skew miss
======================

Flat timing on the third round's final database (sign-off's parasitics)
put the skew over all 30,273 sinks at 1.020 ns at slow, against 0.7 ns. A
dump of every sink's arrival (the flat timing script's session, slow corner,
func mode) gave the tiles' registers 3.363 to 3.734 ns and the top's own
sinks mostly 3.39 to 3.95 ns, with one group apart: 330 sinks from 4.10 to
4.38 ns, all of them result FIFO entry registers (``u_pkt_tx/u_fifo``),
33 behind each of ten of the sixteen entry clock gates.

Walking the clock path back from ``g_entry[13].word[30]`` (4.375 ns) and
from ``g_entry[1].word[16]`` (3.658 ns, an entry that the first round had
moved):

.. code-block:: text

   u_pkt_tx/u_fifo/g_entry[13].u_gate.u_gate/CLK   arr 3.627  net clknet_leaf_18_clk_core fanout 5
     driver clkbuf_leaf_18_clk_core   <- delaybuf_46 <- delaybuf_45 <- delaybuf_48 <- delaybuf_47
   u_pkt_tx/u_fifo/g_entry[1].u_gate.u_gate/CLK    arr 3.033  net delaynet_47_clk_core fanout 6
     driver delaybuf_47_clk_core      <- clkbuf_2_1_1_clk_core
   below each gate: clkbuf_0 (buf_16) -> 8 x clkbuf_3 (buf_16) -> registers, 0.6 to 0.8 ns

The ten late gates hang four of the tree builder's delay buffers below the
other six. The first ECO round's gate lift (``eco.tcl``) moves a gate one
level up at a time and only onto a net below Liberty's fanout limit of 8;
it moved five entries four levels up, and then the nets above were full.

Clock round (``6_4_skew``)
==========================

``flow/acq_top/clock_balance.tcl`` adds ``regroup_late_gates``: each clock
gate whose registers' mean arrives more than ``SKEW_LATE_NS`` (0.25 ns)
after the top's mean register gets a new driver, a buffer
(``SKEW_BUFFER``, sg13g2_buf_16) on the clock net above it whose arrival
plus ``SKEW_BUFFER_NS`` (0.18 ns, an estimate before routing) puts the
gate's registers nearest the top's mean, without bringing its earliest
register before the mean less ``ECO_CLOCK_EARLY_NS`` (0.2 ns). Gates that
choose one net share buffers, at most eight each, placed at their centre;
the chosen net must stay within the fanout limit too. ``eco_skew.tcl``
reads the third round's database with its own extraction, regroups, places
the new buffers alone (every other cell locked), and routes the changed
nets again (``eco_route.tcl``, the routing half of an ECO round). From the
stage's log:

.. code-block:: text

   clock_balance: top registers' mean clock arrival 3.698 ns; gates regrouped whose registers' mean is after 3.948 ns
   clock_balance: u_pkt_tx/u_fifo/g_entry\[13\].u_gate.u_gate registers from 4.229, mean 4.261 ns; clock pin 3.627 ns, wanted 3.064, tap clknet_2_1_1_clk_core gives about 3.020
   ...
   clock_balance: clkgate_tap_0 on clknet_2_1_1_clk_core drives 5 gates: ... g_entry\[12\], \[15\], \[2\], \[4\], \[8\]
   clock_balance: clkgate_tap_1 on clknet_2_1_1_clk_core drives 5 gates: ... g_entry\[10\], \[9\], \[13\], \[14\], \[0\]
   clock_balance: 10 late clock gates moved behind 2 new buffers
   eco_route: 2 cells inserted or resized, 5 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: 0 antenna rounds, no violation

Two leaf buffers left without a load were removed. On the round's own
extraction (a check session reading ``6_4_skew.odb`` and its parasitics,
both corners, tiles as their Liberty views), the top's 11,509 register and
SRAM clock pins span 3.387 to 3.990 ns at slow (3.388 to 4.383 ns before),
mean 3.682 ns; the latest is the grid SRAM of column 0, row 0. Setup
+0.067 ns, hold -0.013 ns (the moved registers launch up to 0.6 ns
earlier).

Fifth round (``6_5_mend``)
==========================

``eco_mend.tcl`` as in the third round (no slew repair), on the clock
round's extraction:

.. code-block:: text

   ECO database, extracted, func mode, both corners
   worst slack max 0.067
   worst slack min -0.013
   hold violations 3
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 21 hold buffers.
   after hold repair, scan_en free, both corners
   worst slack min 0.030
   mend: 26 cells inserted or resized, 52 nets routed again
   mend: 0 antenna rounds, no violation

(The setup figure printed after the hold repair, -6.887 ns over 16,509
endpoints, is the shift paths timed at the functional period with scan_en
free, as in the rounds before; sign-off times shift in its own mode.) The
final stage now reads ``6_5_mend``; its antenna check is clean and the
flow's report reads setup +0.529 ns at slow, hold +0.058 ns slow and
+0.012 ns fast, as before.

Runs on the new final database
==============================

``signoff run signoff/acq_top.toml --only slack,electrical,clocks`` (its
own output folder):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 289 s
   PASS  slack        39 of 39 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 443 s
   figures: period_ns=8.427 setup_slack_ns=0.067677 hold_slack_ns=0.024681

===========  ==================  ================  ================  ================
Mode         Setup, slow         Hold, slow        Hold, typical     Hold, fast
===========  ==================  ================  ================  ================
func         +0.068 ns           +0.035 ns         +0.025 ns         +0.030 ns
shift        +17.574 ns          +0.035 ns         +0.025 ns         +0.030 ns
===========  ==================  ================  ================  ================

Sign-off's own top-level figures: clock_skew_ns 0.565 (the top's registers
alone), clock_latency_ns 3.682, port_skew_ns 0.250, clock slew 66.5 ps.

``make flat-timing`` on that run's parasitics and the tile's sign-off
parasitics: 173 of 173 items pass.

.. code-block:: text

   PASS func slow clock insertion: min 3.363 mean 3.661 max 3.991 ns (latest late arrival 4.190 ns) against 5.1 ns, latest g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   PASS func slow clock skew: 0.628 ns against 0.7 ns, u_tile3/g_lane[0].u_lane/acc_q[0][0]$_DFF_P_/CLK to g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   PASS func fast clock skew: 0.365 ns against 0.7 ns, u_capture/u_snap1/pin_addr[6]$_DFFE_PN0P_/CLK to g_column[0].g_row[0].g_port.u_grid_port/u_sram/u_macro/A_CLK
   PASS func slow design setup: worst +0.068 ns at u_window_table/g_window[0].entry_pend_code_frac[9]$_DFF_PN0_/RESET_B, total 0.000 ns, 0 failing endpoints
   PASS func slow design hold: worst +0.035 ns at g_column[1].g_row[2].g_port.u_grid_port.u_sram/u_macro/A_DIN[23], total 0.000 ns, 0 failing endpoints
   PASS func fast design hold: worst +0.030 ns at u_combiner/grid_req_data[27]$_SDFF_PP0_/SCD, total 0.000 ns, 0 failing endpoints
   flat timing: 173 passed, 0 failed

The shift mode gives the same clock figures. Every neighbour crossing
meets in both modes at both corners; the tile positions pass.

Project scripts on the new final netlist and database:

.. code-block:: text

   scan_shift: 12 chains, 12 pass, 0 fail
   reset_xcheck: 3 control outputs, 409 samples, 0 failures
   PASS acq_top sram: 874 cells, 14272.1 um2 for 874 SRAM data and address pins
   PASS acq_top share: 4088 hold cells, 66748.1 um2, 5.03% of 1327774.3 um2 of standard cells (fill and 16 macros left out) against under 10%

``make views`` wrote the hand-off views of both levels (GDS, LEF, Liberty
and SDC for slow, typical and fast, netlist, SPEF of each corner, pin
order) under ``build/views``.

Whole sign-off run
==================

``signoff run signoff/acq_top.toml -j 12 --record`` on the new final
database, started on commit 0823a82 with the tile's report of its whole
run on commit 7eb6fe5 in place (its own output folder; selected lines, the
whole output with its header is ``runs/acq_top_signoff.txt`` as committed
in 585add0; later runs have replaced that file, and git keeps this one):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 494 s
   PASS  gatesim      18 of 18 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  rtl          7 of 7 items passed, 1396 s
   PASS  lvs          12 of 12 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 7320 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Two earlier whole runs (on the third round's database and on this one,
both from commit 263ff97) passed 27 checks each and failed ``levels``: the
tile's report then in place was that of commit 45c65ec, and the tile's
configuration lists every RTL file for its bench, so the peak unit's later
change (commit 41b8bfc) counted. The tile's whole run was made again, and
once more after the bench change below, since its configuration lists the
bench too (``runs/acq_tile_signoff.txt`` as committed in 0de9ada, SIGNOFF PASS, 27 checks, the
same figures each time).

Mutant 23
---------

Those runs left ``mutants`` open at 25 of 30 (85% needed). One survivor
removed the reset of the descriptor FIFO's write-side up flag, which made
``s_axis_tready`` rise one ``clk_fabric`` edge early after each reset with
the same beats and results. The interface specification bounded only how
long ``s_axis_tready`` stays low after a fabric reset. It now gives the
release edge by edge (rising at the sixth edge after ``rst_fabric_n``
rises, with the core out of reset), and the bench checks that edge after
every such fabric reset and fails a run whose fabric resets were never
checked (commit 7eb6fe5). With the flag's reset removed in a copy of the
RTL, ``fabric_reset`` fails (``s_axis_tready rose by fabric edge 5 after a
fabric reset, before edge 6``); the unchanged bench passed that copy.
Mutants on commit 7eb6fe5: 26 of 30 (87%) and 20 of 20, and the pending
row was removed.

The four survivors left give port traces identical to the design's over
all nine runs, traced with and without each of them:

* a lane's dump shift enabled in the load cycle (no word is sent in that
  cycle, since every dump start is 16 + 32 l - 4 k, at least 16);
* the peak unit's second entry marked valid before any candidate (the
  first sum of a window's last millisecond takes the best entry and clears
  the second before the next sum is ranked);
* the spine's pass counter on its hold path (it holds only at its rest
  value between passes, and is read only with a valid sample that starts
  no pass);
* the window table's apply register without reset (loaded on every edge
  and read only under ``apply_valid``, which needs an edge out of reset).

Strict antenna check
--------------------

The tile's abstract has no antenna area, so neither the router nor
sign-off's ``antenna`` check (its note: "not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of acq_tile") judges a net across
a tile edge, and the kit's deck credits any diode on a net, even one that
only a higher metal joins. ``make antenna-strict`` runs the kit's deck with
that credit removed on each level's final GDS:

.. code-block:: text

   PASS acq_tile antenna_strict: 0 markers over 31 rules
   PASS acq_top antenna_strict: 0 markers over 31 rules

Every net across a tile edge therefore meets the rule: those with the
top's edge diodes (one beside each tile input that a top-level gate drives
and each gate that a tile drives) and the tile-to-tile nets, which cross
only the 20 um channels and have none.
``make test-antenna-strict`` shows the judge failing on written reports
with markers, with too few rules and with none (5 of 5).

The flat timing row of the pending list is removed: skew 0.628 ns at slow
meets 0.7 ns.

Stamps and a rerun from synthesis
=================================

The stamps of synthesis (both levels) named the RTL by absolute path, and
those of the ECO rounds named the extraction folder by absolute path, so
the stages that the kept-encoding build ran in a second checkout had been
stamped in this one without a rerun. From commit 067484b the stamps hold
no absolute path. The flow of commit e904799 was then run in a fresh
worktree of the repository, on a copy of the build folder, with
``make top-final`` (tile synthesis by ``make tile-synth``), at the pinned
thread counts:

=====================  ===============================================
Stage                  Result against this checkout's build
=====================  ===============================================
tile ``1_synth``       ``1_synth.odb`` and ``1_synth.v`` byte-identical
top ``1_synth``        ``1_synth.odb`` and ``1_synth.v`` byte-identical
top ``2_floorplan``    kept (inputs unchanged) up to ``6_route``
top ``6_1_eco``        ``6_1_eco.odb`` byte-identical
top ``6_2_mend``       ``6_2_mend.odb`` byte-identical (with the shared
                       routing procedures of ``eco_route.tcl``)
top ``6_3_mend``       ``6_3_mend.odb`` byte-identical
top ``6_4_skew``       ``6_4_skew.odb`` byte-identical (with
                       ``eco_open_routed``)
=====================  ===============================================

The stamps of those stages were copied into this checkout's build folder,
and ``make top-skew`` keeps every stage up to ``6_4_skew``. Tile synthesis
was also rerun here (byte-identical; the tile's later stages kept).

The rerun of the last two stages followed on commit 8510531, in a new
worktree on the same copy of the build folder (``make top-final``; every
stage up to ``6_4_skew`` kept):

=====================  ===============================================
Stage                  Result against this checkout's build
=====================  ===============================================
top ``6_5_mend``       ``6_5_mend.odb`` byte-identical
top ``6_final``        ``6_final.odb``, ``6_final.def`` and
                       ``6_final.v`` byte-identical; ``6_final.gds``
                       differs only in the dates of its library and
                       structure headers (every record compared, dates
                       left out)
=====================  ===============================================

The new stamp of ``6_5_mend`` was copied here (the final stage's stamp
came out the same), and ``make top-final`` keeps every stage of both
levels.
