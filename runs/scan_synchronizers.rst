Level synchronizers off the top's scan chains
=============================================

Cause
-----

The top's floorplan stage keeps the flops of the instances named in
``SCAN_EXCLUDE_BLOCKS`` (``flow/acq_top/layout.mk``) plain and swaps every
other flop for its scan twin. Two names in that list, ``u_core_up`` and
``u_fabric_up``, had no instance left, and the peer level synchronizers of
both FIFOs (``u_wr_peer_up`` and ``u_rd_peer_up`` in ``acq_async_fifo``,
8 flops) were swapped and stitched into chains 8 to 11. The floorplan check
compared the plain flops only with the flops of the listed names, so it
printed the stale names and passed.

A floorplan stage run on commit b57b175's settings, from the synthesized
netlist of the build of commit a47f60e, swapped them again::

    scan: 52 reset and synchronizer flops stay off the chains
    scan: 12120 scan flops, 52 plain flops, 99 clock gates

The check of commit b57b175 on that floorplan::

    PASS plain_flops: 52 plain flops, 52 in 8 reset and synchronizer blocks, 24 found by their
         reset port or clock crossing, others: none, listed blocks without a flop: u_core_up u_fabric_up

Fix
---

The list names ``u_wr_peer_up`` and ``u_rd_peer_up`` (commit a47f60e).
``scripts/check_top_floorplan.py`` now fails ``plain_flops`` when a listed
name matches no flop, and a new item, ``synchronizer_flops``, finds every
instance of ``acq_reset_sync`` and ``acq_sync`` below ``acq_top`` in the RTL
and fails when one of their flops is a scan flop or an instance has no flop.
The mended check on the same stale floorplan and settings::

    FAIL synchronizer_flops: 14 reset and level synchronizers in the RTL, 60 flops, 8 of them scan
         flops (u_pkt_rx/u_fifo/u_rd_peer_up.q$_DFF_PN0_ u_pkt_rx/u_fifo/u_rd_peer_up.stage$_DFF_PN0_ ...)
    FAIL plain_flops: 52 plain flops, 52 in 8 reset and synchronizer blocks, 24 found by their
         reset port or clock crossing, others: none, listed blocks without a flop: u_core_up u_fabric_up

On the floorplan of the build of commit a47f60e::

    scan: 60 reset and synchronizer flops stay off the chains
    PASS synchronizer_flops: 14 reset and level synchronizers in the RTL, 60 flops, 0 of them scan
         flops, synchronizers without a flop: none
    PASS plain_flops: 60 plain flops, 60 in 8 reset and synchronizer blocks, 24 found by their
         reset port or clock crossing, others: none, listed blocks without a flop: none

Two alterations join ``scripts/test_check_top_floorplan.py``:
``stale_name_listed`` adds ``u_core_up`` to the list, and
``synchronizer_swapped`` restores the stale list and swaps the 8 peer level
synchronizer flops for their scan twins. Run on the new floorplan, the check
before the mend misses both and the mended one catches both:

=====================  ==========================  ===================================
Alteration             Check of commit b57b175     Mended check
=====================  ==========================  ===================================
stale_name_listed      FAIL, failed nothing        PASS, failed plain_flops
synchronizer_swapped   FAIL, failed nothing        PASS, failed synchronizer_flops
whole test             19 passed, 2 failed         21 passed, 0 failed
=====================  ==========================  ===================================

Chains
------

The stitcher of the new build::

    scan: chain 8 holds 3822 clk_core flops
    scan: chain 9 holds 3822 clk_core flops
    scan: chain 10 holds 3823 clk_core flops
    scan: chain 11 holds 645 clk_fabric flops

against 3,823, 3,824, 3,824 and 649 before. The design specification's and
the datasheet's chain tables, which ``make scan-shift`` reads, carry the new
lengths.

Other lists of instance names
-----------------------------

Each list of instance names in the top's settings and sign-off
configurations was matched against the placed database of the new build
(``4_place.odb``), and the tile's against the tile's. Every name matches:

==============================  =================================================  ===============
List                            Names                                              Matches
==============================  =================================================  ===============
``SCAN_EXCLUDE_BLOCKS``         8 reset and synchronizer instances                 2 to 20 cells each
``COLUMN_UNITS``                ``u_combiner u_peak u_sched u_window_table``       3,991 to 8,464 cells
``GRT_PLAIN_CLOCK_NETS``        ``*u_peak*``                                       6,882 nets
``[[crossing]]``, top           Gray pointers, reset synchronizers, FIFO words     1 to 693 cells each
``[[retimed]]``, tile           ``g_lane*.u_lane.acc_i``, ``acc_q``                1,166 and 1,102 cells
``SCAN_EXCLUDE_FROM``, tile     ``bc_in_rst``                                      a port
==============================  =================================================  ===============
