Top placement with the merge fence
==================================

The trial placements of the top (runs 011, 025 and 028) missed setup by up
to 1.5 ns on the top merge loop, because the placer kept each slice queue
beside its own slice, up to 2 mm from the merge. This run puts the four
slice queues, the top merge and the logic between them in one exclusive
fence at the centre of the north band, so that only the registered
``rec_*`` and ``rec_ready`` wires cross the die.

The fence is made in ``flow/cistus_flc/floorplan.tcl``. Synthesis is flat,
so only the registers and clock gates keep the names ``g_queue*`` and
``u_top_merge*``. The fence takes those 1,904 cells by name and the 2,534
unnamed cells of their input cones, up to the next register, macro or
port. Its area (90,883 um2 of cells at 60 %) sets the number of strips,
each 96 um wide with a 19.2 um channel after it, over the whole band
height::

   [INFO FLW-0926] merge fence: 1904 named and 2534 cone cells, 90883 um2 in 14 strips
                   from x 2163.36 to 3756.96, y 861.84 to 982.80

The first run (029) stopped in detailed placement, at the improvement pass
and then, with ``ENABLE_DPO = 0``, in ``check_placement``::

   [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.
   Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 246) >= this->size() (which is 77)

The same ``check_placement`` on that database passed once the region was
removed. ``flow/cistus_flc/fence_release.tcl`` therefore removes the group
and its region ahead of detailed placement, when global placement has put
the cells inside the fence, and legalization moves them by at most 25 um.
Sign-off's placement check would meet the same fault, so no region is left
in the database.

.. table:: Setup at the slow corner, func constraints (scan_en low), estimated wires

   ==============================  ==============  ==============
   Figure                          Run 028 trial   Run 030
   ==============================  ==============  ==============
   WNS (ns), ideal clocks          -1.54           +0.01
   TNS (ns)                        -54.70          0.00
   Worst endpoint                  merge loop      ``g_queue[0].u_queue.u_head_gate`` (+0.01)
   Hold (ns), ideal clocks         not read        -0.63 (buffer SRAM ``A_DIN``)
   Top cells, area (um2)           16,949 275,763  15,854 308,943
   ==============================  ==============  ==============

Run 030 includes scan (3,026 scan flops, chains of 979, 979, 979 and 85
flops) and the placement repair. The flow's SDC leaves ``scan_en`` free,
and at this stage it still timed the enable's 3,000 loads at the func
period, so repair chased them (WNS -0.07 ns on ``SCE`` pins). Its
multicycle and the pclk false path in ``flow/cistus_flc/flow.sdc`` came
before the clock tree. The placed database predates them, so a clean build
may place slightly differently.
