===================
Trailhead-ACQ runs
===================

.. sectnum::

Run table
=========

Each run that decided something is listed in the table below, with its record.
Slack is at the slow corner with 5% derate and the specification's
uncertainty, on placement parasitics with ideal clocks unless the stage says
otherwise. Hold is the worst hold slack over the slow and fast corners. A dash
means the stage does not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 10 9 8 12 13

   * - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``acq_tile``, four lanes
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 538,279
     - first_synthesis
   * - ``acq_tile``, three lanes
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 408,850
     - first_synthesis
   * - ``acq_tile``
     - placement, before setup repair
     - -2.482
     - -1,650.2
     - --
     - --
     - --
     - --
     - tile_placement
   * - ``acq_tile``
     - placement
     - -0.060
     - -0.060
     - -0.193 (fast, before clock tree)
     - --
     - --
     - 485,201
     - tile_placement
   * - ``acq_tile``
     - clock tree, repaired
     - -0.027 (flow mode)
     - -0.027
     - +0.025 (fast)
     - --
     - --
     - 511,425
     - tile_route
   * - ``acq_tile``
     - global route, diodes and fill
     - -0.345 (global-route parasitics)
     - -6.7
     - +0.020
     - 0
     - --
     - 511,474
     - tile_route
   * - ``acq_tile``
     - routed, sign-off extraction
     - +0.333
     - 0.000
     - +0.043 (fast)
     - 0
     - 0
     - 511,490
     - tile_route
   * - ``acq_top``, first
     - placement, before setup repair
     - -0.428
     - -0.929
     - --
     - --
     - --
     - --
     - top_placement
   * - ``acq_top``, first
     - placement
     - -0.229
     - -0.229
     - not repaired before the clock tree
     - --
     - --
     - 1,097,507
     - top_placement
   * - ``acq_top``, gated window table and FIFOs
     - placement
     - -0.615
     - -0.827
     - not repaired before the clock tree
     - --
     - --
     - 996,436
     - top_placement
   * - ``acq_top``, three-stage dot product
     - placement
     - +0.045
     - 0.000
     - not repaired before the clock tree
     - --
     - --
     - 1,001,888
     - top_placement
   * - ``acq_top``
     - placement, SRAM delay cells and ``scan_en`` repair
     - -0.031
     - -0.031
     - not repaired before the clock tree
     - --
     - --
     - 1,031,559
     - top_placement
   * - ``acq_top``
     - clock tree, repaired
     - -0.620 (both corners loaded)
     - -1.241
     - -0.201
     - --
     - --
     - 1,226,830
     - top_clock_tree
   * - ``acq_top``
     - first global route, diodes at every tile input
     - --
     - --
     - --
     - 6,002
     - --
     - --
     - top_route
   * - ``acq_top``
     - global route, before repair
     - -2.671 (global-route parasitics)
     - -32.532
     - -0.734
     - 0
     - --
     - --
     - top_route
   * - ``acq_top``
     - global route, setup repaired, diodes and fill
     - -0.608 (global-route parasitics, two reset-synchronizer pins)
     - -1.216
     - -0.646 (hold not repaired on the routes)
     - 0
     - --
     - --
     - top_route
   * - ``acq_top``
     - detailed route, before antenna repair
     - --
     - --
     - --
     - 0
     - 0 (router), 7 antenna nets
     - --
     - top_route
   * - ``acq_top``
     - detailed route, one antenna round
     - --
     - --
     - --
     - 0
     - 0 (router), antenna check clean
     - --
     - top_route
   * - ``acq_tile``, rebuilt
     - final, sign-off extraction
     - +0.333
     - 0
     - +0.043 (fast)
     - 0
     - 0 (DRC deck)
     - 511,490
     - acq_tile_signoff
   * - ``acq_top``, rebuilt
     - global route, clock balanced on the routes, setup repaired
     - +0.016 (global-route parasitics)
     - 0
     - -1.167 (hold not repaired on the routes)
     - 0
     - --
     - --
     - top_rebuild
   * - ``acq_top``, rebuilt
     - detailed route, extracted
     - -0.455
     - -1.340
     - -0.674 (slow)
     - 0
     - 0 (router), antenna check clean after two rounds
     - --
     - top_rebuild
   * - ``acq_top``, rebuilt
     - setup and hold ECO, final, extracted
     - -0.016
     - -0.016
     - -0.291 (fast)
     - 0
     - 0 (router), antenna check clean
     - 1,258,183
     - top_rebuild
   * - ``acq_top``, closure build
     - clock tree with leaf buffers, hold repaired (placement estimate, the LEF's vias)
     - +0.015
     - 0
     - -0.010
     - --
     - --
     - 1,294,059
     - top_closure
   * - ``acq_top``, closure build
     - global route, setup repaired, diodes and fill
     - -0.448 (global-route parasitics)
     - -11.347
     - -0.771 (hold not repaired on the routes)
     - 5 congested gcells
     - --
     - --
     - top_closure
   * - ``acq_top``, closure build
     - detailed route, extracted as sign-off extracts
     - -1.542
     - -57.119
     - -0.862
     - 0
     - 0 (router), antenna check clean after one round
     - --
     - top_closure
   * - ``acq_top``, closure build
     - ECO: setup and hold repair on the extracted routes, detailed route; stopped in the first antenna round (DRT-0352), nothing saved
     - -0.542 (repair's own figure)
     - --
     - -0.200 (repair's own figure)
     - 2 to 5 congested gcells carried from the first global route
     - 0 (router, before the antenna round)
     - --
     - top_closure
   * - ``acq_top``, closure build
     - the same ECO again with ``repair_antennas -allow_congestion``: two antenna rounds clean, then the session crashed (script edited while it ran), nothing saved
     - -0.542 (repair's own figure)
     - --
     - -0.200 (repair's own figure)
     - --
     - --
     - --
     - top_metric_build
   * - ``acq_top``, stored metrics
     - placement
     - -0.917 (``scan_out[6]``)
     - -1.074
     - --
     - --
     - --
     - --
     - top_metric_build
   * - ``acq_top``, stored metrics
     - clock tree with leaf buffers, hold repaired (placement estimate, the LEF's vias)
     - -0.262
     - -1.323
     - -0.012
     - --
     - --
     - 1,333,967
     - top_metric_build
   * - ``acq_top``, stored metrics
     - global route of the balanced tree, before repair (peak unit's clocks without their rule)
     - -1.526 (global-route parasitics)
     - -47.147
     - -1.677
     - 0 congested gcells
     - --
     - --
     - top_metric_build
   * - ``acq_top``, stored metrics
     - global route after setup repair; stopped in the antenna repair's incremental route
     - -2.789 (global-route parasitics)
     - -46.332
     - -2.106
     - congestion reported by the router (GRT-0115), not counted
     - --
     - --
     - top_metric_build
   * - ``acq_top``, stored metrics, roots beside their gates
     - clock tree with leaf buffers and the gated-branch roots moved, hold repaired (placement estimate, the LEF's vias)
     - -0.289
     - -3.051
     - -0.001
     - --
     - --
     - 1,333,453
     - top_metric_build
   * - ``acq_top``, stored metrics, roots beside their gates
     - global route of the balanced tree, before repair
     - -1.284 (global-route parasitics)
     - --
     - -0.995
     - 0 congested gcells
     - --
     - --
     - top_metric_build
   * - ``acq_top``, stored metrics, roots beside their gates
     - global route after slew and setup repair, diodes and fill
     - -0.821 (global-route parasitics)
     - -38.664
     - -1.571
     - 0 congested gcells
     - --
     - --
     - top_column_build
   * - ``acq_top``, stored metrics, roots beside their gates
     - detailed route and two antenna rounds, extracted; ECO stopped
     - -1.891 (extracted)
     - -113.065
     - -1.612
     - --
     - 0
     - --
     - top_column_build
   * - ``acq_top``, logic column
     - placement
     - -1.582 (``scan_out[6]``)
     - -1.723
     - --
     - --
     - --
     - --
     - top_column_build
   * - ``acq_top``, logic column
     - clock tree with leaf buffers, hold repaired (placement estimate, the LEF's vias)
     - -1.450 (``scan_out[7]``)
     - -2.045
     - 0.000
     - --
     - --
     - 1,307,121
     - top_column_build
   * - ``acq_top``, logic column
     - global route of the balanced tree, before repair
     - +0.104 (global-route parasitics)
     - 0.000
     - -0.283
     - 0 congested gcells
     - --
     - --
     - top_column_build
   * - ``acq_top``, logic column
     - global route after slew and setup repair, diodes and fill
     - +0.104 (global-route parasitics)
     - 0.000
     - -0.283
     - 0 congested gcells
     - --
     - --
     - top_column_build
   * - ``acq_top``, logic column
     - detailed route and one antenna round, extracted
     - +0.207 (extracted)
     - 0.000
     - -0.264
     - --
     - 0
     - --
     - top_column_build
   * - ``acq_top``, logic column
     - ECO and final database, the flow's report (one corner a session)
     - +0.242 (extracted)
     - 0.000
     - -0.006 (fast)
     - --
     - 0
     - 1,314,154
     - top_column_build
   * - ``acq_top``, logic column
     - sign-off run (commit e846548), both modes; electrical and rtl fail, drc not reported
     - +0.203 (sign-off)
     - 0.000
     - +0.013 (fast)
     - --
     - --
     - 1,314,154
     - top_column_build
   * - ``acq_top``, logic column
     - ECO with the clock-fanout split: stopped with nets unrouted, nothing saved
     - --
     - --
     - --
     - --
     - --
     - --
     - top_column_build
   * - ``acq_top``, kept encoding
     - placement
     - -0.122 (``scan_out[5]``)
     - -0.218
     - --
     - --
     - --
     - --
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - clock tree with leaf buffers, hold repaired (placement estimate, the LEF's vias)
     - -1.194
     - -2.337
     - +0.007
     - --
     - --
     - 1,316,447
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - global route of the balanced tree, before repair
     - -0.152 (global-route parasitics)
     - -5.410
     - -0.459
     - 0 congested gcells
     - --
     - --
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - global route after slew and setup repair, diodes and fill
     - -0.118 (global-route parasitics)
     - -3.264
     - -0.506
     - 0 congested gcells
     - --
     - --
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - detailed route and one antenna round, extracted
     - -0.291 (extracted)
     - -9.007
     - -0.398
     - --
     - 0
     - --
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - ECO with clock balance, final database, the flow's report (one corner a session)
     - -0.379 (recovery, extracted)
     - -2.513
     - -0.034 (fast)
     - --
     - 0
     - 1,326,221
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - sign-off run on that database (second checkout, flow of 6a10e40); slack and electrical fail
     - -0.950 (recovery, sign-off)
     - -19.538
     - -0.016 (fast)
     - --
     - --
     - 1,326,221
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - second ECO round, final database, the flow's report
     - +0.008 (extracted)
     - 0.000
     - +0.012 (fast)
     - --
     - 0
     - 1,327,250
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - sign-off slack, electrical and others on it; recovery fails
     - -0.508 (recovery, sign-off)
     - -3.623
     - met (sign-off)
     - --
     - --
     - 1,327,250
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - third ECO round, final database, the flow's report
     - +0.529 (extracted)
     - 0.000
     - +0.012 (fast)
     - --
     - 0
     - 1,327,350
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - sign-off slack, electrical and clocks on it (commit cf1786d), all pass
     - +0.068 (sign-off)
     - 0.000
     - +0.030 (fast)
     - --
     - --
     - 1,327,350
     - top_encoding_build
   * - ``acq_top``, kept encoding
     - clock round (6_4_skew), its own extraction: top sinks 3.387 to 3.990 ns
     - +0.067 (extracted)
     - 0.000
     - -0.013 (both corners)
     - --
     - 0
     - --
     - top_clock_round
   * - ``acq_top``, kept encoding
     - fifth ECO round, final database, the flow's report
     - +0.529 (extracted)
     - 0.000
     - +0.012 (fast)
     - --
     - 0
     - 1,327,774
     - top_clock_round
   * - ``acq_top``, kept encoding
     - sign-off slack, electrical and clocks on it (flow of commit 263ff97), all pass; flat timing 173 of 173 (skew 0.628 ns)
     - +0.068 (sign-off)
     - 0.000
     - +0.025 (typical)
     - --
     - --
     - 1,327,774
     - top_clock_round
   * - ``acq_top``, kept encoding
     - whole sign-off run on it: 27 checks pass (drc 0 markers), mutants and goals open, levels fails on the tile's old report
     - +0.068 (sign-off)
     - 0.000
     - +0.025 (typical)
     - --
     - 0
     - 1,327,774
     - top_clock_round
   * - ``acq_top``, kept encoding
     - whole sign-off run on it (commit 0823a82, bench with the tready release check): SIGNOFF OPEN, 29 checks pass (drc 0 markers, mutants 26 of 30, levels), goals open; strict antenna deck 0 markers on both levels
     - +0.068 (sign-off)
     - 0.000
     - +0.025 (typical)
     - --
     - 0
     - 1,327,774
     - top_clock_round
   * - ``acq_tile``, release build
     - sign-off of ``make signoff`` in a clean clone of commit 8457b75: SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 29 checks
     - +0.322 (sign-off)
     - 0.000
     - +0.038 (fast)
     - --
     - 0
     - 511,470
     - release_build
   * - ``acq_top``, release build
     - routed on the release tile (0 violations, 1 antenna round), first ECO round written; stopped with the session before the later ECO rounds
     - +0.017 (global route)
     - --
     - -0.421 (global route)
     - --
     - 0
     - --
     - release_build
   * - ``acq_tile``, release build of commit ee1af93
     - sign-off of ``make signoff`` in a clean clone: SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks
     - +0.322 (sign-off)
     - 0.000
     - +0.038 (fast)
     - --
     - 0
     - 511,470
     - release_build
   * - ``acq_top``, release build of commit ee1af93
     - final database after five ECO rounds; sign-off of ``make signoff``: SIGNOFF PASS, 30 checks; ``--release`` beside it: 30 checks pass, ``record`` fails against the older recorded figures, and again on the recorded figures: SIGNOFF PASS, 31 checks; every project check passes
     - +0.246 (sign-off)
     - 0.000
     - +0.029 (fast)
     - --
     - 0 (sign-off drc with the extra rules)
     - 1,330,182
     - release_build
   * - ``acq_top``, build of commit 871acbc (synchronizers off the chains)
     - final database after five ECO rounds; SIGNOFF PASS, 30 checks; ``flat-timing`` fails ``clk_core`` skew, 0.858 ns at slow
     - +0.141 (sign-off)
     - 0.000
     - +0.021 (fast)
     - --
     - 0
     - 1,325,500
     - scan_build
   * - ``acq_top``, build of commit 8d76869
     - clock round moves 22 gates and 3 SRAMs; SIGNOFF PASS, 30 checks; ``flat-timing`` fails ``clk_core`` skew, 0.761 ns at slow
     - +0.141 (sign-off)
     - 0.000
     - +0.017 (fast)
     - --
     - 0
     - 1,326,300
     - scan_build
   * - ``acq_top``, build of commit 438a33a
     - each late SRAM on a buffer of its own beside the tap's driver; SIGNOFF FAIL on ``electrical`` (one SRAM clock pin, 0.883 ns slew against 0.595); every project check passes, skew 0.682 ns at slow
     - +0.141 (sign-off)
     - 0.000
     - +0.019 (fast)
     - --
     - 0
     - 1,328,700
     - scan_build
   * - ``acq_top``, build of commit ec6b76b
     - taps within 500 um of each moved pin, wire in the estimate; SIGNOFF FAIL on ``electrical``'s pending row alone (nothing fails under it); every project check passes, skew 0.663 ns at slow
     - +0.141 (sign-off)
     - 0.000
     - +0.016 (fast)
     - --
     - 0
     - 1,325,700
     - scan_build
   * - ``acq_top``, build of commit 760218d (release 1.1)
     - the same layout, pending row removed; SIGNOFF PASS, 30 checks; every project check passes
     - +0.141 (sign-off)
     - 0.000
     - +0.016 (fast)
     - --
     - 0
     - 1,325,700
     - scan_build
