==========================================
Trailhead-ACQ acquisition engine interface
==========================================

.. sectnum::

Overview
========

The acquisition engine (``acq_top``) searches up to 10 windows of GPS and QZSS
L1 C/A signal space at once. The host describes each window in a descriptor
packet. The engine correlates every millisecond of captured baseband against
512 cells of the window (32 code bins by 16 Doppler bins), combines the
milliseconds of the dwell differentially and returns the best and second cell
in a result packet. Status packets report resets, lost results, dropped
milliseconds and rejected descriptors.

The block has no software-visible registers. All control passes through the
two packet links, and all samples through the sample port.

The number of windows is ``W = floor(4 x LANES_PER_TILE x 28 / 32)``. The
engine is built with ``LANES_PER_TILE`` = 3, so ``W`` is 10 and window indices
run from 0 to 9.

Ports
=====

The ports are listed in the table below. Every output is driven from a flop.

==================  =====  =====  ===========  =====================================
Port                Dir    Width  Clock        Function
==================  =====  =====  ===========  =====================================
``clk_core``        in     1                   core clock, 118.668 MHz
``rst_core_n``      in     1      async        core reset, active low
``smp_i``           in     2      clk_core     in-phase sample
``smp_q``           in     2      clk_core     quadrature sample
``smp_stb``         in     1      clk_core     sample strobe, one cycle in 29
``clk_fabric``      in     1                   fabric clock, 75 MHz
``rst_fabric_n``    in     1      async        fabric reset, active low
``s_axis_tdata``    in     32     clk_fabric   descriptor data
``s_axis_tvalid``   in     1      clk_fabric   descriptor beat valid
``s_axis_tlast``    in     1      clk_fabric   last beat of a descriptor
``s_axis_tready``   out    1      clk_fabric   receiver ready
``m_axis_tdata``    out    32     clk_fabric   result and status data
``m_axis_tvalid``   out    1      clk_fabric   transmit beat valid
``m_axis_tlast``    out    1      clk_fabric   last beat of a packet
``m_axis_tready``   in     1      clk_fabric   host ready
``scan_en``         in     1      both         scan shift enable, 0 in operation
``scan_in``         in     12     both         scan chain inputs
``scan_out``        out    12     both         scan chain outputs
==================  =====  =====  ===========  =====================================

Both links follow AXI4-Stream. A beat transfers at a rising ``clk_fabric``
edge where ``tvalid`` and ``tready`` are both 1. Once ``m_axis_tvalid`` is 1 it
stays 1 with the same data until the beat transfers, except in a fabric reset.
``scan_en`` must be 0 in operation. Scan chain 11 is clocked by
``clk_fabric`` and chains 0 to 10 by ``clk_core``.

Samples and milliseconds
========================

Sample format
-------------

A sample is present when ``smp_stb`` is 1 at a rising edge of ``clk_core``.
Each component is a 2-bit sign and magnitude code, as given in the table below.

=======  =====
Code     Value
=======  =====
``00``   +1
``01``   +3
``10``   -1
``11``   -3
=======  =====

The nominal strobe rate is 4.092 MHz, one cycle in 29. The engine tolerates
any spacing of at least 2 cycles between strobes.

Millisecond numbering
---------------------

The strobes counted after a core reset are numbered from 0. Millisecond ``M``
consists of strobes ``4092 M`` to ``4092 M + 4091``, and sample ``n`` of
millisecond ``M`` is strobe ``4092 M + n``. Millisecond numbers are reported
modulo 2^16. Rising edges of ``clk_core`` are counted from 1 at the first edge
at which ``rst_core_n`` is sampled high. A strobe present at edge 1 or 2 is
ignored, and one present at edge 3 or later is counted.

Capture and replay
------------------

The capture unit writes each millisecond into one of two snapshot buffers. A
millisecond is captured only if a buffer is free at its first strobe. Otherwise
every strobe of that millisecond is counted and its samples are discarded, which
is a dropped millisecond (status flag ``MS_DROPPED``).

