===================================
Trailhead-ACQ design review results
===================================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix that the design carries and the test or
run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The dump register was loaded at the pass end but tagged from the next
       pass's configuration, and idle gating suppressed it, so lane 0's slot 0
       sums landed in cells 32 to 47 and a lane moving to an idle window lost
       its last pass.
     - high
     - The dump register takes the sums with that pass's valid bit and tag.
       Only the lane datapath is gated.
     - ``idle``, ``workload`` (every cell against the model)
   * - R2
     - A descriptor took effect one millisecond later, so a window could
       follow its dwell only if the host answered within about 3,500 cycles,
       and 14 windows gave about 12.7 windows of throughput.
     - high
     - One pending descriptor per window, installed at the boundary after the
       active dwell's last millisecond.
     - ``workload`` (``FIGURE windows_realtime``)
   * - R3
     - Slot 0's configuration was shifted out in slot 27, before slot 28
       installed new descriptors, so a reloaded window's first millisecond ran
       partly on the old satellite.
     - high
     - Slot 28 order is fixed: drain, report, install, then build slot 0's
       configuration.
     - ``reload``
   * - R4
     - A new dwell's first millisecond multiplied by the previous occupant's
       stored sum, or by unknown contents after reset, which could report a
       false acquisition.
     - high
     - The first millisecond writes the previous sum from the new scaled sum
       and a zero running sum, and skips the product.
     - ``redwell``
   * - R5
     - Grid buses pipelined once per column gave round trips of 3 to 9 cycles,
       so a far read and a near read issued 6 cycles apart returned together.
     - high
     - Every read is padded to the farthest column's latency at its grid port.
     - RTL assertion of one read return per cycle, ``workload``
   * - R6
     - A fabric reset cleared only one side of the descriptor FIFO, so the core
       saw stale beats and reinstalled old descriptors, and the result FIFO
       resent old packets.
     - high
     - Both sides of each FIFO reset when either domain resets, through
       fast-asserting reset synchronizers.
     - ``core_reset``, ``fabric_reset``
   * - R7
     - After a core reset ``s_axis_tready`` stayed high for 2 to 3 fabric
       cycles, and the tail of a cut descriptor was later taken as a header.
     - high
     - A fabric-side packet flag drops beats up to the next ``tlast`` after a
       core reset. ``s_axis_tready`` is lowered on a clock edge (case S1).
     - ``core_reset``
   * - R8
     - Gating a whole idle lane stopped its configuration stage, so no lane
       could be configured after reset, resets never reached gated flops and
       scan shift stalled.
     - high
     - Only the datapath is gated. The gate enable is forced by reset and
       ``scan_en``, and the kit's gate is instantiated by name.
     - ``idle``, scan shift simulation, four-state reset simulation
   * - R9
     - A core reset or a stalled ``m_axis_tready`` lost results silently, and a
       sequence number reset to zero could hide the gap.
     - medium
     - A status packet follows every core reset, and results dropped for lack
       of room still advance the sequence number.
     - ``stall``, ``core_reset``
   * - R10
     - A 0.5 ns early SRAM clock branch still left data-in hold at -0.30 ns
       (slow) and -0.06 ns (fast) on 1,166 SRAM inputs, with no hold cells
       counted.
     - high
     - The early branch is at most 0.4 ns, and one delay cell sits at each SRAM
       data and address pin, counted as hold buffering. The routed top's ECO
       takes out the tree builder's delay buffers that held SRAM clock pins
       late, down to 0.4 ns before the top's mean register arrival.
     - Sign-off timing at slow and fast, hold-buffer area script, flat timing
       script (SRAM clock arrivals against the registers')
   * - R11
     - A tile of 630 x 1,290 um at 58% holds 471,000 um2, but its scan flops
       alone take 352,000 um2.
     - high
     - The tile is sized from its flop count, about 890,000 um2, and
       utilization is measured on the placed database before the clock tree.
     - First synthesis and placement, utilization script
   * - R12
     - The die's contents came to 5,968 um of a 6,100 um die, leaving 132 um
       for every gap and margin.
     - high
     - The die width is summed from its contents with 60 um SRAM gaps, and its
       height follows from 4.5:1.
     - Floorplan check script in CI
   * - R13
     - The tile abstract blocks Metal5 over the whole tile, so the clock trunk
       and scan routes planned over the tiles had no tracks.
     - high
     - A service strip of top rows south of the tile row carries the clock
       trunk, ``scan_en`` and the scan returns.
     - Top placement and global route, flat clock report
   * - R14
     - A crossing hold margin of 150 ps (slow) and 70 ps (fast) left out the
       30 ps pin window and the trunk below its last common point, so the flat
       fast corner missed by 4 to 18 ps.
     - medium
     - Every tile edge input carries at least 0.21 ns (slow) and 0.12 ns
       (fast) of hold margin.
     - Flat timing script over every neighbour crossing at both corners
   * - R15
     - A strobe one cycle early moved the swap into slot 28's last cycle, and a
       zero running sum at a bit edge had no sign rule.
     - low
     - A swap before the frame ends is held, and a zero dot product keeps the
       positive sign.
     - ``strobe``, model tie case

Second review
=============

A second reading of the plan found the cases below. Each holds for the plan,
and the design now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clearing ``s_axis_tready`` asynchronously, 3 ns before a fabric edge,
       lets the host count the last beat of a descriptor that the receiver's
       packet flag did not see. The receiver then drops the host's whole next
       descriptor.
     - high
     - ``s_axis_tready`` is a fabric-domain register reset by the fabric reset
       alone and lowered on a clock edge from a level synchronizer of the core
       reset. Beats accepted after the core reset are discarded, and the
       packet flag follows every accepted beat.
     - ``core_reset``, bench assertion on ``s_axis_tready``
   * - S2
     - A core reset clears the result FIFO while a packet is half sent, and the
       reset status packet is then read as the tail of the cut packet.
     - high
     - The ``m_axis`` register and packet flag are reset by the fabric reset
       alone. A packet cut by a core reset is closed by an abort beat before
       the status packet.
     - ``core_reset``
   * - S3
     - Descriptors had no time reference, so a descriptor installed one
       millisecond late applied its bit edge and code phase to the wrong
       millisecond.
     - high
     - Milliseconds are numbered from the first strobe after a core reset.
       Descriptors carry a reference millisecond, and the code phase and bit
       edge are advanced from it. Status and result packets report millisecond
       numbers.
     - ``reload``, ``redwell``
   * - S4
     - When the last outstanding result is dropped, or a fabric reset clears
       it, no later packet shows the gap and the host waits forever.
     - medium
     - Status flags stay pending until a status packet with the current
       sequence number and window masks has entered the FIFO, and a fabric
       reset raises its own flag.
     - ``stall``, ``fabric_reset``
   * - S5
     - The outcome of a descriptor for a window whose pending entry is full
       was undefined, and stalling it would block descriptors for idle
       windows.
     - medium
     - Such a descriptor is discarded, both stored descriptors stay, a status
       packet reports it, and the receive link never waits on the window to
       discard it.
     - ``malformed``

Found in layout
===============

Faults found by the layout and sign-off runs, after RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The peak unit recomputed the viewed entries' metrics from their I and Q
       in the view cycle: window select, ten-way selection of 40 bits and the
       metric's two negations and adder in one cycle. The top's sign-off read
       setup -0.477 ns at ``held_best_metric``, and an ECO on the routed top
       left -0.542 ns (9.1 ns of data path).
     - high
     - Each entry stores the metric computed once in the rank stage; the view
       selects 21 stored bits. The stored metric is always the metric of the
       entry's stored I and Q, so the ranking is unchanged (argued from the
       RTL; no formal equivalence was run).
     - all bench runs (results bit-exact against the model); the top's
       sign-off slack check
