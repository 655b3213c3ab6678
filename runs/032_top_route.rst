Top global and detailed route
=============================

The first global route of the top (run 032) stopped in the overflow
iterations. Its congestion report put the overflow in the north band under
the buffer SRAMs (x 2800 to 3600 um, y 850 to 1100 um) and, far more often,
over the slices, where no horizontal track is free::

   violation type: Horizontal congestion
       srcs: net:g_queue\[2\].u_queue.entry_head\[64\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (3168.0000, 813.6000) - (3175.2000, 820.8000)

The band is 121 um high and carries every long horizontal wire of the top:
the ``rec_*`` buses from the four slices to the merge fence, the slices'
configuration from the register file, the stream and the packet buffer's
read data. The shared layer adjustments (0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5) left too few Metal3 and Metal5 tracks there, and the
router pushed whole nets over the slices. A global route in a scratch
session with 0.4, 0.2, 0.1 and 0.1 had no overflow in 6 s, so
``flow/cistus_flc/route.tcl`` now sets those. It also reads the flow's SDC
again and puts an antenna diode at each slice input and beside each gate
that a slice output drives (772 cells), since the slice's abstract has no
antenna values.

.. table:: Global and detailed route

   ==================================  ================  =============
   Figure                              Run 032           Run 033/034
   ==================================  ================  =============
   Global route overflow               not converged     0
   Setup after global-route repair     not reached       -0.023 ns
   Hold after global-route repair                        +0.051 ns
   Detailed route violations           not reached       10,659 to 0
   Antenna violations after routing                      16, 3, 4, 4, 1, then 0
   Wire length, vias                                     2.15 m, 146,169
   Detailed route time (4 threads)                       38 min
   ==================================  ================  =============

The slow and fast figures of global route come from the flow's own
repair, which times ``scan_en`` too. The router's five antenna rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT``) took 20 of the 38 minutes, and the last
one left no violation. Signal wires stay on Metal2 to Metal5 and 547 um of
TopMetal1, and TopMetal2 carries only the supply.
