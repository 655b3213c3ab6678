Top level synthesis and floorplan draft
=======================================

We synthesized ``cistus_flc`` at full size with ``make top-synth`` and drew
its floorplan with ``make top-floorplan``, last on the RTL as of 08:37. The
slice is a hardened block with no views of its own yet, so synthesis reads
its ports alone and keeps the four ``u_slice`` instances as black boxes. The
packet buffer's two SRAMs take the kit's views, slow and fast.

The first synthesis stopped in the netlist reader::

   [ERROR STA-0171] .../1_2_yosys.v line 85875, syntax error

The slang front end had given each black box the slice's localparams and
genvars as instance parameters (``HEAD_DEPTH`` and ``c``), which OpenROAD
does not read and which the slice's Liberty will not have.
``flow/cistus_flc/synth.tcl`` now removes every parameter from the
``cistus_slice`` instances and writes the netlist again. For the same
reason the slice's Liberty, once it exists, goes to the slow and fast corner
lists of the flow but not to synthesis.

.. table:: The top's own cells (slices and SRAMs aside)

   ==============================  ===========  ==========
   Figure                          Synthesis    Floorplan
   ==============================  ===========  ==========
   Instances                       13,276       14,465
   Flip-flops                      3,026        3,026
   Clock gates                     61           61
   Buffers                         828          0
   Tie cells                       2            2,019
   Standard-cell area (um2)        242,157      249,823
   ==============================  ===========  ==========

The floorplan removes the ABC buffers and gives every flop that has no reset
in the RTL a tie cell of its own, which ``cistus::merge_ties`` will share
out after placement as in the slice. The count is already 1,300 over the
plan's 12,000 before scan, port buffers, the tree and repair. The first
synthesis (06:31) gave 11,785 instances (runs 009 and 010), the one of
07:51 10,906 (runs 023 and 024), and the RTL has changed since.

The slice's abstract does not exist yet, so the floorplan uses a
placeholder LEF (``flow/cistus_flc/slice_placeholder_lef.tcl``, written to
``build/flow_top``). It has the slice's ports, pin order, pin gap and
TopMetal1 straps as the slice's floorplan has them, and the outline that the
slice's configuration gives, now 1453.44 x 824.04 um. The die follows that
outline and comes to 5920.32 x 1130.22 um. With the plan's slice of about
700 um in height the same scripts give 5920.32 x 979.02 um, as the plan has
it, so the plan's die height no longer holds.

.. table:: Floorplan draft

   ============================  ================================================================
   Item                          Place (um)
   ============================  ================================================================
   Slices 0 to 3, R0             x 23.04, 1496.64, 2970.24 and 4443.84 at y 30.24, 20.16 apart
   Buffer SRAMs, R0, pins down   x 2237.28 and 2980.32 at y 989.47, 40.21 apart
   Compare inputs                south edge, straight below each slice pin
   Cycle inputs                  south edge, x 2950.56 to 2969.28
   Stream                        north edge, x 2940.96 to 2979.36
   Clocks, resets, test, APB     west edge, every fourth Metal3 track
   South strip                   five rows, y 3.78 to 22.68
   Standard-cell utilization     15.1 % of the core outside the macros
   ============================  ================================================================

The grid has 19 TopMetal2 pairs (10 um straps, VDD and VSS 6 um apart)
across the die, joined by TopVia2 to the slices' TopMetal1 straps and to the
top's own TopMetal1 straps, and Metal5 stripes over the SRAMs' Metal4 pins.
Rows stop 6 um short of every macro, and the channels between the slices
keep no rows.

``make early-top`` ends in ``SIGNOFF PARTIAL``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  12 of 12 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 10 s
   PASS  sdc          23 of 23 items passed, 10 s

It notes that the slice has no Liberty yet, so paths into and out of the
slices were not judged. To judge them, we wrote an abstract and a Liberty
file for each corner from the slice's ``4_cts.odb`` in the scratch folder
and ran the same checks with ``-D slice=...``. The early run then passed
all 19 items of ``constrained``, the crossings check on the synthesized
database (``-D database=1_synth``) passed all 11 items, ``macros`` passed
11 of 11, and ``grid`` passed 7 of 7 once six taps per rail on the
outermost TopMetal2 straps were given as ``power.sources`` in a scratch copy
of the configuration. Without sources, ``grid`` fails ``fed/VDD`` and
``fed/VSS``.

Trial placements in the scratch folder (ORFS ``place`` with these settings,
those slice views, no scan, no setup repair, ideal clocks, estimated wires,
slow corner; runs 011, 025 and 028 are three of them) miss setup mostly on
the top merge loop:

.. table:: Trial placements

   ==========  ===========  ==========  ======================================================================
   RTL as of   WNS (ns)     TNS (ns)    Worst endpoints
   ==========  ===========  ==========  ======================================================================
   06:31       -0.69        -17.67      queue ``rec_ready``, ``u_top_merge.out_record`` (black-box slices)
   06:47       -1.62        -16.69      ``u_top_merge.out_channel``, packetizer sequence number
   07:37       -1.25        -44.62      ``g_queue[*].u_queue.valid_third``, ``head_valid``, merge outputs
   08:23       -1.54        -54.70      ``u_top_merge.out_record``, ``out_channel``, queue ``read_select``
   ==========  ===========  ==========  ======================================================================

The slice boundary has room: ``cycle_count`` from its pin to ``u_slice0``
across 2.2 mm had 1.20 ns of slack, and the slices' record outputs 2.85 ns
to the queues. The buffer SRAMs' write pins want 0.95 ns of hold at slow,
which the plan's early SRAM clock and delay cells are for. The placer put
the APB slave at the west edge and the packet buffer and stream output under
the SRAMs, and each slice queue near its slice rather than at the centre.
An inclusive region for the queue and merge registers at the centre of the
north band stopped detailed placement (``DPL-0400``, and with
``ENABLE_DPO=0`` a vector range error), so the draft sets no region.

Not checked: timing after the tree and repair, the top's scan chains (not
stitched), drop, and the TopMetal2 spacing rule, for which the straps were
listed, not measured by a deck. Every figure that involves the slice rests
on the placeholder LEF or on views written from its unrouted database.
