Slice placement, routing capacity and core size
===============================================

Run 007 was the first ``make slice-place`` with the finished placement
hooks (shared ties, scan stitching, setup repair after detailed placement),
on the RTL of 06:16 at depth 4. It reached -0.023 ns at the slow corner and
passed its own checks, ``check-floorplan`` and ``early-slice``. The core was
sized for 470,000 um2 of final cells, 1445.76 x 850.50 um, and the placed
cells filled 49.7 % of it outside the SRAMs.

A global route of that placement, outside the flow, overflowed by 95, all on
Metal2 and all over the north SRAMs::

    Metal2    71016    38621    54.38%    0 /  1 / 95
    violation type: Vertical congestion
        srcs: net:cfg_channel_enable[6]
        bbox = (979.2000, 734.4000) - (986.4000, 741.6000)

The SRAMs block Metal1 to Metal4, so the 97 north pin nets can only cross
the SRAM row inside the 40 um gap. With Metal2 reduced by 0.65 the gap held
about 29 Metal2 and 70 Metal4 tracks, and the router pushed a few nets over
the macros. A region adjustment can only take capacity away, so the slice
now reduces Metal2 by 0.4 (``flow/cistus_slice/route.tcl``, also the
``FASTROUTE_TCL`` that the placer reads). The same placement then routed
with no overflow, Metal2 at 44 % and Metal3 at 55 %. The gap did not need
widening.

Run 012 (RTL of 06:22) repeated the placement and run 013 took it through
the clock tree and post-tree repair (``flow/cistus_slice/clock.tcl``: the
SDC read again with the tree built, setup and hold repair, legalization),
which gives the area that sizes the core.

.. table:: Slow corner, func mode (hold at the worse corner)

   =======================  ==========  ============
   Figure                   Run 012     Run 013
   =======================  ==========  ============
   Stage                    placed      tree, repair
   Setup WNS (ns)           +0.051      +0.015
   Hold WNS (ns)            -0.556 (1)  +0.052
   Instances                25,519      27,265
   Cell area (um2)          416,080     477,849
   Utilization              49.3 %      56.6 %
   Global route overflow                0
   =======================  ==========  ============

(1) Ideal clocks, mostly SRAM inputs. The tree step added 502 hold buffers,
most of them on SRAM data and address pins, because the SRAMs are clocked
with their registers rather than ahead of them.

The tree and repair added 14.8 % to the placed area. To land near 56 %
after routing repair as well, the core is now sized for 480,000 um2: height
(480,000 / 0.56 + 4 x 96,267) / 1445.76 = 859.2 um, rounded up to 228 rows
(861.84 um), die 1453.44 x 869.40 um. Run 013's area in that core is 55.5 %.

Not done here: detailed routing, extraction, clock skew and insertion
against the specification, and the SRAMs' early clock.
