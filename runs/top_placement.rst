====================
acq_top: placement
====================

The top was synthesized with the tile as a hard macro (abstract and Liberty
views of the placed tile) and taken through floorplan, power grid and
placement with ``make top-place`` (four threads).

Outline
=======

The die follows from its contents, west to east: margins of 10.08 um, three
SRAM columns (3 x 784.48 um with 60 um gaps, 2,473.44 um), the logic column,
four tiles of 654.24 um with channels of 19.68 um and a channel east of tile 3
for the scan returns. These sum to 5,439.36 um with a 250 um logic column,
whose 4.5:1 height of 1,208.75 um is short of the 1,357.02 um that the tile
row and its service strip need. The die therefore grows to
6,107.04 x 1,357.02 um at 4.500:1, and the added width goes to the logic
column (917.76 um). The top's own logic is about three times the plan's
estimate (below), which that column holds at 36% of the free core area.

Synthesis and placement
=======================

The cell figures are given in the table below, from ``1_synth_cells.rpt`` and
``4_place_cells.rpt``.

==================  =========  ===========  =====================
Stage               Cells      Area (um2)   Without buffers
==================  =========  ===========  =====================
synthesis           45,686     882,673      42,520 cells
placement           51,755     1,097,507    45,953 cells
==================  =========  ===========  =====================

The largest units after synthesis are the window table (14,395 cells), the
combiner (7,086), the peak unit (5,795), the scheduler (3,838) and each
asynchronous FIFO (3,139). Note that the sign-off size check allows 42,000
logic cells at the top, so the synthesized count stands at its limit.

Timing
======

Setup in mode ``func`` at the slow corner is given in the table below.

=======================  ================  ================  ===============
Stage                    ``clk_core`` WNS  ``clk_core`` TNS  ``clk_fabric``
=======================  ================  ================  ===============
before setup repair      -0.428 ns         -0.929 ns         +1.342 ns
after setup repair       -0.229 ns         -0.229 ns         +1.342 ns
=======================  ================  ================  ===============

The one failing endpoint is the combiner's dot product, logic depth in the
RTL::

    -0.229  clk_core    u_combiner/dot[18]$_DFF_P_/D (u_combiner/part[0][6]$_DFF_P_/Q)

Both clocks are within the 5% of the period that this pass allows.
``signoff run --early`` on the placed database passes ``sdc`` (21 items),
``constrained`` (19) and ``exceptions`` (3).

Not checked
===========

No clock trunk in the service strip, no hold repair, no delay cells at the
SRAM pins, no antenna cells at the tile inputs and no IR-drop analysis. The
tile views come from a tile without a clock tree.
