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

The sign-off figures of the rebuilt slice and top follow below.
