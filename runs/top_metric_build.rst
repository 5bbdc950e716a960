=====================================================================
acq_top: stored-metric build (peak unit change, gated branch clocks)
=====================================================================

This record covers the top's runs after the closure build
(``runs/top_closure.rst``): the ECO of that build run again with the
antenna fix, the peak unit's RTL change, and the top rebuilt from synthesis
on it up to the global routes. Every figure below was read from the run's own
log on this machine. The tile was not rebuilt.

ECO of the closure build, antenna round
=======================================

The closure build's ECO had stopped in its first antenna round with
DRT-0352 (input route guides are congested). The antenna repair routes its
changed nets incrementally itself and, without ``-allow_congestion``, marks
every guide congested while any gcell overflows; the detailed router then
refuses them. ``repair_antennas`` takes ``-allow_congestion`` as well; with
it (and one iteration, since the routes are detailed: GRT-0121) the same ECO,
run again on the same ``6_route.odb``, repeated the earlier figures (routed
and extracted setup -1.542 ns, hold -0.862 ns; ``RSZ-0064`` on hold) and then
passed its antenna rounds:

.. code-block:: text

   [INFO GRT-0012] Found 50 antenna violations.
   [INFO GRT-0015] Inserted 122 diodes.
   eco: 2 antenna rounds, no violation

The session then stopped with a segmentation fault in the incremental
router (``grt::GlobalRouter::endIncremental``) after printing the line
``eco: 1149 cells inserted or resized, 2639 nets routed again`` a second
time, and saved no database. ``eco.tcl`` had been edited while the stage ran,
and OpenROAD reads a sourced script as it runs it: the session went on in the
edited file at its old position and ran that part again. The fault is the
edit's, not the router's; no stage's script is edited while it runs.

Peak unit: stored metrics (RTL change after freeze)
===================================================

The top's sign-off slack report of the layout built on commit 494767d read
setup -0.477 ns at the peak unit's ``held_best_metric`` registers, and the
closure build's ECO left -0.542 ns there. On the closure build's routed and
extracted database the worst path ran from ``view_select[9]`` through the
ten-way selection of the windows' best I and Q, the metric's negations and
adder, to ``held_best_metric[18]``: 9.07 ns of data path against the
8.427 ns period, partly on wire buffers that the placer had spread over
1.8 mm.

Commit 41b8bfc stores each entry's metric, computed once in the rank stage,
with the entry (design review L1). The view now selects 21 stored bits. The
bench passed 13 of 13 items on the changed RTL, coverage passed, and the
mutants check drew the same 30 mutants with the same five survivors (83%;
``signoff run --only lock,design,bench,coverage,mutants``). A clean-clone CI
dry run on commit 1329d28 passed 14 of 14.

Rebuild from synthesis
======================

.. code-block:: text

   scan: 12128 scan flops, 52 plain flops, 99 clock gates
   scan: chain 8 holds 3826 clk_core flops   (9: 3826, 10: 3827, 11: 649)
   4_place timing, slow: clk_core wns -0.917 ns (scan_out[6] from tile 3, 2 endpoints), clk_fabric +1.943 ns
   tree: 12 chain stages; tile pins 2.695, 2.692, 2.700, 2.698 ns (spread 0.009 ns)
   hold buffers: 3405 cells, 55602.3 um2, 4.17% of 1333966.8 um2 of cells
   after repair, func mode:  worst slack max -0.262   worst slack min -0.012

The top grew by 420 flops (10 windows, two entries, 21 bits).

First global route: no convergence in the peak unit
---------------------------------------------------

The first global route overflowed in the peak unit (x 1,600 to 1,800 um,
y 600 to 1,000 um, on a short trial route of the same placement) and at the
south-west edge. After each 50 extra iterations the router took the
non-default rule off one clock net of the peak unit's gated branches
(GRT-0273) and started again; after six such rounds, about an hour and a
half into the global route, the run was stopped. The peak unit's 82 gated-branch
clock nets now route without the rule (``GRT_PLAIN_CLOCK_NETS``, commit
1329d28): the next first global route ended with no congested gcell.

.. code-block:: text

   grt: 82 clock nets matching *u_peak* routed without their non-default rule
   congestion: 0 congested gcells after global_route -congestion_iterations 50 -verbose (at most 20)

Balanced tree on the global routes: the peak unit's gated branches
------------------------------------------------------------------

.. code-block:: text

   grt: chain of 8 stages; tile pins 2.293, 2.292, 2.301, 2.298 ns, registers 4.262 ns, target 4.211 ns
   grt: register sinks at 3.812 to 6.650 ns (mean 4.262 ns)
   global route of the balanced tree, func mode, both corners: setup -1.526 ns, hold -1.677 ns

