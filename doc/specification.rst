==============================================
Trailhead-ACQ acquisition engine specification
==============================================

.. sectnum::

Design
======

The acquisition engine is the assisted hot-start search block of a standalone
GPS and QZSS L1 receiver. It is hardened on IHP SG13G2 as one hard macro,
``acq_top``, closed at 118.668 MHz. The macro contains four copies of one
hardened correlator tile, ``acq_tile``, and 12 kit SRAMs. With fine time and
coarse position from the modem, each satellite's search window is narrow, so
the engine searches many small windows at once.

The front end delivers 2-bit I/Q baseband at 4.092 MS/s with a strobe on the
core clock, one cycle in 29. A capture unit fills two snapshot SRAMs in
ping-pong, one millisecond each. Every captured millisecond is replayed 28
times, once per pass, through 12 correlator lanes (three per tile). In a pass a
lane correlates one code group of 16 half-chip taps at one Doppler bin of one
window. A dump chain carries the 256 tap sums of a pass to the differential
combiner, which keeps each window in its own grid SRAM of 512 cells. A peak
unit reports the best and second cell of each window at the end of its dwell.
Descriptors and results travel as packets on two 32-bit AXI4-Stream links on
the fabric clock. The host-visible behaviour is given in the interface
specification (Trailhead-ACQ acquisition engine interface).

Sizing
------

The sizing parameter is ``LANES_PER_TILE`` in package ``acq_pkg``. The values
that follow from it are listed in the table below.

============================  ==========================  =====
Quantity                      Rule                        Value
============================  ==========================  =====
Lanes per tile                ``LANES_PER_TILE``          3
Lanes                         4 tiles x lanes per tile    12
Windows ``W``                 floor(lanes x 28 / 32)      10
Grid SRAMs                    one per window              10
Snapshot SRAMs                ping-pong                   2
Lane passes per millisecond   lanes x 28                  336
Lane passes per window        2 code groups x 16 bins     32
============================  ==========================  =====

Every window receives its 32 lane passes in every millisecond, which is the
real-time condition. Lane passes whose assignment falls on window 10 or above
(assignments 320 to 335) leave the lane idle.

``LANES_PER_TILE`` was set at the first synthesis to the value whose tile
comes nearest the planned 18,500 cells. The counts are given in the table
below (ORFS synthesis with the area script, hierarchy kept, before scan).

==============  ===========  ============  ==============
Lanes per tile  Tile cells   Tile area     From the plan
==============  ===========  ============  ==============
4               32,357       538,279 um2   +13,857 cells
3               24,594       408,850 um2   +6,094 cells
==============  ===========  ============  ==============

Three lanes per tile come nearer, so the engine is built with 12 lanes and 10
windows. Each lane is about 8,000 cells against the plan's 4,500, mostly
because the kit has no enable flip-flop, so every held register (dump,
configuration) carries a multiplexer, and because the 32 tap adders take about
2,300 cells a lane. The throughput target follows from the lane count: at
least 10 windows must dwell in real time on the workload, which is
floor(12 x 28 / 32) for three lanes per tile (four lanes per tile would give
14).

Clocks, resets and modes
========================

The clocks and modes are listed in the table below.

===============  ======================  ================================================
Name             Frequency               Use
===============  ======================  ================================================
``clk_core``     118.668 MHz (8.427 ns)  capture, replay, tiles, combiner, peak, windows
``clk_fabric``   75 MHz (13.333 ns)      packet links, fabric side of both FIFOs
mode ``func``    both clocks at speed    operation
mode ``shift``   both clocks at 25 MHz   scan shift with ``scan_en`` = 1
===============  ======================  ================================================

The clocks are asynchronous. Setup uncertainty is 0.25 ns on ``clk_core`` and
0.40 ns on ``clk_fabric``, hold uncertainty 50 ps on both, and on-chip
variation is a 5% derate, early and late. Setup is closed at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners.

