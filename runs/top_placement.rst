====================
acq_top: placement
====================

The top was synthesized with the tile as a hard macro (abstract and Liberty
views of the tile) and taken through floorplan, power grid and placement with
``make top-place`` (four threads). Three placements decided something, and the
last one stands.

Outline
=======

The die follows from its contents, west to east: margins of 10.08 um, three
SRAM columns (3 x 784.48 um with 60 um gaps, 2,473.44 um), the logic column,
four tiles of 654.24 um with channels of 19.68 um and a channel east of tile 3
for the scan returns. These sum to 5,439.36 um with a 250 um logic column,
whose 4.5:1 height of 1,208.75 um is short of the 1,357.02 um that the tile
row and its service strip need. The die therefore grows to
6,107.04 x 1,357.02 um at 4.500:1, and the added width goes to the logic
column (917.76 um). ``make check-top-floorplan`` passes all 21 of its checks
on the placed database.

Runs
====

The three placements are compared in the table below (mode ``func``, slow
corner, 5% derate, ideal clocks, placement parasitics).

==========================  ==========  ==============  ==============  =======  ==============
Run                         Own cells   core WNS (ns)   core TNS (ns)   Failing  fabric WNS (ns)
==========================  ==========  ==============  ==============  =======  ==============
first                       42,520      -0.229          -0.229          1        +1.342
gated window table, FIFOs   33,300      -0.615          -0.827          3        +2.085
three-stage dot product     33,785      +0.045          0.000           0        +2.003
==========================  ==========  ==============  ==============  =======  ==============

Own cells are the synthesized standard cells without buffers, from
``1_synth_cells.rpt``. Core and fabric mean ``clk_core`` and ``clk_fabric``.

Cell count
----------

The first synthesis gave 42,520 own logic cells, at the sign-off size limit
of 1.5 x 28,000 = 42,000. The window table (14,395 cells) and the two
asynchronous FIFOs (3,139 each) held most of their registers through hold
multiplexers, because the kit has no enable flip-flop. Their registers were
moved onto gated clocks through ``acq_clock_gate``, which took the window
table to 7,099 cells and each FIFO to 1,444, and the top to 33,300 (size check
33,260 logic cells, 20.8% under the limit). The bench passed before and after.

Dot product
-----------

The first two placements failed on the combiner's dot product, a five-operand
37-bit sum into one register::

    -0.615  clk_core    u_combiner/dot[10]$_DFF_P_/D (u_combiner/part[0][1]$_DFF_P_/Q)

The sum was split into byte sums over three stages of at most three terms,
and the sign choice moved into the write stage, so the read-to-write latency
and the read and write parities stay as they were. The dot product's worst
stage then reads +2.314 ns (``half_low[28]``), and the worst endpoints are
the tile's scan outputs and the peak unit's held metrics::

     0.045  clk_core    scan_out[4]$_DFF_P_/D (u_tile3/scan_out[4])
     0.046  clk_core    u_peak/held_best_metric[17]$_DFF_P_/D (u_peak/view_select[8]$_DFF_PN0_/Q)

Placed figures
==============

The placed database holds 41,143 standard cells (1,001,888 um2), 33.2% of the
core outside the macros. Chains 8, 9 and 10 hold 3,686, 3,686 and 3,687
flops and chain 11 holds 649. ``signoff run --early`` on the placed database
passes ``sdc``, ``constrained`` and ``exceptions``.

Not checked
===========

No clock trunk in the service strip, no hold repair, no delay cells at the
SRAM pins, no antenna cells at the tile inputs and no IR-drop analysis. The
``scan_en`` net leaves about 11,800 scan-enable pins beyond the slew limit,
which repair after the clock tree must buffer. The peak unit's held-metric
paths meet only after repair (-1.07 ns before it).