When a millisecond is complete, its buffer is replayed once as one frame of 29
slots of 4,092 cycles (118,668 cycles). Slots 0 to 27 are correlation passes and
slot 28 is housekeeping. The frame of millisecond ``M`` starts 2 to 24 cycles
after the last strobe of ``M`` has been sampled, or at the end of the previous
frame if that is later. The buffer is free again at the end of slot 27.

Each frame is prepared for one millisecond number during slot 28 of the frame
before it. A frame whose millisecond is not the one it was prepared for is a
void frame. The first frame after a core reset is always void. A void frame
writes no grid cell and reports no result. Every dwell that is active when a
void frame starts is cancelled without a result. A void frame that cancels at
least one dwell raises status flag ``MS_DROPPED``, and one that cancels none
raises nothing. A missing or late strobe only delays the frame and does not
make it void.

Descriptor packets
==================

A descriptor is a packet of exactly seven 32-bit beats on ``s_axis``, with
``s_axis_tlast`` on beat 6. Its fields are given in the table below. Reserved
bits must be 0.

=====  =======  ==============  ===============================================
Beat   Bits     Field           Meaning
=====  =======  ==============  ===============================================
0      31:28    type            1 for a descriptor
0      27:24    window          window index ``w``, below ``W``
0      23:16    tag             host tag, returned in the result
0      15:8     dwell           ``D``, milliseconds in the dwell, 2 to 255
0      7:5      reserved
0      4:0      edge            ``e``, data-bit edge phase 0 to 19, or 31 for none
1      31:16    ref_ms          ``M_ref``, reference millisecond number
1      15:10    reserved
1      9:0      g2_init         initial state of the G2 register (section 5.5)
2      31:11    reserved
2      10:0     code_index      half-chip index at ``M_ref``, below 2046
3      31:27    reserved
3      26:0     code_frac       half-chip fraction at ``M_ref``, units 2^-27
4      31:27    reserved
4      26:0     code_rate       ``R``, half-chips per sample, units 2^-27
5      31:0     carrier_start   ``F0``, carrier of Doppler bin 0, signed,
                                cycles per sample, units 2^-24; bits 31:24
                                must equal bit 23
6      31:0     carrier_step    ``Fs``, carrier step between Doppler bins,
                                same format as ``carrier_start``
=====  =======  ==============  ===============================================

A descriptor is malformed if its type is not 1, a reserved bit is set, ``w``
is not below ``W``, ``D`` is below 2, ``e`` is 20 to 30, ``code_index`` is
2046 or more, bits 31:24 of beat 5 or 6 differ from bit 23, ``tlast`` comes
before beat 6, or ``tlast`` is missing on beat 6. A packet longer than seven
beats is read up to and including its ``tlast`` beat and counts as one
malformed descriptor. A malformed descriptor is discarded and raises status
flag ``DESC_MALFORMED``.

The receiver never waits on a window to discard a descriptor. Outside
installation it takes a packet of ``n`` beats in ``n + 2`` ``clk_core`` cycles,
so back-to-back packets of fewer than four beats can hold ``s_axis_tready`` at 0
for a few cycles.

Windows and dwells
==================

Window states
-------------

Each window holds one active descriptor and one pending descriptor. A window is
idle when it has no active descriptor. A well-formed descriptor for window
``w`` becomes its pending descriptor if the pending entry is empty. If the
pending entry is full, the new descriptor is discarded, both stored
descriptors stay as they are, and status flag ``DESC_REJECTED`` is raised with
the descriptor's window and tag.

Installation
------------

Installation takes place once per frame for the next millisecond ``M_next``,
one more than the frame's own millisecond number. Installation starts at
cycle 1,664 of slot 28 and handles one window per ``clk_core`` cycle in index
order, so a status packet can show it partly done. Each window is handled as
follows.

1. A window whose active dwell had its last millisecond in this frame becomes
   idle.
2. An idle window with a full pending entry installs it if
   ``d = (M_next - M_ref) mod 2^16`` is below 2^15. Otherwise the entry stays
   pending, which lets the host schedule a dwell for a future millisecond.
3. An installed dwell covers milliseconds ``M_next`` to ``M_next + D - 1``.