Reset synchronization
---------------------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer (``acq_reset_sync``) in its own domain.
Each FIFO side also takes the other domain's internal reset through a second
``acq_reset_sync``, which asserts at once and releases through two flops, so a
reset in either domain empties both sides of both FIFOs. The pointers are
therefore never out of step.

``s_axis_tready`` and the receiver's packet flag are reset by the fabric reset
alone. The core reset reaches them only through a two-flop level synchronizer
(``acq_sync``), so ``s_axis_tready`` falls on a clock edge. The ``m_axis``
output register and the transmitter's packet flag are also reset by the fabric
reset alone. The read side's empty flag and read select of each FIFO are reset
by the read domain alone, so one more entry can be read at the first edge of a
reset of the write domain. A core reset can therefore still pass one beat of
the result FIFO to ``m_axis``. A packet that the core reset cuts is closed by
an abort beat after the last beat presented.

Reset and synchronizer flops are left off the scan chains, and ``scan_en``
holds every internal reset inactive.

At the top, the release of ``rst_core_n`` and ``rst_fabric_n`` is timed as
the recovery check at their synchronizer flops, against the port's input
budget of 3.8 ns from the registers' mean clock arrival, like any other input
of the domain. The assertion is asynchronous and has no removal check.

Tile reset
----------

The tiles have no reset port. The top drives ``bc_rst`` on the broadcast bus
from its core reset, and every tile registers it at its west input and again
at its east output. The four tiles therefore leave reset in a fixed order, two
cycles apart. Inside the tile the reset is synchronous.

Frame timing
============

A millisecond is 118,668 cycles, exactly 29 slots of 4,092 cycles. The replay
runs one frame per captured millisecond. Slots 0 to 27 are passes and slot 28
is housekeeping. The fixed order of slot 28 is given in the table below, in
cycles from the start of the slot.

=============  ==============================================================
Cycles         Step
=============  ==============================================================
0 to 600       Last dumps of pass 27 drain into the grid SRAMs
640 to 2599    Finished windows report their results
1664 to 1675   Pending descriptors are installed, one window per cycle
1664 to 2047   Code phase, bit-edge counter and carrier of every active window
               are computed for the next millisecond
2048 to 2303   Configuration of slot 0 of the next frame is shifted out
=============  ==============================================================

In slots 0 to 27 the configuration for the next pass is shifted out from
cycle 64. In every slot the last configuration byte reaches every lane at
least 1,700 cycles before the next pass starts, and a lane needs at most 1,039
cycles to seek its code phase (section 5.3).

Pass map
--------

The pass map is fixed. Lane ``l`` (0 to 15, numbered from the west) in slot
``p`` (0 to 27) takes assignment ``a = 28 l + p``, which is window
``a / 32``, code group ``(a / 16) mod 2`` and Doppler bin ``a mod 16``. An
assignment whose window is ``W`` or more, or whose window is idle, leaves the
lane idle for that pass.

Top units
=========

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind wrappers (``acq_sram_snap``, ``acq_sram_grid``, ``acq_clock_gate``,
``acq_sync``, ``acq_reset_sync``). The units of the top are listed in the table
below in data-flow order.

======================  ==============================================================
Unit                    Function
======================  ==============================================================
``acq_capture``         Registers ``smp_*`` at the pins, packs 16 samples per 64-bit
                        word and fills a free snapshot SRAM
``acq_replay``          Starts a frame per captured millisecond, reads the snapshot
                        once per pass and drives samples and pass starts onto the
                        broadcast bus, keeps the slot counter
``acq_sched``           Builds each lane's configuration for the next pass from the
                        pass map and the window table, and shifts it onto the
                        broadcast bus
``acq_window_table``    Holds the active and pending descriptor of each window,
                        installs, and computes each window's phase per millisecond
``acq_pkt_rx``          Descriptor receiver: ``s_axis`` register, packet flag,
                        descriptor FIFO, descriptor parser and checks
``acq_pkt_tx``          Result transmitter: result FIFO, ``m_axis`` register, abort
                        beat, status packet builder
