=========================================
acq_top: clock tree, repair and trunk
=========================================

The placed top was taken through its clock tree with ``make top-cts``, which
runs ``flow/acq_top/tree.tcl`` in a session at the slow corner alone and then
``flow/acq_top/cts.tcl`` with both corners. Figures are from the flow's own
reports on placement parasitics unless a line says otherwise.

Structure
=========

The tree builder makes the register tree with the four tile clock pins taken
off the net. Its root stays at the port, where it was balanced. A trunk of
``sg13g2_buf_16`` runs from the port along the centre band, down the logic
column into the service strip and along it to an H-tree whose four ends are
the tile clock pins. A chain of ``sg13g2_buf_4`` at the port delays the
register tree until the top's registers are clocked at the tile pins' latency
plus the tile's mean internal latency, which is read from the routed tile's
slow timing report (1.915 ns). The chain length is found by measurement in the
session: one probe stage, then the whole chain measured again until no whole
stage is left to add or remove.

Trunk spacing
=============

A ``sg13g2_buf_16`` takes about 0.15 ns at slow whatever it drives, so the
trunk's latency follows its stage count. The table below gives the mean tile
pin latency for three repeater spacings.

==============  ===================  ==================
Repeater step   Tile pins, slow      Tile pin spread
==============  ===================  ==================
250 um          3.527 ns             6 ps
500 um          2.815 ns             9 ps
800 um          2.666 ns             9 ps
==============  ===================  ==================

With 250 um the tile sinks would have stood at 5.4 ns, beyond the 5.1 ns
insertion limit, so 800 um was kept.

Root placement
==============

The first versions moved the builder's root pins from the port to a branch
that left the trunk in the logic column, and took out the builder's repeater
on the long net from the port. That unbalanced the builder's macro and
register trees: the top's registers spread from 4.0 to 5.2 ns at slow. Built
from the port alone, the same tree spreads from 2.26 to 3.03 ns (1% to 99%
of sinks within 2.39 to 2.96 ns). The chain was therefore put at the port,
ahead of every root pin, so the tree keeps the geometry it was built for.

An attempt to narrow the register spread by buffering early leaf nets was
dropped. Two passes added 4,855 buffers (the clock tree grew from 118,000 to
188,000 um2) and left the leaves within 0.67 ns where they had been within
0.82 ns, while the latest sink moved later by 0.45 ns. The tree builder's
options ``-balance_levels`` and automatic clustering gave the same spread as
the chosen settings.

Result
======

The session's lines:

.. code-block:: text

   tree: tile pins 2.762 ns, registers 2.633 ns, target 4.677 ns (tile internal 1.915 ns)
   tree: 0.2622 ns a chain stage, 8 stages needed
   tree: +7 stages at 0.1373 ns a stage
   tree: +1 stages at 0.1287 ns a stage
   tree: 16 chain stages; tile pins 2.666, 2.663, 2.671, 2.669 ns (spread 0.009 ns), registers 4.683 ns, target 4.677 ns

Repair then ran setup in the func mode and hold with ``scan_en`` free. The
flow's report after repair reads:

.. code-block:: text

   after repair, func mode
   worst slack max -0.620
   worst slack min -0.201
   hold buffers: 2757 cells, 45020.7 um2, 3.67% of 1226830.1 um2 of cells

The setup miss is the ``rst_core_n`` pin into its reset synchronizer. The pin
carries the 3.8 ns input budget of every port, counted from the registers'
mean clock arrival, which the tree has made 4.6 ns, and its one-period
``set_max_delay`` then has 0.6 ns too little. That constraint is a finding of
this pass and is listed in ``signoff/pending``. The hold misses at fast are
scan and data inputs of window-table registers behind clock gates.

The flat timing script on this database (placement parasitics for the top,
the routed tile's extraction for each copy) reads clock insertion 4.193 to
5.073 ns and skew 0.880 ns over 29,861 sinks at slow, and 0.659 ns at fast.
The slow skew misses the 0.7 ns limit, because the register tree alone spans
about 0.8 ns. Every neighbour crossing meets setup and hold at both corners.

Not done
========

The SRAM clock pins are balanced with the registers, not ahead of them: the
plan's early branch of up to 0.4 ns was not built. The trunk's latency is
balanced on placement estimates, which differ from the routed wires.
