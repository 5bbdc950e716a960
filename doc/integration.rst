===============================
Trailhead-ACQ integration notes
===============================

.. sectnum::

Hand-off
========

The acquisition engine is delivered as one hard macro, ``acq_top``, which
contains four copies of the hardened tile ``acq_tile`` and 12 kit SRAMs. The
chip sees only ``acq_top``. Its ports and host-visible behaviour are given in
the interface specification (Trailhead-ACQ acquisition engine interface).

The views listed in the table below make up the hand-off. None of them is
committed, and the Makefile target that writes them from a clean checkout
(``make views``) does not exist yet.

==========================  ====================================================
View                        Use
==========================  ====================================================
GDS                         layout of ``acq_top`` with the tiles and SRAMs
LEF                         abstract for placement and routing at the chip
Liberty, slow and fast      timing models, each written in a session of its own
Verilog netlist             gate-level simulation and equivalence
SPEF                        parasitics of ``acq_top`` and of one tile
SDC                         constraints of both modes
Pin order                   edge and order of every port
==========================  ====================================================

Placement at the chip
=====================

The macro is a 4.5:1 strip for the space between the tracking channels to the
north and the navigation processor's memories to the south. ``clk_core``,
``rst_core_n`` and the sample port are on the west edge, in the middle of its
height, so the front end should sit west of the macro. The packet links, the
fabric clock and reset and the scan ports are on the south edge at the west
end. Signals route up to Metal5 inside the macro. TopMetal1 and TopMetal2
carry power, and the chip's grid joins the macro's straps on TopMetal2.

Clocks and resets
=================

``clk_core`` (118.668 MHz) and ``clk_fabric`` (75 MHz) are asynchronous. The
sample port is timed with 3.8 ns of input delay from ``clk_core`` and the
packet links with 6.7 ns of input and output delay from ``clk_fabric``, so the
front end and the fabric must meet those budgets at the pins. ``smp_stb``
must be high for one cycle in 29 at the nominal sample rate.

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released
inside the macro through two-flop synchronizers. Either may be asserted alone.

Test
====

``scan_en`` must be 0 in operation. With ``scan_en`` = 1 both clocks run at
25 MHz and the 12 chains shift from ``scan_in`` to ``scan_out``. The chains are
listed in the specification's scan section. The SRAMs' BIST ports are tied off
inside the macro and are not reachable from the pins.

Status
======

The macro is not signed off. The open items are listed in ``signoff/pending``
and in the README's table of targets.