A descriptor takes part in installation only if it has been written to the
pending entry before cycle 1,664 of slot 28. A descriptor whose last beat is
accepted at least 200 ``clk_fabric`` cycles before that point is always in
time. One accepted later can miss it and then waits for the next frame.

Code and carrier of a millisecond
---------------------------------

For millisecond ``M`` of a dwell, with ``d = (M - M_ref) mod 2^16``, the
engine uses the values below. All phase arithmetic is exact integer arithmetic.

* Code phase, in units of 2^-27 half-chip: ``P(M) = (P_ref + d x A) mod (2046 x 2^27)``,
  where ``P_ref = code_index x 2^27 + code_frac`` and
  ``A = 4092 x (R mod 2^26)``. ``A`` is the advance per millisecond, because
  4,092 samples at ``R`` half-chips per sample advance by ``4092 R`` half-chips
  and the code repeats every 2,046 half-chips.
* Bit edge: millisecond ``M`` starts a data bit when ``e`` is below 20 and
  ``(d - e) mod 20 = 0``.
* Carrier of Doppler bin ``b`` (0 to 15): ``f_b = (F0 + b x Fs) mod 2^24``.

Cell correlation
----------------

Cell ``c`` of a window (0 to 511) has Doppler bin ``b = c / 32`` and code bin
``k = c mod 32``. Its code bin selects the replica ``k`` half-chips later than
the window's code phase. For sample ``n`` (0 to 4091) of millisecond ``M``,
with sample components ``x_I`` and ``x_Q``:

* Carrier index: ``q = ((n x f_b) mod 2^24) / 2^21`` (0 to 7).
* Wiped sample: ``w_I = x_I C(q) + x_Q S(q)`` and ``w_Q = x_Q C(q) - x_I S(q)``,
  where ``C = (2, 1, -1, -2, -2, -1, 1, 2)`` and ``S = (1, 2, 2, 1, -1, -2, -2, -1)``
  for ``q`` = 0 to 7.
* Half-chip index: ``h = (floor((P(M) + n x R) / 2^27) - k) mod 2046``.
* Chip: ``a = CA(h / 2)`` (integer division), the C/A chip of the window's
  code (section 5.5).
* The cell sum ``s = (s_I, s_Q)`` adds ``w_I`` and ``w_Q`` over the 4,092
  samples, negated where ``a`` is 1. Both parts lie between -36,828 and
  36,828.

C/A code
--------

The code is generated by two 10-stage registers, G1 and G2, with stages 1 to
10. Chip ``j`` of the code (0 to 1022) is stage 10 of G1 exclusive-or stage 10
of G2 after ``j`` steps from the initial states. G1 starts with all stages at 1,
and G2 starts with stage ``i`` equal to bit ``i - 1`` of ``g2_init``. In a step
every stage ``i`` takes the old value of stage ``i - 1``, and stage 1 takes the
feedback: stage 3 xor stage 10 for G1, and stages 2, 3, 6, 8, 9 and 10 xored for
G2. With ``g2_init`` set to the G2 state that the delay of a satellite's code
gives, the chips are that satellite's C/A code. Note that ``g2_init`` = 0 gives
G1 alone.

Differential combining
----------------------

Each cell holds a previous sum ``p`` (12 bits per part) and a running sum ``r``
(20 bits per part). All shifts below are arithmetic and round half up, which
is ``(x + 2^(k-1)) >> k``, and every result is saturated to its width.

1. Scaled sum: ``u = sat12((s + 8) >> 4)`` for each part.
2. In the first millisecond of a dwell: ``p = u`` and ``r = 0``. Nothing is
   read from the previous occupant of the cell.
3. In every later millisecond:

   a. Product: ``v_I = u_I p_I + u_Q p_Q`` and ``v_Q = u_Q p_I - u_I p_Q``
      (``u`` times the conjugate of ``p``).
   b. Scaled product: ``z = sat16((v + 128) >> 8)`` for each part.
   c. At a bit-edge millisecond, ``z`` is negated if
      ``z_I r_I + z_Q r_Q`` is negative. A dot product of zero keeps the sign.
   d. ``r = sat20(r + z)`` for each part, and then ``p = u``.

Peak search
-----------

