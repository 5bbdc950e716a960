=====================================
Trailhead-ACQ integration datasheet
=====================================

.. sectnum::

Macro
=====

The acquisition engine is delivered as one hard macro, ``acq_top``, of
6,107.04 x 1,357.02 um on IHP SG13G2. It contains four copies of the
hardened tile ``acq_tile`` (654.24 x 1,304.10 um) and 12 kit SRAMs. The chip
instantiates only ``acq_top``. Its ports and behaviour at the pins are given
in the interface specification (Trailhead-ACQ acquisition engine interface),
and its closure figures in the README and in the release notes of each
release under ``runs/``.

Views
=====

``make views`` writes the views of both levels under ``build/views/acq_top``
and ``build/views/acq_tile``. The chip needs only those of ``acq_top``. The
tile's views serve a review of the top or a reuse of the tile. The files are
listed in the table below, with ``NAME`` the level.

=================================  =============================================================
File                               Content
=================================  =============================================================
``NAME.gds``                       final layout as signed off, cells and SRAMs included, no metal fill
``NAME.lef``                       abstract: outline, pins with antenna areas, obstructions by layer
``NAME_slow.lib``                  timing model at slow (1.08 V, 125 C)
``NAME_typ.lib``                   timing model at typical (1.20 V, 25 C)
``NAME_fast.lib``                  timing model at fast (1.32 V, -40 C)
``NAME.v``                         final netlist without supplies (filler cells left out)
``NAME_pwr.v``                     final netlist with ``VDD`` and ``VSS`` connections
``NAME_slow.spef`` and others      parasitics of the routed layout for each corner
``NAME_func.sdc``                  functional mode, budgets at the slow corner
``NAME_func_fast.sdc``             functional mode, budgets at the fast corner
``NAME_shift.sdc``                 shift mode, budgets at the slow corner
``NAME_shift_fast.sdc``            shift mode, budgets at the fast corner
``NAME_pins.csv``                  every signal port with edge, order, direction, layer and centre
=================================  =============================================================

Each timing model was written in a session of its own corner, so the fast
model carries fast delays. The supplies are declared as ``pg_pin`` with a
``voltage_map`` at the corner's voltage, and OpenSTA reads each model as a
macro. The models hold the macro's internal clock insertion delay in their
clock-to-output and setup arcs, with no source latency.

The SPEF files of the three corners are one nominal extraction, because the
kit's extraction rules are nominal only. Sign-off timed the slow corner with
the capacitance scaled by 1.12 and the fast corner by 0.88.

The constraints are written by the timer after the project's own
constraints were read on the final layout, so they hold plain numbers and
load in any SDC reader. The port budgets count from the register nearest the
mean clock arrival inside the macro, which differs between corners, so each
mode comes as one file for the slow corner and one for the fast corner.
``make check-views`` times the final netlist and SPEF with each written file
and with the project's constraints and requires the same worst setup and hold
slack.

``make check-views`` also reads every other view back: the abstract against
the RTL ports and the GDS (outline, pin shapes and labels), each Liberty model
in OpenSTA against the RTL ports and directions, both netlists in Yosys and
the pin order file against the abstract. ``make test-check-views`` shows it
failing on planted faults of each kind.

Placement
=========

The macro is a 4.5:1 strip for the space between the tracking channels to
the north and the navigation processor's memories to the south. It was
built and signed off in orientation R0. R0, MX, MY and R180 keep the views
valid, with the pin edges moving accordingly. A rotation by 90 degrees is
not allowed, because it would turn the macro's routing and supply straps
across the chip's preferred directions.

The macro's own core starts 10.08 um inside its west and east edges and
11.34 um inside its south and north edges, so its cells never reach the
outline. A placement halo of 10 um is enough for the chip's cells and lets
the chip's router reach the pins, which lie on Metal3 at the west edge and
on Metal2 at the south edge. The abstract is written with every occupied
layer blocked over the whole outline, so the chip routes nothing across the
macro.

``clk_core``, ``rst_core_n`` and the sample port are on the west edge near
the middle of its height, so the front end should sit west of the macro.
The packet links, ``clk_fabric``, ``rst_fabric_n`` and the scan ports are on
the south edge at its west end. ``NAME_pins.csv`` gives every pin's
position.

Power
=====