On the balanced database the 15 worst setup and the 15 worst hold
endpoints of ``clk_core`` were all in the peak unit: setup at
``entry_second_i`` D pins and clock-gate enables (-1.51 ns), hold at the
entries' D and SCD pins (-1.66 ns). ``clk_fabric`` had no setup miss; the
asynchronous group had removal misses of up to -0.33 ns at reset pins of
the window table, replay and capture units. (The message of commit 47bc780
calls these every miss of the design; only the worst 15 of each group were
read.) The entries were clocked up to 6.98 ns: the clock gate
(``sg13g2_slgcp_1``) drove 0.24 pF to its branch's root buffer, 250 to
290 um away, at 1.5 ns of slew (1.225 ns of gate delay on one path).
Moving each root beside its gate on the global routes (a trial on that
database) took the peak unit's latest register from 6.983 to 5.714 ns and
its median from 4.851 to 4.469 ns.

The tree builder had left each gate about 90 um from its root; the
legalisation after the leaf buffers then moved the peak unit's gates up to
130 um further, in that dense logic. The roots now move beside their gates
after that legalisation (``move_gate_roots`` in ``leaves.tcl``, commit
4ff468a); on a trial tree the roots then stood within 25 um of their gates.
A first version of the step ran before the legalisation and moved none.

The repair on the global routes of that database reached -0.034 ns in its
own estimate; after legalisation and the incremental route the stage read
setup -2.789 ns and hold -2.106 ns, not analysed further. The antenna
repair's incremental route then freed the rule of two register-tree nets
(``delaynet_106_clk_core``, ``clknet_0_clk_core_regs``) and printed nothing
for about 30 minutes on one thread; the run was stopped there.

Weakness found: congestion count of incremental routes
------------------------------------------------------

``congestion.tcl`` counted congested gcells in the router's congestion
report file. After the repair's incremental route the router warned
GRT-0115 (finished with congestion) and the count read 0: the report file
named for that route did not exist, and the one named for the first route
was written at that time instead, with 14 congested gcells in it. The count
could not see the incremental routes' congestion and read 0 where it should
have counted. The count now reads the database's "Global route" markers,
which the router writes at the end of a route that leaves congestion.
A first version (commit decef25) stopped the stage when a route left no
markers; the next first global route ended with a total overflow of 0 and
no markers, and the stage stopped there. Since commit c425777 earlier
markers are removed before each route and a route that leaves none counts
as 0. Run on saved databases with the router replaced, the count stopped as
it should on 3,733 markers (the database of a short trial route) and on 21
markers written by the stand-in, and passed with 0 where the stand-in wrote
none:

.. code-block:: text

   FAILED as it should: congestion: 3733 congested gcells after global_route -congestion_iterations 5 (at most 20)
   FAILED as it should: congestion: 21 congested gcells after global_route -congestion_iterations 5 (at most 20)
   congestion: 0 congested gcells after global_route -congestion_iterations 5 (at most 20)

Clock tree with the roots moved
-------------------------------

On commit 4ff468a the tree stage moved 16 gated-branch roots (after the leaf
buffers' legalisation) and repaired:

.. code-block:: text

   leaves: 16 gated branch roots more than 100 um from their clock gate moved beside it
   tree: 12 chain stages; tile pins 2.695, 2.692, 2.700, 2.698 ns (spread 0.009 ns), registers 4.706 ns, target 4.704 ns
   hold buffers: 3375 cells, 55112.4 um2, 4.13% of 1333453.4 um2 of cells
   after repair, func mode: worst slack max -0.289, tns max -3.051, worst slack min -0.001

Its first global route ended with no congested gcell, and balanced on the
global routes (commit c425777):

.. code-block:: text

   congestion: 0 congested gcells after global_route -congestion_iterations 50 -verbose (at most 20)
   global route, func mode, both corners: worst slack max -1.284, worst slack min -0.995
   grt: after the moves: clock-pin slew at slow worst 0.308 ns, 7 of 12196 pins over 0.200 ns
   grt: chain of 8 stages; tile pins 2.303, 2.302, 2.311, 2.308 ns, registers 4.211 ns, target 4.221 ns
   grt: register sinks at 3.817 to 5.650 ns (mean 4.211 ns); tile pins 2.306 ns, so tile sinks at about 3.955 to 4.290 ns

Against the attempt with the roots far from their gates, the latest register
came 1.0 ns earlier (5.650 against 6.650 ns), the worst clock-pin slew
halved (0.308 against 0.642 ns), and setup and hold before repair improved
(-1.284 against -1.526 ns, -0.995 against -1.677 ns). The worst paths of
this database were not read. The repair session's own global route of that
balanced database read:

.. code-block:: text

   congestion: 0 congested gcells after global_route -congestion_iterations 50 -verbose (at most 20)
   global route of the balanced tree, func mode, both corners: worst slack max -0.844, worst slack min -1.543
   congestion: 0 congested gcells after global_route -end_incremental (at most 20)

The stage was stopped during its setup repair at the end of the session.

State at the end of the session
===============================

The top's global-route stage on commit c425777 was stopped during its
setup repair, so it saved nothing; the next run starts from the stamped clock
tree. The tile
(signed off on commit 45c65ec) is unchanged. No routed database, ECO, final
database or sign-off run of the stored-metric RTL exists yet.