``acq_async_fifo``      16-entry Gray-pointer FIFO of 33 bits, one each way
``acq_combiner``        Read-modify-write of grid cells
``acq_grid_port``       One per grid SRAM at its pins: request delay, address,
                        write data and enable registers, read capture register
``acq_peak``            Best and second cell of each window in the last millisecond
                        of its dwell, and the result queue
``acq_top``             Integration, broadcast and dump chain ends, scan ports
======================  ==============================================================

Capture
-------

Sample ``n`` of a millisecond is stored in word ``n / 16`` of the buffer, in
bits ``4 (n mod 16) + 3`` down to ``4 (n mod 16)``, as ``{smp_i, smp_q}``.
4,092 samples fill 255 words and 12 samples of word 255. The last word is
written when the 4,092nd sample arrives. Each buffer is in one of the states
free, filling, ready and replaying. The capture unit takes a free buffer at the
first strobe of each millisecond, or counts a dropped millisecond. It loads
``capture_ms`` with the millisecond number at that strobe, for a dropped
millisecond as well.

Replay
------

The replay starts a frame when a buffer is ready and no frame is running. It
reads one word every 16 cycles ahead of use, and broadcasts one sample per
cycle in slots 0 to 27 with ``bc_smp_valid`` = 1 and ``bc_pass_start`` = 1 on
sample 0. The buffer becomes free at the end of slot 27. The frame's
millisecond number travels with it, and the frame is void if that number is
not the one slot 28 prepared. Every unit that follows the frame takes the slot
and cycle count from the replay.

Scheduler
---------

The scheduler builds one 120-bit lane configuration per lane and pass and
shifts all of them onto ``bc_cfg_data``, eight bits per cycle with
``bc_cfg_valid`` = 1, lane 15 first and the most significant byte of each lane
first. The lane configuration is given in the table below.

==========  =========  ==================================================
Bits        Field      Meaning
==========  =========  ==================================================
119:116     window     window index, 15 for an idle lane
115         group      code group ``g``
114:111     bin        Doppler bin ``b``
110:99      dump       dump start, cycles from the lane's dump load
98:89       g2_init    G2 initial state
88:65       carrier    ``f_b``
64:38       rate       ``R``
37:27       index      half-chip index of ``P(M) - 16 g``
26:0        fraction   fraction of ``P(M) - 16 g``
==========  =========  ==================================================

The dump start of lane ``l`` in tile ``k = l / LANES_PER_TILE`` is
``16 + 32 l - 4 k``. Samples reach tile ``k`` 2 ``k`` cycles after tile 0, and
its dump words need ``3 + 2 k`` cycles to the combiner, so word ``t`` of lane
``l`` reaches the combiner ``19 + 32 l + 2 t`` cycles after tile 0's dump load
plus the fixed lane latency. The 256 sums of a pass arrive two cycles apart in
512 cycles, and the dump chain never carries two sums in one cycle.

Window table
------------

Each window holds an active and a pending descriptor. At installation the
table computes, for every active window and the next millisecond, the lane
code phase base ``P(M)``, the bit-edge flag and the carrier base, by a serial
multiply of ``d`` with ``A`` modulo ``2046 x 2^27`` and a serial remainder of
``d`` modulo 20 (16 steps each). It also supplies the combiner with each
window's flags for the frame: active, first millisecond, bit edge and last
millisecond.

Combiner and grid ports
-----------------------

The combiner takes one sum every two cycles from its input register. For each
sum it reads the cell from the window's grid SRAM, computes the new cell as the
interface specification states, and writes it back. Reads leave the combiner
on even cycles of the arrival grid and writes on odd cycles, so that a
single-port SRAM never sees two accesses in one cycle. In the first
millisecond of a dwell the read is skipped.

The grid request bus runs from the combiner along channels S and N with one
register per SRAM column. Read data return along the same channels through an
OR chain with one register per column. A grid port delays its read requests by
``2 (3 - j)`` cycles, where ``j`` is its column's distance from the logic column
(0 nearest), so that every read returns to the combiner at one fixed latency
and two returns never meet in one cycle. Writes are not delayed. Window ``w``
uses the SRAM at column distance ``w / 4`` and row ``w mod 4`` (rows A to D from
the south), and the last two windows (8 and 9) take rows A and D of the
farthest column.

