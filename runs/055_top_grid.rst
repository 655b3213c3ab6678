Top power grid joined to the slices' pins at their edges
========================================================

Cause
-----

Run 054 measured 7.24% (VDD) and 5.55% (VSS) of drop at the top against
0.8%. Its current table (``ir/VDD.current.csv`` of that run) put 45 to 55 mA
on each of two TopMetal1 straps, in the channels at x 1,491.64 and
4,440.04 um: the top's 2.2 um TopMetal1 straps stopped at the slices'
halos, the slices' 3.2 um pins stopped 3.56 um inside the slices' edges, and
the outermost TopMetal2 pairs lay over the south strip and the north band
only. So the taps reached the TopMetal2 pairs over the slices only through
the straps in the channels. The solver takes a hardened block's current at
the centres of its pin shapes, here at mid-height of every pin.

Change
------

- Slice (``flow/cistus_slice/pdn.tcl``): TopMetal1 pins 10 um wide, VSS and
  VDD in turn every 30.7 um, repeating every 61.4 um (a 24th of the slice
  pitch of 1,473.6 um at the top), from the slice's south edge to its north
  edge; the via stacks down to the rows 6 cuts wide (2.34 um on Via1 to
  Via4, against 3.16 um before). The abstract keeps no TopMetal1
  obstruction (``flow/cistus_slice/views.tcl``): the slice's only
  TopMetal1 shapes are these pins.
- Top (``flow/cistus_flc/pdn.tcl``, ``pdn_join.tcl``): one pattern of 10 um
  TopMetal1 straps on the first slice's pins, which therefore lies on every
  slice's pins; each strap on a pin is continued to the slice's edge (376
  joins); TopMetal2 pairs of 16 um straps 6 um apart every 62.75 um
  (19 pairs, TopMetal2 about half of the die). Taps on the outermost pairs:
  VSS at y 12.0 and 1,141.5 um, VDD at 34.0 and 1,163.5 um, x as before.

Estimate
--------

``make top-ir-estimate`` (``flow/lib/ir_estimate.tcl``) on the top's
floorplan, with the slices at 59.9 mW each and the buffer SRAMs at 7.5 mW
each and no other cell drawing current:

.. table:: Drop estimate on the floorplan, slices and SRAMs only

   ==========  ===============  ===============
   Rail        Grid of run 054  New grid
   ==========  ===============  ===============
   VDD         60.2 mV          1.08 mV
   VSS         46.5 mV          1.35 mV
   ==========  ===============  ===============

Slice
-----

The slice was built again with its new pins (placement, tree and routing
unchanged in method). Its first ECO (055a) put a sg13g2_buf_1 on a 1.4 mm
branch of the record interface's ready net, because the repairs saw no wire
on nets that they made (EST-0027): sign-off read setup -0.877 ns on 263
endpoints. With placement estimates for the nets that the repairs make and
sign-off's parasitics for the routed ones (055b), setup was -0.039 ns on one
SRAM read address, and sign-off's antenna check read one Metal2 net at a
ratio of 219. With 0.2 ns of setup margin and antenna repair at a 20% margin
(055c, ``flow/cistus_slice/eco.tcl``):

.. table:: Slice, sign-off of run 055c (SIGNOFF PASS)

   ================================  ================  ================
   Figure                            Run 053           Run 055c
   ================================  ================  ================
   Setup, hold (ns)                  +0.045, +0.026    +0.107, +0.051
   Clock insertion, skew (ns)        2.623, 0.277      2.666, 0.246
   IR drop VDD, VSS at virus power   0.057%            0.07%, 0.10% (1.17 mV)
   Power                             59.9 mW           60.1 mW
   Placed cells                      28,203            28,230
   DRC, LVS, antenna, gatesim        clean             clean
   ================================  ================  ================

Top
---

The top's first build on the new grid (055a) routed with no global-route
overflow, but detailed routing stalled for over an hour in one tile of its
fourth iteration and was stopped. The base route now stops after four
iterations (``DETAILED_ROUTE_END_ITERATION`` 3 in ``flow/cistus_flc/rules.mk``)
and the ECO's routing mends the rest. With the slices' reset budget in the
constraints, global routing then overflowed by 32 (20 on Metal3), and the
horizontal layers were given more room (``flow/cistus_flc/route.tcl``).
The slice views of 055c were written while that build routed, and ORFS began
the top again from its floorplan by the files' dates.

The ECO (``flow/cistus_flc/eco.tcl``) read the base's sign-off parasitics
(setup -1.30 ns, hold -0.23 ns), tuned the clock branch heads (slice pins
from 2.004, 2.014, 1.871 and 1.839 ns to 2.57, 2.58, 2.43 and 2.40 ns on its
estimate), buffered SRAM read-out pins, repaired to +0.041 ns setup and
+0.053 ns hold on its estimates, rerouted 759 nets and routed to no
violation.

.. table:: Top, sign-off of run 055 (reports read while its DRC ran)

   ================================  ================  ================
   Figure                            Run 054           Run 055
   ================================  ================  ================
   IR drop VDD, VSS (278 mW)         7.24%, 5.55%      0.23%, 0.25%
   Setup WNS slow (ns)               -1.29 (11)        -0.562 (5)
   Hold                              met               met
   Antenna                           1 net             clean
   Clock-pin slew at typ             205 ps (2 pins)   met
   Slice clock pins (make            2.488, 0.041      2.409, 0.166
   clock-report): mean, spread
   Flat timing setup                 -2.44 ns          -0.562 ns
   LVS, equivalence, gate sim.       pass              pass
   DRC                               not finished      running
   ================================  ================  ================

The three worst setup paths run from the packet buffer's ``write_valid``
register through three gates, each driving 100 to 190 fF, to the write
address: wires that the ECO's reroute left long, as in run 054, where
rerouted nets grew from 1.7 to 6.6 mm. The ECO estimates only what its
repairs make; nothing checks the rerouted lengths yet. The slice pins'
spread comes from the slices' own branches (0.17 ns apart before the ECO),
which the ECO does not tune.

Run 055d: the ECO again on the same base, now delaying the slices' early
last buffers before tuning the common head (``cistus::delay_early_leaves``
on the slice pins). Sign-off without DRC (``--only``, all layout checks):
slack and electrical stand in their pending rows, the rest pass.

.. table:: Top, run 055d against run 055

   ================================  ================  ================
   Figure                            Run 055           Run 055d
   ================================  ================  ================
   Setup WNS slow (ns), endpoints    -0.562, 5         -0.563, 5
   Slice clock pins: mean, spread    2.409, 0.166      2.514, 0.053
   Register insertion, flat skew     5.135, 0.567      5.134, 0.441
   Electrical misses at slow         slew 1, load 6,   slew 1, load 3,
                                     fanout 2 (55)     fanout 1 (9)
   Flat timing setup (ns)            -0.562            -0.563
   IR, antennas, LVS, gatesim        pass              pass
   ================================  ================  ================

The leaf delays brought the slices within 0.053 ns, but the head tune then
left the mean at 2.514 ns, 0.114 ns above the plan: the head is tuned to the
derated goal on the ECO's estimate, which reads lower than extraction.