During the last millisecond of a dwell every cell is ranked by
``m = |r_I| + |r_Q|`` on its new running sum. The best cell has the largest
``m``, and the second cell the largest ``m`` among the other cells. Between
cells of equal ``m`` the lower cell index ranks higher.

Result packets
==============

A result packet is sent for every dwell that completes. It is written in
slot 28 of the frame of the dwell's last millisecond, with the windows of one
frame in index order. Its format is given in the table below. Signed values are
sign-extended to 32 bits.

=====  =======  ===========  ============================================
Beat   Bits     Field        Meaning
=====  =======  ===========  ============================================
0      31:28    type         2
0      27:24    window       window index
0      23:16    tag          the descriptor's tag
0      15:0     last_ms      number of the dwell's last millisecond
1      31:16    sequence     result sequence number
1      15:9     reserved     0
1      8:0      best_cell    best cell index
2      31:0     best_i       ``r_I`` of the best cell
3      31:0     best_q       ``r_Q`` of the best cell
4      31:9     reserved     0
4      8:0      second_cell  second cell index
5      31:0     second_i     ``r_I`` of the second cell
6      31:0     second_q     ``r_Q`` of the second cell
=====  =======  ===========  ============================================

Every result takes the next sequence number, starting from 0 after a core
reset and counting modulo 2^16. A result that cannot be sent still takes its
number, so the host sees the gap. The result buffer holds 16 beats, not
counting the beat presented on ``m_axis``, and a beat leaves the buffer only to
be presented. A result is written only when the whole packet fits. A result that has not been written by
cycle 2,600 of slot 28 is dropped, and status flag ``RESULT_DROPPED`` is
raised.

Status packets
==============

A status packet is sent whenever a status flag is raised. Flags accumulate
until a status packet is written to the result buffer, which carries and
clears them. A status packet is written when the whole packet fits, after any
result packets of the same slot. The flags that remain pending are sent as
soon as the buffer has room, so a lost result is always followed by a status
packet without further traffic. The format is given in the table below.

=====  =======  ===========  ===================================================
Beat   Bits     Field        Meaning
=====  =======  ===========  ===================================================
0      31:28    type         3
0      27:22    reserved     0
0      21:16    flags        bit 0 ``CORE_RESET``, 1 ``FABRIC_RESET``,
                             2 ``RESULT_DROPPED``, 3 ``MS_DROPPED``,
                             4 ``DESC_REJECTED``, 5 ``DESC_MALFORMED``
0      15:0     capture_ms   millisecond of the last strobe counted
1      31:16    sequence     next result sequence number
1      15:0     active       bit ``w`` set when window ``w`` is active
2      31:16    pending      bit ``w`` set when window ``w`` has a pending entry
2      15:0     dropped_ms   dropped milliseconds since the last status packet,
                             saturating at 65,535
3      31:28    reason       1 pending entry full, 2 malformed, 0 none
3      27:24    window       window field of the last discarded descriptor
3      23:16    tag          tag field of the last discarded descriptor
3      15:0     discarded    discarded descriptors since the last status
                             packet, saturating at 65,535
=====  =======  ===========  ===================================================

Beat 3 reports the last descriptor discarded since the previous status packet,
with the window and tag fields taken from bits 27:24 and 23:16 of its first
beat. With reason 0, window and tag are 0. ``capture_ms`` is 0 before the
first strobe after a core reset.

An abort beat (``0xF000_0000`` with ``tlast``) closes a packet that a core reset
cut off. The host discards that packet.

Resets
======

Each domain has its own reset. ``rst_core_n`` and ``rst_fabric_n`` are asserted
asynchronously and released synchronously inside the engine.

Core reset alone
----------------

A core reset clears the capture unit, the frame sequence, every window, the
grid state, the peak search, the result sequence number, and the status flags
and counts, so its status packet carries ``CORE_RESET`` and no flag or count
from before the reset.

* ``s_axis_tready`` falls at a ``clk_fabric`` edge, at the latest the fourth
  edge after ``rst_core_n`` falls. It is never cleared between edges, so the
  host and the engine agree on every beat.
* Beats accepted from the fall of ``rst_core_n`` until ``s_axis_tready`` falls
  are discarded, together with any descriptor that is not yet complete in the
  engine.