Peak unit
---------

The peak unit holds the best and second cell of every window. It compares each
new running sum of a window in its last millisecond and, in slot 28, writes one
result packet per finished window into the result FIFO in window order, each
only when the whole packet fits.

The ranking metric is \|I\| + \|Q\| of the running sum (21 bits). It is
computed once, for the new sum in the rank stage, and stored with the entry
that takes the sum, so the metrics of the viewed window's two entries come
from registers through the one-hot window select alone. A sum arriving in
cycle X is viewed in X+1, ranked in X+2 and written at edge X+3; the next sum
of the same window arrives two or more cycles later and is viewed after the
update. Each window's best and second entries (cell, I, Q and metric, 70
flops each) run on clock gates enabled by the rank result.

Tile
====

Broadcast bus
-------------

The broadcast bus runs west to east and is registered at each tile's west
input and east output. Its fields are given in the table below.

====================  =====  ======================================
Field                 Width  Meaning
====================  =====  ======================================
``bc_rst``            1      synchronous core reset
``bc_smp_valid``      1      sample present
``bc_smp_i``          2      in-phase sample
``bc_smp_q``          2      quadrature sample
``bc_pass_start``     1      sample 0 of a pass
``bc_cfg_valid``      1      configuration byte present
``bc_cfg_data``       8      configuration byte
====================  =====  ======================================

The configuration stream is one shift chain through all lanes. On every cycle
with ``bc_cfg_valid`` = 1 each lane shifts its 120-bit configuration register by
one byte and passes its oldest byte east with the valid bit. After 240 bytes
each lane holds its own configuration. No tile needs to know its position.

Dump chain
----------

The dump chain runs east to west, one tagged sum per word, registered at each
tile's east input and west output. Its fields are given in the table below.

=================  =====  ==========================================
Field              Width  Meaning
=================  =====  ==========================================
``dump_valid``     1      word present
``dump_window``    4      window index
``dump_cell``      9      cell index, ``32 b + 16 g + t``
``dump_i``         17     tap sum, in-phase
``dump_q``         17     tap sum, quadrature
=================  =====  ==========================================

A lane's dump register feeds its word register, and the word register feeds
the west output register through the merge multiplexer. The east input
register feeds the same multiplexer. From the dump register to the combiner's
input register a sum takes 3 cycles from tile 0 and 3 + 2 ``k`` from tile
``k``, 9 from tile 3.

Lane
----

A lane contains an eight-phase carrier NCO and wipe-off, a C/A code generator
with a 27-bit fraction code NCO, a 16-tap half-chip delay line, 32 17-bit
accumulators and a dump register. At sample 0 of a pass the lane applies the
configuration that it holds, clears its carrier phase and loads its code
generator and delay line from its code seeker. Each sample is wiped, and each
tap adds the wiped sample, negated where its chip is 1, to its two
accumulators. The negate and the 17-bit add form a one-cycle loop in every
tap. After sample 4,091 the 32 sums are loaded into the dump register with the
pass's valid bit and tag, and the accumulators start the next pass without a
gap. The dump register therefore never takes the tag of the pass that follows.

The code seeker runs whenever the configuration register shifts. It steps a
copy of G1 and G2 from their initial states to the chip of half-chip
``index - 15`` and then fills a 16-bit register with the chips of half-chips
``index - 15`` to ``index``. It needs at most 1,039 cycles.

A lane whose pass is idle has its datapath clock gated (NCOs, code generator,
delay line, accumulators) through ``acq_clock_gate``, which instantiates the
kit's gate by name because it is on the platform's do-not-use list. The
configuration register, code seeker, dump register and slot logic stay on the
tile clock. Reset and ``scan_en`` force every gate open.

Memories
========

