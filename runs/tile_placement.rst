=====================
acq_tile: placement
=====================

The three-lane tile was taken from synthesis through floorplan, power grid and
placement with ``make tile-place`` (four threads). Its outline follows from the
first placed cell area at the specification's 58% utilization and an aspect
ratio of 2.0, and every east and west pin lies at its partner's height.

Outline and utilization
=======================

The outline and placed figures are given in the table below, from
``make check-tile-floorplan``.

=========================  ==============================
Figure                     Value
=========================  ==============================
Die                        654.24 x 1,304.10 um
Core                       647.52 x 1,296.54 um
Placed cells               26,756 instances, 485,201 um2
Utilization                57.8% (band 56% to 60%)
Scan                       8 chains of 586 or 587 flops
Pins                       146 on their planned edges
=========================  ==============================

Timing
======

Setup at the slow corner is given in the table below, with ideal clocks, 5%
derate and 0.25 ns of uncertainty.

==============================  ==========  =============
Stage                           WNS (ns)    TNS (ns)
==============================  ==========  =============
detailed placement, no repair   -2.482      -1,650.2
after setup repair              -0.060      -0.060
==============================  ==========  =============

The worst endpoint after repair is a tap accumulator::

    g_lane[0].u_lane/acc_q[1][50]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.820    7.879   -0.060 (VIOLATED)

The accumulators' restart mark (``acc_start``) drives all 544 accumulator
bits of a lane and reaches them through about seven levels of repair buffers
(3.7 ns), ahead of the 17-bit add. A replicated register in the RTL was tried
and removed again, because synthesis merges equal registers. Repair met the
path to within 60 ps, inside the 0.42 ns that this pass allows.

Hold is not repaired before the clock tree. With ideal clocks the fast corner
shows 72 endpoints, the worst -0.193 ns, all at edge inputs that carry the
0.21 ns margin of the neighbour crossings.

Changes that the run led to
===========================

The placement flow found an AND gate between ``dump_in_valid`` and its edge
register, so the neighbour crossing was not flop to flop. The gate was moved
behind the register (the reset now qualifies the west output register), and
the crossing has no logic.

Not checked
===========

No clock tree, routing or extraction. Slack rests on placement parasitics.