The macro's supply pins are its TopMetal2 straps, listed in the table
below. They run from the west edge to the east edge, and TopMetal2 is the
kit's top layer, so the chip's grid must join each strap at the west and
east edges with TopMetal2 straps of the same height. Static IR drop inside
the macro was judged from these pins with ideal supplies.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Supply                 ``VDD`` 1.20 V nominal, ``VSS``, one domain
Pin layer              TopMetal2, horizontal, edge to edge
Strap width            2.20 um
Strap pitch            75.60 um per net, first strap 13.60 um above the south edge
Pin shapes             52 ``VDD`` and 54 ``VSS`` (release build, sign-off ``ir``)
Below the pins         TopMetal1 straps of the same width and pitch, vertical
=====================  =====================================================

Clocks
======

``clk_core`` (118.668 MHz) and ``clk_fabric`` (75 MHz) are asynchronous. Each
enters the macro at one pin and is distributed inside. The chip's clock tree
sees each pin as a sink with the internal insertion delay given in the table
below, from the clock pin to the registers and SRAM clock pins, on the final
layout with sign-off's parasitics, both levels' netlists linked flat
(``make flat-timing``; for ``clk_fabric`` the same target with
``FLAT_CLOCK=clk_fabric``). The chip should balance the pin to the mean of
the range. ``clk_fabric`` reaches no tile register.

================  ======  ==========================================  ==============
Clock             Corner  Insertion delay inside the macro            Sinks
================  ======  ==========================================  ==============
``clk_core``      slow    3.417 to 4.080 ns, mean 3.747 ns            30,273
``clk_core``      fast    1.501 to 1.787 ns, mean 1.625 ns            30,273
``clk_fabric``    slow    1.068 to 1.349 ns, mean 1.175 ns            675
``clk_fabric``    fast    0.473 to 0.611 ns, mean 0.519 ns            675
================  ======  ==========================================  ==============

The figures come from release 1.1, the build of commit 760218d
(``runs/scan_build.rst``, "Release 1.1").

Port budgets
============

The budgets are the share of the clock period that lies outside the macro.
They are counted from the clock at the macro's registers and are given in
the table below. The chip must meet them at the pins. The minimum delay is 0
for every port.

======================================  ==============  ==========  ==========
Ports                                   Clock           func (ns)   shift (ns)
======================================  ==============  ==========  ==========
``smp_i``, ``smp_q``, ``smp_stb``       ``clk_core``    3.8         16.0
``rst_core_n``                          ``clk_core``    3.8         16.0
``scan_in`` and ``scan_out`` 0 to 10    ``clk_core``    3.8         16.0
packet inputs and outputs               ``clk_fabric``  6.7         16.0
``rst_fabric_n``                        ``clk_fabric``  3.8         16.0
``scan_in[11]``, ``scan_out[11]``       ``clk_fabric``  3.8         16.0
``scan_en``                             both            3.8         16.0
======================================  ==============  ==========  ==========

In shift mode both clocks run at 25 MHz (40 ns). Inputs are modelled as
driven by a ``sg13g2_buf_4`` (clocks by a ``sg13g2_buf_8``) and outputs as
loaded with 20 fF.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. Each may be asserted
asynchronously, alone or with the other, and is released inside the macro
through a two-flop synchronizer of its own clock. Its release must reach
the macro within the budget above, because the release is timed to the
synchronizer flops. The clock of a domain must run while its reset is
released. After a fabric reset alone, ``s_axis_tready`` rises at the sixth
``clk_fabric`` edge after ``rst_fabric_n`` rises.

Test
====

``scan_en`` must be 0 in operation. With ``scan_en`` = 1, both clocks at
25 MHz, every chain shifts from ``scan_in`` to ``scan_out`` by one bit per
rising edge of its clock, every internal reset is held inactive and every
clock gate is open. Reset and synchronizer flops are not on any chain. The
chains are listed in the table below.

=======  ==============  ==============================  ==============
Chain    Clock           Flops                           Length
=======  ==============  ==============================  ==============
0 to 7   ``clk_core``    in the four tiles               2,344 to 2,348
8        ``clk_core``    top                             3,822
9        ``clk_core``    top                             3,822
10       ``clk_core``    top                             3,823
11       ``clk_fabric``  top                             645
=======  ==============  ==============================  ==============

The SRAMs' BIST ports are tied inactive inside the macro (``A_BIST_EN`` and
the other BIST inputs at 0) and cannot be reached from the pins. The SRAMs
are tested only through the function.

Metal fill
==========

The GDS holds no metal fill, and sign-off did not check density. The chip's
fill run must therefore cover the macro's outline on every metal layer,
keeping the kit's spacing to the macro's shapes, and the chip's density
check must include the macro.