* ``s_axis_tready`` stays 0 until the core is out of reset. If the last beat
  accepted before ``s_axis_tready`` falls was not a ``tlast`` beat, the
  receiver then accepts and discards beats up to and including the next
  ``tlast``.
* ``m_axis`` keeps a beat that it is presenting and keeps ``tvalid`` until the
  beat transfers. Results in the result buffer are lost, except one beat that
  can still leave it at the first ``clk_fabric`` edge after ``rst_core_n``
  falls, which is presented and sent like a kept beat. If the last beat sent,
  or the one presented, was not a ``tlast`` beat, the transmitter then sends an
  abort beat.
* The first packet after a core reset, not counting one that the beat above
  ends or that an abort beat closes, is a status packet with ``CORE_RESET``,
  all windows idle and sequence number 0, unless a fabric reset clears it from
  the result buffer first.

Fabric reset alone
------------------

A fabric reset clears both packet interfaces and the result and descriptor
buffers on both sides.

* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 while ``rst_fabric_n`` is low
  and for at least two ``clk_fabric`` edges after it rises.
* With ``rst_core_n`` high from at least ten ``clk_fabric`` edges before
  ``rst_fabric_n`` falls and throughout the release, ``s_axis_tready`` rises
  at the sixth ``clk_fabric`` edge after ``rst_fabric_n`` rises, the first
  edge at which ``rst_fabric_n`` is 1 counting as the first, and is 0 before
  it. The edges
  in turn: edges 1 and 2 release the synchronized fabric reset, at edge 3 the
  descriptor FIFO's write side leaves reset with no free entry reported, at
  edge 4 it reports its 16 entries free, at edge 5 the receiver registers room
  for four beats, and at edge 6 it raises ``s_axis_tready``. The host's first
  beat can therefore transfer at edge 7.
* After a fabric reset the receiver expects a first beat.
* A descriptor that the core had partly received is discarded. A descriptor
  still in the descriptor buffer is lost as well. One whose last beat was
  accepted at least 4 ``clk_fabric`` cycles before ``rst_fabric_n`` falls, with
  no earlier beat waiting, has left it and is kept. Windows, dwells and the
  capture continue.
* Results in the result buffer, and a result being written to it when the
  fabric reset begins, are lost, and their sequence numbers are not reused.
  ``FABRIC_RESET`` is raised when a fabric reset begins while the core is out
  of reset, so a status packet follows once the link is up. A fabric reset
  that overlaps a core reset raises only ``CORE_RESET``.

Both resets
-----------

With both resets asserted the engine is in the state of section 8.1 and
section 8.2 together. No port accepts a transfer while the logic behind it is
in reset.

Requests that meet
==================

The cases where requests meet on one resource are listed in the table below
with their outcome.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Descriptor for a window with a full pending     Discarded, stored entries unchanged,
entry                                           ``DESC_REJECTED``
Descriptor written during installation          Installation first; the descriptor then sees the
                                                entry as installation left it
Descriptors for different windows               Handled in arrival order, independently
Results of several windows in one frame         Written in window index order
Results and a status request in one slot        Results first, then the status packet
Status request while a result is pending        The status packet follows the results
A strobe during housekeeping                    Captured normally; capture and replay use
                                                different buffers
Millisecond completes before the frame ends     Its frame starts at the end of the running frame
Two grid accesses to one cell                   Cannot happen: each cell is read and written
                                                once per millisecond
==============================================  ==================================================

Timing
======

A frame starts 2 to 24 cycles after the last strobe of its millisecond. Result
packets of a frame enter the result buffer from cycle 640 of slot 28, which is
115,216 cycles after the frame start. With ``m_axis_tready`` held at 1, the
first beat appears on ``m_axis`` within 12 ``clk_fabric`` cycles after that.

With all ``W`` windows active and every next descriptor pending in time, every window
completes each dwell in real time, one millisecond per frame.

Scan
====

``scan_en`` = 1 shifts every chain by one bit per rising edge of its clock and
forces every internal reset inactive and every clock gate open. The reset and
synchronizer flops are not on any chain. In shift mode both clocks run at
25 MHz.
