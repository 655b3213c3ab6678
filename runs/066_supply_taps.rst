Supply taps at the die edge
===========================

The requirements have the supply enter at six taps per rail on TopMetal2,
three on the north edge and three on the south edge, where the chip's core
rails come down from the pad ring. Up to run 065 the taps were points on
the outermost TopMetal2 straps, and sign-off fed all six of each rail as
ideal sources there. At each edge, though, one rail's strap lies outside
the other's: VSS (y 4 to 20 um) outside VDD (y 26 to 42 um) on the south
edge, VDD (y 1,155.5 to 1,171.5 um) outside VSS (y 1,133.5 to 1,149.5 um)
on the north edge. TopMetal2 is the top layer and the abstract obstructs
every layer over the block, so a chip rail coming in on TopMetal2 meets the
outer strap first and cannot reach the inner one. The chip could connect
only three taps a rail, and none of the straps reached the die edge itself.

Fix
---

``flow/cistus_flc/pdn_taps.tcl`` runs after the grid and its joins. Every
tap is now a TopMetal2 shape as wide as a strap (16 um) from the die edge
across its rail's outermost strap, VDD 20 um west and VSS 20 um east of a
sixth, a half and five sixths of the die's width. For each tap of the inner
rail the outer strap is cut 5 um clear of the tap on both sides (the kit's
TM2.bR), and the outer rail's TopVia2 under the gap go with it. The south
VSS and north VDD straps are four pieces each, and every piece keeps its
TopVia2 to the TopMetal1 straps below. The abstract takes the taps as its
supply pins (``flow/lib/supply_taps.tcl``, used by
``flow/lib/handoff_views.tcl``), and sign-off's IR sources lie on them 2 um
inside the die edge.

The layout check
----------------

``make check-layout LEVEL=cistus_flc`` now reads the IR sources of
``signoff/cistus_flc.toml`` and fails a source that lies on no TopMetal2
shape of its rail reaching the die edge, a tap that another net's TopMetal2
touches, a rail without three taps on each edge and a tap without a source.
On the floorplan of ``9f83e5e`` (the layout of run 065), with that commit's
sources and with the new ones, it fails all twelve sources and all four
tap counts (17 failures), for example::

   FAIL IR source VDD at (986.70, 34.00) on TopMetal2 lies on no VDD shape that reaches the die edge on TopMetal2
   FAIL IR source VSS at (986.70, 12.00) on TopMetal2 lies on no VSS shape that reaches the die edge on TopMetal2
   FAIL VDD has 0 taps on the south edge, three planned

On the floorplan of ``8b940d1`` it finds twelve sources on twelve taps and
no failure of its own, and the TopMetal2 spacing check reads 44 merged
shapes (38 before, the cut straps adding six) with 6.0 um as the closest
line to a wide one. ``make check-layout-bad`` closes the south gaps and
removes the north VSS taps on a copy of the new floorplan, and the check
fails both::

   FAIL IR source VDD at (966.70, 2.00) on TopMetal2: VSS on TopMetal2 at 948.70 4.00 to 984.70 20.00 touches its tap, which runs from the south edge to its strap
   FAIL IR source VSS at (1006.70, 1173.58) on TopMetal2 lies on no VSS shape that reaches the die edge on TopMetal2
   FAIL VSS has 0 taps on the north edge, three planned

Drop estimate
-------------

``make top-ir-estimate`` on the two floorplans, with each slice at 59.9 mW
and each buffer SRAM at 7.5 mW and no other cell drawing, solves the top's
grid alone:

=====  ===============================  ============================
Rail   Points on the straps (9f83e5e)   Taps at the edge (8b940d1)
=====  ===============================  ============================
VDD    1.17 mV                          2.67 mV
VSS    1.48 mV                          4.36 mV
=====  ===============================  ============================

Each tap now takes its current through its own 16 um width into one side
of its strap, where a point on a strap fed both directions at once. The
south taps carry the most, 63 to 79 mA each on VSS, because the slices
draw from the south half. The estimate leaves out the top's own cells, so
sign-off's figures below are the ones that count.

Sign-off with the taps
----------------------

Runs 066 and 066b (``runs/066_clean_signoff.rst``) built the top with the
taps and signed it off with the sources on them. DRC, with the kit's
TM2.bR among its 862 rules, and LVS are clean, the grid check finds both
rails fed and nothing cut off, and ``make check-layout`` on the routed top
finds twelve sources on twelve taps, 44 TopMetal2 shapes after merging
and 6.0 um as the closest line to a wide one.

=====================  ===========================  ============================
Top, virus window      Run 063, points on straps    Run 066b, taps at the edge
=====================  ===========================  ============================
Power                  281 mW                       253.2 mW
VDD worst              3.14 mV (0.26%)              3.89 mV (0.32%)
VSS worst              3.39 mV (0.28%)              4.71 mV (0.39%)
Combined, x 1.25       3.56 mV (0.30%)              4.41 mV (0.37%)
=====================  ===========================  ============================

The top draws 10% less than in run 063, because the slices do, and still
reads 0.75 mV (VDD) and 1.32 mV (VSS) more. No run separates the taps from
the top's new placement. The top stays under half of its
0.8%, and the combined drop under a fifth of its 2%. The IR record
(``doc/ir_drop.rst``) has the maps and the worst spots.