The block uses 12 single-port SRAMs from the kit, listed in the table below.
BIST pins are tied off, ``A_DLY`` is tied to 1 and byte masks are all ones.

============  ===================================  ===============  =====  ====================
Instance      Macro                                Size (um)        Count  Contents
============  ===================================  ===============  =====  ====================
snapshot      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78  2      one millisecond each
grid          ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34  10     one window
============  ===================================  ===============  =====  ====================

The grid word layout is given in the table below. Word ``c`` holds cell ``c``.

=======  ======================
Bits     Field
=======  ======================
63:52    previous sum ``p_I``
51:40    previous sum ``p_Q``
39:20    running sum ``r_I``
19:0     running sum ``r_Q``
=======  ======================

At the slow corner the grid macro's clock-to-output is 6.42 to 6.56 ns and its
data and address hold time is up to 1.05 ns. Every SRAM output is therefore
captured by a flop at its pins with no logic between.

Levels, floorplan and budgets
=============================

Levels
------

The design has two levels, listed in the table below with the plan's cell
estimate and the first synthesis.

============  ====================  =================  ==============  =====================================
Level         Cells (plan)          Cells (synthesis)  Routing         Supply
============  ====================  =================  ==============  =====================================
``acq_tile``  18,500 each           24,594 each        Metal1-Metal4   Metal1 rails, TopMetal1 straps as pins
``acq_top``   14,000 own            35,617 own         Metal1-Metal5   TopMetal1 and TopMetal2, Metal5 straps
                                                                       over the SRAMs
============  ====================  =================  ==============  =====================================

The top's synthesis keeps every state register in the RTL's own encoding
(Yosys's state-machine recoding is switched off by an ``fsm_encoding`` of
``none`` on every wire before synthesis). Recoded one-hot, the window table's
four-bit sequencer state became ten flops under the RTL's bit names, and the
final netlist could no longer be compared with the RTL register by register.

Tile outline
------------

Utilization is the standard-cell area over the core area on the placed
database, with scan flops and before the clock tree. The tile outline is set
from the first placed area at the specification's 58%:

* placed cell area 485,858 um2, so a core of 485,858 / 0.58 = 837,700 um2;
* aspect ratio 2.0 on the row and site grid, a core of 647.52 x 1,296.54 um;
* 3.36 um of margin on each side, a die of 654.24 x 1,304.10 um.

The placed tile then measures 57.8%. Every east pin lies at the height of its
west partner, so the four copies abut in orientation R0 across channels of
19.68 um.

Die outline
-----------

The die is a 4.5:1 strip between the tracking channels to the north and the
navigation processor's memories to the south. From west to east it holds the
SRAM field, the top's logic column and tiles 0 to 3 in a row. A service strip
of top rows, 30.24 um high, runs along the south side of the tile row and
carries the ``clk_core`` trunk, ``scan_en`` and the scan returns from tile 3,
because the tile abstract blocks Metal5.

The width is summed from the contents, as given in the table below.

===================================================  ===============
Part                                                 Width (um)
===================================================  ===============
Core margins                                         2 x 10.08
SRAM field, 3 columns of 784.48 with 60 um gaps      2,473.44
Logic column                                         250.08
Tiles                                                4 x 654.24
Channels between tiles                               3 x 19.68
Channel east of tile 3 for the scan returns          19.68
Sum                                                  5,439.36
===================================================  ===============

At 4.5:1 that width gives a height of 1,208.75 um, but the tile row needs
11.34 + 30.24 + 1,304.10 + 11.34 = 1,357.02 um. The die therefore grows to
6,107.04 x 1,357.02 um, and the added width goes to the logic column, which
becomes 917.76 um wide. The top's own logic is about 2.5 times the plan's
estimate, and the placed cells fill 33% of the core outside the macros.

The combiner, peak unit, scheduler and window table are held in the logic
column during global placement, between 10 um east of the SRAM field and
10 um west of tile 0. They hold about 642,000 um2 of cells, 52% of the
column. Left free, the placer put the peak unit in the SRAM field's
channels, and its gated clock nets were then routed round the SRAM rows.

