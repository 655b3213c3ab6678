First placement
===============

The first full runs (003 at depth 4, 004 at depth 3, RTL of 06:06) placed
the slice with the stock ORFS placement stages and no timing repair after
placement. The floorplan scripts, the scan swap and the stitching worked as
planned: four SRAMs at the corners, 57 pins in the south gap and 97 in the
north gap on Metal2 and Metal4, four chains of 977 or 978 flops.

Two things stood out. The database held 4,168 tie cells, one for each tied
pin::

    sg13g2_sdfrbpq_1 RESET_B 3152
    RM_IHPSG13_2P_256x32_c2_bm_bist (A_BM, B_BM, BIST and DLY pins) 1016

Every IHP flop has a reset pin, so each flop without a reset in the RTL gets
a tie, and ``repair_tie_fanout`` gives each load its own cell. We now share
tie cells after global placement (``cistus::merge_ties``): the loads in each
20 um square share one cell, at most eight loads to a cell, which removed
2,230 to 2,387 cells in the later runs.

The worst paths ran from a head queue's read pointer through the slice
merge into the pair's read arbiter::

    Startpoint: g_channel[7].u_head/read_slot[0]$_DFFE_PN1P_
    Endpoint: u_pair1/arbiter[6]$_DFF_PN0_
    -1.406   slack (VIOLATED)

about 40 cells deep, with several placement buffers on the head queue's
pointer nets. The RTL was reworked in the meantime (the head queue now holds
the full key), and the flow gained a setup repair after detailed placement.

.. table:: Placed, before any timing repair (slow corner, func mode)

   ================  ===========  ===========
   Figure            Depth 4      Depth 3
   ================  ===========  ===========
   Setup WNS (ns)    -1.406       -0.714
   Setup TNS (ns)    -129.415     -57.115
   Instances         26,995       25,249
   Cell area (um2)   456,115      415,322
   Utilization       54.0 %       54.1 %
   ================  ===========  ===========

Hold (-0.53 ns) is with ideal clocks, mostly at the SRAM inputs, and is
left to the clock tree.
