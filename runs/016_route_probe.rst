Routing probe
=============

To see whether the floorplan routes, we took a copy of run 015 (after the
clock tree) through the ORFS global and detailed routing steps in a scratch
folder, with the slice's ``route.tcl`` as ``PRE_GLOBAL_ROUTE_TCL``.

Global routing had no overflow (Metal2 44 %, Metal3 57 %, Metal4 9 %,
Metal5 15 %). Its repair started from -0.560 ns and ended at +0.004 ns with
global-route parasitics, and 19 hold buffers on scan paths brought hold to
the 50 ps margin. Detailed routing took 12 minutes on 8 threads and went
from 9,675 violations to one in three iterations, which then stayed::

    violation type: Metal Spacing
        srcs: net:clk net:scan_in[2]
        bbox = (715.7800, 868.6000) - (716.0600, 869.4000) on Layer Metal4

The clock pin sat on the Metal4 track next to ``scan_in[2]``, and the tree
routes its root net at double spacing. The north pin row now leaves the
places next to ``clk`` free on both layers (four places, so the row holds
101 places for 97 pins, still inside the 40 um gap).

.. table:: Run 016

   ===========================  =========
   Figure                       Value
   ===========================  =========
   Global route overflow        0
   Setup WNS after repair (ns)  +0.004
   Hold WNS after repair (ns)   +0.050
   Detailed route violations    1
   Instances                    27,512
   Cell area (um2)              477,619
   Utilization                  55.5 %
   ===========================  =========

Not checked: timing after detailed routing with extracted parasitics,
antennas, and the fix itself, which needs another detailed route.
