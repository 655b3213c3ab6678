Top level synthesis and floorplan draft
=======================================

We synthesized ``cistus_flc`` at full size with ``make top-synth`` (RTL as of
06:31) and drew its floorplan with ``make top-floorplan``. The slice is a
hardened block and has no views yet, so synthesis reads its ports alone and
keeps the four ``u_slice`` instances as black boxes. The packet buffer's two
SRAMs take the kit's views, slow and fast.

The first synthesis stopped in the netlist reader::

   [ERROR STA-0171] .../1_2_yosys.v line 85875, syntax error

The slang front end had given each black box the slice's localparams and
genvars as instance parameters (``HEAD_DEPTH`` and ``c``), which OpenROAD
does not read and which the slice's Liberty will not have.
``flow/cistus_flc/synth.tcl`` now removes every parameter from the
``cistus_slice`` instances and writes the netlist again.

.. table:: The top's own cells (slices and SRAMs aside)

   ==============================  ===========  ==========
   Figure                          Synthesis    Floorplan
   ==============================  ===========  ==========
   Instances                       11,785       12,666
   Flip-flops                      2,593        2,593
   Clock gates                     57           57
   Buffers                         708          0
   Tie cells                       2            1,591
   Standard-cell area (um2)        211,796      216,318
   ==============================  ===========  ==========

The floorplan removes the ABC buffers and gives every flop without a reset
in the RTL its own tie cell, which is most of the change. The count stays
near the plan's 12,000 until scan, port buffers, the tree and repair are
added.

The slice's abstract does not exist yet, so the floorplan uses a placeholder
LEF (``flow/cistus_flc/slice_placeholder_lef.tcl``, written to
``build/flow_top``) with the slice's ports, pin order, pin gap and TopMetal1
straps as its floorplan has them, and the outline that its configuration
gives, 1453.44 x 858.06 um. The die follows that outline and comes to
5920.32 x 1164.24 um. With the plan's slice of about 700 um the same
scripts give 5920.32 x 979.02 um, as the plan has it.

.. table:: Floorplan draft

   ============================  ================================================================
   Item                          Place (um)
   ============================  ================================================================
   Slices 0 to 3, R0             x 23.04, 1496.64, 2970.24 and 4443.84 at y 30.24, 20.16 apart
   Buffer SRAMs, R0, pins down   x 2237.28 and 2980.32 at y 1023.49, 40.21 apart
   Compare inputs                south edge, straight below each slice pin
   Cycle inputs                  south edge, x 2950.56 to 2969.28
   Stream                        north edge, x 2940.96 to 2979.36
   Clocks, resets, test, APB     west edge, every fourth Metal3 track
   Standard-cell utilization     12.8 % of the core outside the macros
   ============================  ================================================================

The grid has 20 TopMetal2 pairs (10 um straps, VDD and VSS 6 um apart)
across the die, joined by TopVia2 to the slices' TopMetal1 straps and to the
top's own TopMetal1 straps, and Metal5 stripes over the SRAMs' Metal4 pins.
With a temporary supply pin on one strap of each net, ``check_power_grid``
found every shape of VDD and VSS connected.

``make early-top`` ends in ``SIGNOFF PARTIAL``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  12 of 12 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 9 s
   PASS  sdc          23 of 23 items passed, 9 s

It notes that the slice has no Liberty yet, so paths into and out of the
slices were not judged. The crossings check, run on the synthesized
database with a stand-in slice Liberty of clocked arcs only, passed all 11
items (two synchronized reset states, request, acknowledge, the held
request and response words, and both resets).

A trial placement in the scratch folder (ORFS ``place`` with these
settings, slices as black boxes, no scan and no setup repair) placed 14,914
cells (244,000 um2) and read, at slow with ideal clocks and estimated
wires::

   g_queue[0].u_queue.rec_ready$_DFF_PN0_/D      7.08   7.56   -0.69 (VIOLATED)
   u_top_merge.out_record[21]$_DFF_P_/D          7.08   7.55   -0.68 (VIOLATED)
   tns -17.67

Every path that misses is the top merge loop (slice queue head, key
compare, pop). The buffer SRAMs' write pins want 0.95 ns of hold at slow,
which the plan's early SRAM clock and delay cells are for. The APB slave
was placed at the west edge and the packet buffer and stream output under
the SRAMs without any region constraint.

Not checked: timing of any path after the tree, the top's scan chains
(not stitched), drop and the TopMetal2 spacing rule (the straps were listed,
not measured by a deck). Every figure that involves the slice rests on the
placeholder LEF.
