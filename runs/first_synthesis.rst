==========================================
First synthesis and the lanes of each tile
==========================================

The first synthesis of the full RTL set ``LANES_PER_TILE``, the one sizing
parameter, to the value whose tile comes nearest the planned 18,500 cells. Both
values were synthesized with the same flow (OpenROAD-flow-scripts, Yosys with
the area script, hierarchy kept, before scan insertion), from the same RTL
apart from the parameter.

Results
=======

The counts are given in the table below, from ``synth_stat.txt`` of each run.

==============  ===========  ============  =========  ====================
Lanes per tile  Cells        Area (um2)    Flops      Against 18,500 cells
==============  ===========  ============  =========  ====================
4               32,357       538,279       6,208      +13,857
3               24,594       408,850       4,691      +6,094
==============  ===========  ============  =========  ====================

The report lines of the three-lane run::

    24594 4.09E+05 acq_tile
     8022 1.33E+05 acq_lane$acq_tile.g_lane[0].u_lane
     7992 1.33E+05 acq_lane$acq_tile.g_lane[1].u_lane
     8075 1.33E+05 acq_lane$acq_tile.g_lane[2].u_lane

Decision
========

Three lanes per tile come nearer, so the engine is built with 12 lanes and 10
windows, with 10 grid SRAMs and two snapshot SRAMs. A lane is about 8,000
cells against the plan's 4,500. About 1,500 of them are flip-flops, close to
the plan, and the rest is logic. The kit has no enable flip-flop, so every
held register (dump, configuration) carries a multiplexer, and the 32 tap
adders take about 2,300 cells a lane.

The specification's throughput goal of 14 windows in real time assumes four
lanes per tile. With three lanes the workload keeps all 10 windows in real
time, and the goal stands as a pending item with that figure.

Not checked
===========

The four-lane tile was not placed. The counts include the buffers that ABC
inserts (1,601 in the three-lane tile), which placement removes and rebuilds.