SRAM field
----------

The SRAM field has one column per four windows plus a farthest column for the
last two windows and the snapshots, three columns with 10 windows. Counted
from the south, row A (MX), channel S, row B (R0), the centre band, row C (MX),
channel N and row D (R0), so rows A and B face channel S and rows C and D face
channel N. Channels S and N are 177.66 um high and the centre band 183.42 um.
The snapshot macros take rows B and C of the farthest (westmost) column,
turned to face the centre band, with the capture unit between them. The grid
ports sit in channels S and N at their macros' pins.

Pins
----

``clk_core``, ``rst_core_n`` and ``smp_*`` are on the west edge in the centre
band. The packet links, ``clk_fabric``, ``rst_fabric_n`` and the scan ports are
on the south edge at the west end. The tile's ``clk_core`` and ``scan_en`` are
on its south edge, the broadcast inputs, dump outputs and scan inputs on its
west edge, and their partners on its east edge.

Budgets
-------

The timing budgets are listed in the table below.

==================  ====================================================================
Path                Budget
==================  ====================================================================
Sample input        3.8 ns input delay, captured at the pin
Packet links        6.7 ns input and output delay, every port registered
Tap loop            negate and 17-bit add in one cycle
Grid read           6.9 ns derated clock-to-output, early SRAM clock branch of at most
                    0.4 ns
SRAM input hold     one delay cell at each data and address pin
Neighbour crossing  flop to flop, hold margin 0.21 ns slow and 0.12 ns fast at the
                    receiving tile
Dump chain          9 cycles from tile 3 to the combiner
Clock               insertion at most 5.1 ns, skew at most 0.7 ns over all sinks
==================  ====================================================================

Hold buffers stay under 10% of each level's cell area. Static IR drop is 3% per
rail in total, shared as 1.5% in the tile and 1.5% in the top.

Tile port budgets
-----------------

Every tile port but ``clk_core`` and ``scan_en`` is a flop at one tile's edge,
reached from a flop at the neighbour's edge in one cycle. Port delays count
from the mean clock arrival at the tile's registers. The budget of a crossing
is derived in the table below for the slow corner with 5% late derate.

================================================  ==========
Part                                              Budget (ns)
================================================  ==========
Edge register latency above the mean              0.30
Clock to output with ``sg13g2_buf_4`` and 20 fF   0.45
Clock slew at the register and wire to the pin    0.25
Clock-to-output budget                            1.00
Channel of 20 um                                  0.05
================================================  ==========

Input delays are therefore 1.05 ns (maximum), and output delays
8.427 - 0.25 - 1.00 = 7.177 ns in mode ``func`` and 38.75 ns in mode
``shift``. The minimum output delay is 0, because an output changes no earlier
than the mean arrival. The minimum input delay takes no credit for the
neighbour's clock-to-output and sits a full hold margin before the mean
arrival: -0.21 ns at the slow corner and -0.12 ns at the fast corner. The
margin covers the 30 ps window of the four tiles' clock pins, both tiles' trees
under derate and the top's trunk below its last common point.

Clock distribution
==================

The flow times the top, from its clock tree on, with the technology LEF's via
resistances (20 ohm a cut from ``Via1`` to ``Via4``, 4 ohm for ``TopVia1``
and 2.2 ohm for ``TopVia2``), which sign-off's extraction uses, rather than
the tenth of them that the platform's parasitics script sets. The routed
top's ECO repairs on an extraction with those vias, written for each corner
with the capacitance 12% over nominal at the slow corner and 12% under at the
fast one, as sign-off's parasitics are written.

Each tile builds its own ``clk_core`` tree from its south-edge pin, with leaf
clusters of at most eight sinks because the kit's fanout limit of 8 binds the
clock nets too. Its mean internal latency is 1.971 ns at the slow corner.

The top's tree has three parts. The tree builder makes the register tree for
the top's registers, clock gates and SRAM clock pins, rooted at the port, with
buffers at most 200 um apart, so that no branch point of its H-trees is left
unbuffered with more than eight loads. The window table's and the peak unit's
gated branches have few registers far apart, and every register clock pin must
stay within 150 ps of slew at the typical corner, so each clock sink farther
than 100 um from its driver joins a cluster of at most eight sinks within
60 um, driven by one ``sg13g2_buf_4`` at the cluster's centre from the same
net (``sg13g2_buf_16`` where the cluster holds an SRAM clock pin); the same
is done again after the balancing moves on the global routes. A clock gate
(``sg13g2_slgcp_1``, the kit's only gate with a test enable, in size 1
only) cannot drive a long wire, so after these buffers are legalised each
gated branch's root buffer farther than 100 um from its gate moves beside
the gate, and the root's ``sg13g2_buf_16`` drives the wire to the branch.
The peak unit's gated branches are routed without the tree's non-default
rule, since its logic is the densest of the column. A
trunk of ``sg13g2_buf_16`` repeaters 800 um apart runs from the port along the
centre band, down the logic column into the service strip and along it to an
H-tree whose four ends are the tile clock pins, so every tile pin sees the
same wire and load. A chain of buffers at the port delays the register tree
until the top's registers are clocked at the tile pins' latency plus the
tile's mean internal latency, so that a flop in the top and a flop in a tile
see the same edge. The chain is measured and sized by the flow at the slow
corner on placement estimates, and set again on the global routes'
parasitics, where the trunk on the upper layers arrives earlier than
estimated.

On the global routes the register tree may be balanced as well (the moves
below are switched off in the current flow, because on one build they made
the latest registers later, 6.12 to 11.0 ns). A clock gate's
own tree comes on top of the gate's place in the register tree, so the
registers behind a gate arrive later than the others. Each clock gate whose
registers lie on average more than 0.08 ns from the median moves its clock
input to a net of its parent tree, within 1,000 um, that arrives earlier or
later by about that much; then each register outside a 0.5 ns window round
the median moves to a leaf nearby, behind the same gate, whose registers lie
inside it. No move puts more than eight loads on a net.

The routed top's ECO balances the clock once more on the extracted wires,
before its timing repair, with arrivals taken at the slow corner as the mean
of early and late. First, whole stages of the register branch chain come out
while that brings the mean of the top's registers nearer the tile pins'
latency plus the tile's mean internal latency. Then the tree builder's delay
buffers come out, one at a time from the root down, wherever every sink behind
one (through buffers and clock gates) then still arrives no earlier than that
mean less 0.2 ns for a register, or less 0.4 ns for an SRAM clock pin, and one
of them arrives after the mean; this takes the SRAM branch to the early side
that design review R10 asks for. Last, a clock gate all of whose registers
arrive after the mean moves its clock input up one level, to the input net of
the buffer that drives it, within the same limits and within the fanout limit
of 8; a buffer left without a load is removed.

The SRAM clock pins are balanced with the registers around them. Each SRAM
data and address input carries one ``sg13g2_dlygate4sd3_1`` at the pin (874
cells), counted as hold buffering. Each tile input that a top-level gate
drives, and each top-level gate that a tile drives, has an antenna diode
beside it, because the tile's abstract carries no antenna area.

Scan
====

Scan chains 0 to 7 enter tile 0 at its west edge, run through the four tiles
by abutment and return from tile 3 through the service strip. Chains 8 to 10
hold the top's own ``clk_core`` flops and chain 11 its ``clk_fabric`` flops.
Reset and synchronizer flops stay off the chains. The chains of the placed
design are listed in the table below.

=======  ==============  ================================  ==============
Chain    Clock           Flops                             Length
=======  ==============  ================================  ==============
0 to 7   ``clk_core``    586 or 587 in each of four tiles  2,344 to 2,348
8        ``clk_core``    top                               3,822
9        ``clk_core``    top                               3,822
10       ``clk_core``    top                               3,823
11       ``clk_fabric``  top                               645
=======  ==============  ================================  ==============

The longest chain shifts in 3,823 cycles of the 25 MHz test clock.
