Static IR drop
==============

.. Runs quoted on this page. A later run replaces its name here, and the
   figures in the tables below come from that run's sign-off folder.

.. |slice before| replace:: run 052
.. |slice after| replace:: run 063
.. |top before| replace:: run 056
.. |top after| replace:: run 063

Both levels draw their supply from TopMetal1 down to the Metal1 rails. A
slice exports its TopMetal1 straps as its supply pins, and the top continues
those straps over its own rows and carries the current along the die on
TopMetal2 pairs from six taps a rail (the specification, Power grid). The
limit is the specification's: 2% a rail at 1.25 times the virus workload's
power, shared between the levels, so each level is signed off at 0.8% of
1.2 V (9.6 mV) at the virus workload's own power.

Sign-off's ``ir`` check solves each net over the virus window. The slice is
fed at its TopMetal1 pins, which it takes as ideal. The top is fed at its
six taps a rail and counts each slice as one block at the power of the slice's
own run (59.9 mW in |slice before|, 61.1 mW in |slice after|), 281 mW in all.
The check writes ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (one row
for each supply terminal of each instance) and the current of every grid
segment beside them, and every figure on this page is read from those files.

.. table:: Runs quoted

   =====  ===================  ==========================
   Level  Before, first grid   After, grid of ``6a6dbed``
   =====  ===================  ==========================
   Slice  |slice before|       |slice after|
   Top    |top before|         |top after|
   =====  ===================  ==========================

Run 054 was the top's first sign-off on the first grid (7.24% and 5.55%). Its
current table gave the cause, but its voltage files were not kept, so the top
before the change is shown with run 056, a clean build of the same grid (7.23%
and 5.55%). Run 063 is a clean run of ``make signoff`` at both levels. Its
slice has the head-queue fall-through, and with it a new placement and clock
tree on the grid of run 060, with the same via and strap counts. Its top
has the two buffer SRAMs about 750 um apart at the north edge, at x 1,879.68
and 3,330.24 um (run 058 had them 40 um apart, centred). The merge fence, with
the slice queues and the top merge, fills the gap between them at the band's
full height, and the packetizer and the packet buffer logic sit in the band
under each SRAM. The top's rows, in the gap too, are cut into pieces of about
195 um, and the Metal1 rails follow them with 1.92 um between pieces. The rest
of the grid is that of ``6a6dbed``. The top's floorplan and grid are those of
run 060, and its cells were placed and its clock tree built again around the
new slice.

Reading the maps
----------------

Each map shows the drop on VDD, one tile for about four rows, coloured by the
worst instance in the tile. The colours run on a logarithmic scale from
0.096 mV to 96 mV, a hundredth to ten times the limit, so every map on this
page has the same scale. The heavy black line on the scale strip is the
limit, and on the map a black line encloses every tile over it. White tiles
hold no cells (SRAMs, slices and the pin gaps). A slice or an SRAM has one
terminal a rail in the voltage file, so it is drawn as a small square at the
mean of its pin centres. The VSS figures are in the tables. The pictures are made by ``flow/lib/ir_map.py``::

   make slice-ir-map IR_MAP=before SLICE_SIGNOFF=<sign-off folder of the slice's before run>
   make slice-ir-map IR_MAP=after
   make top-ir-map IR_MAP=before TOP_IR_CSV=<that folder of the top's before run>/ir/VDD.voltage.csv
   make top-ir-map IR_MAP=after

Slice
-----

.. figure:: images/cistus_slice_ir_before.png

   Slice, VDD, |slice before|: worst 0.646 mV.

.. figure:: images/cistus_slice_ir_after.png

   Slice, VDD, |slice after|: worst 0.733 mV.

The slice has no Metal5 over its rows, so the current reaches the Metal1 rails
only through the via stacks under its TopMetal1 pins. The drop therefore runs
in horizontal bands, and it is worst in cells midway between two pins of their
net, wherever the rows there draw the most. The worst spots of
|slice before| lie within 13 um of such a midpoint, and so does the worst VSS
spot of |slice after| (7 um). The worst VDD spot of |slice after| is 10 um from
a pin instead, where two buffers of the main clock tree
(``clkbuf_2_0_0_clk`` and ``clkbuf_2_1_0_clk``) stand within 15 um of each
other. The via stack under that pin carries 48.6 uA on this row, the most of
any VDD stack in the slice and four times the median (12.3 uA).

.. table:: Worst spots of the slice (slice coordinates, um)

   ===============  ====  =======  ==========  ===========================================
   Run              Rail  Drop     Where       What
   ===============  ====  =======  ==========  ===========================================
   |slice after|    VDD   0.733    (380, 431)  head queue of channel 1 with the clock
                                               buffers ``clkbuf_2_1_0_clk`` and
                                               ``clkbuf_2_0_0_clk`` (47 and 49 uW) and
                                               ``delaybuf_33_clk``, at the centre of the
                                               band, 10 um east of the VDD pin at x 369.9
   |slice after|    VDD   0.721    (965, 242)  run encoders of channels 2 and 3 with
                                               ``clkbuf_5_17_0_clk_regs``, 101 um above
                                               the read-out edge of SRAM 1, near the
                                               midpoint of the VDD pins at x 922.5 and 983.9
   |slice after|    VDD   0.699    (275, 235)  run encoder of channel 1 with
                                               ``clkbuf_5_1_0_clk_regs``
   |slice after|    VSS   0.849    (868, 246)  run encoder of channel 2 with
                                               ``clkbuf_5_16_0_clk_regs``,
                                               ``clkbuf_leaf_16_clk`` and
                                               ``delaybuf_9_clk`` (105 uW), 105 um above
                                               SRAM 1's read-out edge, midway between the
                                               VSS pins at x 830.4 and 891.8
   |slice after|    VSS   0.679    (753, 435)  slice merge (``u_merge``) at the centre of
                                               the band, with the root clock buffers
                                               ``clkbuf_regs_0_clk`` and
                                               ``clkbuf_0_clk_regs``
   |slice before|   VDD   0.646    (453, 241)  run encoders of channels 0 and 1, midway
                                               between the VDD pins at x 422.2 and 482.2
   |slice before|   VSS   0.686    (366, 230)  run encoder of channel 0 with
                                               ``clkbuf_5_1_0_clk_regs``, midway between
                                               the VSS pins at x 332.2 and 392.2
   ===============  ====  =======  ==========  ===========================================

The SRAM read-out edges are not among them. The worst cell within 40 um of
a read-out edge reads 0.50 mV on the south edge and 0.43 mV on the north edge
in |slice after|, against 0.73 mV overall, and the SRAMs' own supply
terminals read 0.054 mV (VDD) and 0.070 mV (VSS). The pin edges of the slice
have no rows.

The slice's worst drop is 0.087 mV (VDD) and 0.163 mV (VSS) above
|slice before|, under a tenth of its limit. The grid was changed for the top's
sake. Its via stacks are 6 cuts wide where the old ones took the full width of
a 3.2 um pin (8 cuts), and run 060, the last slice before the fall-through,
read 36% more than |slice before| at the VDD spot of both (0.881 mV).

The head-queue fall-through left the grid as it was and changed the placement
and the clock tree. The slice draws 61.1 mW instead of 60.1 mW in run 060, and
its mean drop moved from 0.198 to 0.200 mV (VDD) and from 0.193 to 0.197 mV
(VSS). The worst cells fell, from 0.881 to 0.733 mV on VDD and from 1.170 to
0.849 mV on VSS, because the clock buffers were placed anew. Run 060's VSS
spot held the buffer pair ``clkbuf_5_12_0_clk_regs`` and
``clkbuf_5_13_0_clk_regs`` (92 uW) midway between two VSS pins. That place now
holds one 27 uW buffer and reads 0.40 mV, and run 060's VDD spot reads 0.64 mV.

Top
---

.. figure:: images/cistus_flc_ir_before.png

   Top, VDD, |top before|: worst 86.8 mV, at the slices' terminals.

.. figure:: images/cistus_flc_ir_after.png

   Top, VDD, |top after|: worst 3.14 mV.

Before the change the worst places were the slices themselves. The top's
TopMetal1 straps stopped at the slices' halos, the slices' pins stopped
3.56 um inside their edges, and the outermost TopMetal2 pairs, where the taps
are, lay over the south strip and the north band only. The current of all
four slices therefore reached the pairs over the slices through the two
TopMetal1 straps in the channels at x 1,491.64 and 4,440.04 um, 55 mA each.
The strip and the band at the ends of those two straps came next.

After the change the map is nearly flat. The worst six places on each rail lie
within 0.15 mV (VDD) and 0.27 mV (VSS) of the worst, all in the top's own logic
along the buffer SRAMs' read-out edges (within 35 um) or in the merge fence
between them, where the packet buffer's registers, the hold cells on the SRAM
inputs and the clock tree's largest buffers are densest. The slices' terminals
read less than the top's own cells. The two middle slices, which have the SRAMs
and the fence above them, read 0.2 to 0.5 mV more than the outer two.

Moving the buffer SRAMs apart moved the band's drop with them. In run 058 they
stood on either side of the north edge's centre taps (x 2,960.2 um), which gave
34.2 mA (VDD) and 35.1 mA (VSS). Now the fence stands under those taps, which
give 29.8 mA a rail, and the SRAMs' terminals, about 730 um from them, rose
from 1.65 to 1.83 mV to 2.03 to 2.13 mV (VDD) and from 1.66 and 1.72 mV to 2.07
and 2.11 mV (VSS). Averaged over 200 um columns, the band reads 2.0 to 2.3 mV
under the SRAMs (2.0 to 2.4 mV in run 058), and 1.6 to 2.0 mV in the fence,
where the SRAMs' inner halves read 2.0 to 2.1 mV before. The worst spots
followed the packet buffer logic to the new read-out edges, and the second
spot of each rail is in the fence.

From run 060 to |top after| the slices' terminals rose by 0.024 to 0.034 mV,
in step with the slices' 1 mW more each. The top's own worst cells fell by
0.29 mV (VDD) and 0.28 mV (VSS), because the new placement put its largest
clock buffers elsewhere. Run 060's worst VDD cell stood 27 um from
``clkbuf_3_5_2_clk_regs`` (87 uW), which is now placed about 90 um away, and
that place reads 2.32 mV. Run 060's worst VSS piece, under the east SRAM, now
carries 227 uW instead of 263 uW and reads 3.13 mV.

All but one of the top's own worst spots in the table below lie between the end
of a Metal1 rail piece and the piece's first or last via stack, 27 to 50 um
from that stack, so they draw their current from one side only. A piece draws
only through its own stacks, about 14 ohm each from Metal1 to TopMetal1 (four
via levels of six cuts at 20 ohm a cut, and TopVia1). The VSS piece at y
1,024.4 um under the west SRAM carries 252 uW: the packet buffer's write
register, the hold cells on the SRAM inputs and five clock buffers of 26 to 40
uW. Its three stacks carry 50 to 91 uA each, against 34 to 42 uA on the next
piece east, so its cells read 2.7 to 3.25 mV at the stacks and 3.39 mV at the
east end, where the next piece begins, 2.6 um away, at 2.44 mV. In the fence,
``clk_sram_trunk_5`` draws 80 of its piece's 135 uW at the piece's west end, 43
um before the first stack, and the cells there read 3.20 mV against 2.29 mV at
the piece's other two stacks. Run 058's heaviest VSS pieces along the old
read-out edges carried as much (262 and 258 uW) and read 3.09 and 3.12 mV. Run
055, on the same grid with whole rails and another placement, read 2.74 mV and
2.95 mV, so the cut rails likely account for part of the rise since then, but
no run separates them from the placement.

.. table:: Worst spots of the top (die coordinates, um; slices span y 30.2 to 899.6)

   ============  ====  =======  ============  ===============================================
   Run           Rail  Drop     Where         What
   ============  ====  =======  ============  ===============================================
   |top after|   VDD   3.135    (2369, 1020)  ``clk_sram_trunk_4`` and hold cells on the
                                              SRAM inputs, 14 um below the read-out edge
                                              of the west buffer SRAM, at the west end of
                                              a rail piece, 50 um before its first stack
   |top after|   VDD   3.069    (2762, 1043)  slice 0's queue (``g_queue[0]``) and the top
                                              merge's output register in the merge fence,
                                              with ``clkbuf_3_6_0_clk`` and
                                              ``clkbuf_0_u_top_merge.output_clk_split1``,
                                              at the east end of a rail piece, 36 um past
                                              its last stack
   |top after|   VDD   2.985    (3418, 1020)  packet buffer's read register (``read_beat``)
                                              with ``clkbuf_leaf_31_clk``, 15 um below the
                                              read-out edge of the east buffer SRAM, 16 um
                                              past its rail piece's first stack (2.982 mV
                                              at the piece's west end, 52 um before that
                                              stack, with ``delaybuf_23_clk``)
   |top after|   VDD   1.57     slice         slices' terminals: 1.725, 2.039, 2.009, 1.567
                       to 2.04  centres       (``u_slice0`` to ``u_slice3``)
   |top after|   VSS   3.393    (2546, 1024)  packet buffer's write register (``write_beat``)
                                              and hold cells on the SRAM inputs, with
                                              ``clkbuf_0_u_packetizer.held_clk_split1``,
                                              11 um below the read-out edge of the west
                                              buffer SRAM, 35 um past its rail piece's
                                              last stack and on to the piece's east end
   |top after|   VSS   3.200    (2959, 1024)  ``clk_sram_trunk_5`` and ``delaybuf_25_clk``
                                              in the merge fence, under the north edge's
                                              centre taps, at the west end of a rail
                                              piece, 43 um before its first stack
   |top after|   VSS   3.173    (2354, 1002)  packetizer's held record (``held_body``) with
                                              ``clkbuf_0_u_packetizer.held_clk`` and
                                              ``delaybuf_51_clk``, 33 um below the read-out
                                              edge of the west buffer SRAM, 27 um past its
                                              rail piece's last stack
   |top after|   VSS   1.69     slice         slices' terminals: 1.694, 1.949, 2.000, 1.725
                       to 2.00  centres
   |top before|  VDD   86.8     slice         slices' terminals: 86.56, 86.69, 86.69, 86.80
                                centres
   |top before|  VDD   31.2     (1490, 23)    south strip at the channel strap x 1,491.64
                                              (30.9 at x 4,440.04)
   |top before|  VDD   27.2     (1491, 907)   north band at the same strap
   |top before|  VSS   66.6     slice         slices' terminals: 66.09, 66.56, 66.54, 66.09
                                centres
   |top before|  VSS   37.0     (4, 19)       south strip at the die's corners (and at
                                              x 5,916)
   ============  ====  =======  ============  ===============================================

Changes
-------

Every change below went in together (commit ``6a6dbed``), and no run
measured one without the others. The drop column gives the drop, before and
after, at the place that a change serves, and the total stands in the last
rows. On the floorplan, ``make top-ir-estimate`` (slices and buffer SRAMs
only) put the drop at the slices' pins at 60.2 mV (VDD) and 46.5 mV (VSS)
with the first grid and 1.08 mV and 1.35 mV with the new one.

No clock buffer was moved, split or resized for IR drop. The slice's tree was
built again by the same script, and the clock changes at the top came from
its ECO for insertion delay and hold. The clock-buffer clusters above read
at most 3.4 mV at the top and 0.85 mV in the slice, under 36% of the limit.

.. list-table:: Slice, |slice before| to |slice after|
   :header-rows: 1
   :widths: 22 26 30 22

   * - Change
     - Before
     - After
     - Drop there (VDD, VSS)
   * - TopMetal1 pins (``flow/cistus_slice/pdn.tcl``)
     - 3.2 um, VDD and VSS 30 um apart (60 um a net), 24 a net, ending 3.56 um inside the edges
     - 10 um, 30.7 um apart (61.4 um a net, a 24th of the slice pitch at the top), 23 VDD and 24 VSS, from edge to edge, VSS first
     - worst cells 0.646, 0.686 to 0.733, 0.849 mV
   * - Via stacks from Metal1 to TopMetal1
     - 8 cuts wide (3.16 um), 1,824 VDD and 1,848 VSS stacks
     - 6 cuts wide (2.34 um), 1,748 VDD and 1,848 VSS stacks
     - the same cells; the busiest stacks carry 48.6 uA (VDD) and 51.5 uA (VSS)
   * - TopVia1 over the SRAMs (Metal5 to TopMetal1)
     - 2,238 VDD and 2,280 VSS vias, 7,956 and 8,136 cuts
     - 2,144 and 2,280 vias, 19,200 and 20,592 cuts
     - SRAM terminals 0.099, 0.108 to 0.054, 0.070 mV
   * - TopMetal1 obstruction in the abstract (``flow/cistus_slice/views.tcl``)
     - over the whole slice
     - none, the pins are the slice's only TopMetal1 shapes
     - none in the slice; it lets the top join the pins
   * - Metal5 over the SRAMs, Metal1 rails
     - 2.4 um every 15 um, 0.44 um
     - unchanged
     -
   * - Clock buffers
     - none changed for IR
     - none changed for IR
     -
   * - Total
     -
     -
     - 0.646, 0.686 to 0.733, 0.849 mV (0.05%, 0.06% to 0.06%, 0.07%)

.. list-table:: Top, |top before| to |top after|
   :header-rows: 1
   :widths: 22 26 30 22

   * - Change
     - Before
     - After
     - Drop there (VDD, VSS)
   * - TopMetal1 straps (``flow/cistus_flc/pdn.tcl``)
     - 2.2 um every 75.6 um a net, over the top's rows only, stopping at the slices' halos
     - 10 um every 61.4 um a net, set on the slices' pins, through the south strip, the channels and the north band
     - south strip 31.2, 37.0 to 2.75, 2.21 mV; north band 27.2, 24.5 to 3.14, 3.39 mV
   * - TopMetal1 joins to the slices' pins (``flow/cistus_flc/pdn_join.tcl``)
     - none, so the slices' current took the two channel straps (55 mA each)
     - 376 (184 VDD, 192 VSS), at both ends of every pin, on the slices' south and north edges
     - slices' terminals 86.8, 66.6 to 2.04, 2.00 mV; largest TopMetal1 current 55 to 9.1 mA (VDD)
   * - TopMetal2 pairs
     - 20 pairs of 10 um straps, 6 um apart, every 59.89 um
     - 19 pairs of 16 um straps, 6 um apart, every 62.75 um
     - largest TopMetal2 current 33.5 to 29.9 mA (VDD)
   * - TopVia2 to the slices' pins
     - 1,344 vias a net, 5 cuts each (6,720 cuts)
     - 1,330 VDD and 1,344 VSS vias, 52,280 and 53,760 cuts
     - slices' terminals, together with the joins
   * - TopVia2 to the top's straps
     - 496 VDD and 516 VSS vias, 2,252 and 2,580 cuts
     - 475 and 480 vias, 19,000 and 19,200 cuts
     - strip and band, together with the straps
   * - Via stacks from Metal1 to TopMetal1
     - 2,662 VDD and 2,641 VSS stacks, 5 cuts wide (the 2.2 um strap)
     - 3,344 and 3,306 stacks, 6 cuts wide (19 VDD and 38 VSS narrower), on rails cut into pieces of about 195 um
     - the top's own cells, together with the straps
   * - Taps, six a rail at x 986.7, 2,960.2 and 4,933.6 um
     - VDD at y 26.78 and 1,164.69 um, VSS at 10.78 and 1,148.69 um
     - VDD at y 34.0 and 1,163.5 um, VSS at 12.0 and 1,141.5 um, the centres of the new outermost pairs
     - in the total
   * - Clock buffers
     - none changed for IR
     - none changed for IR
     -
   * - Total
     -
     -
     - 86.8, 66.6 to 3.14, 3.39 mV (7.23%, 5.55% to 0.26%, 0.28%)

Counts of vias and straps are taken from the sign-off databases of the runs
named (``layout/final.odb``). The currents are the largest single segments in
``ir/VDD.current.csv``.

Both levels together
--------------------

The drops of the two levels add. ``scripts/ir_combined.py`` takes the top's
drop at each placed slice's pins, adds the slice's own worst drop, scales the
sum by 1.25 (static drop is linear in current) and compares it with 2% of
1.2 V (24 mV) on each rail. The top's voltage file lists each slice once a
rail, at the mean of its pin centres. The solver ties the slice's pin shapes
together at that terminal and draws the slice's current there, so that row is
the top's voltage at the slice's pins. The check fails on a file that is
missing, empty or has a line it cannot parse, and on a missing slice.
``make ir-combined`` runs it on the last sign-off folders of both levels, and
``make ir-combined-bad`` shows it rejecting the faulty copies of the fixture
in ``tests/cases/ir_combined_bad/``.

.. table:: Combined drop at 1.25 times the virus power, |top after| with |slice after| (mV)

   ==========  ====  ===========  ===========  =====  ===========  ========
   Slice       Rail  Top at pins  Slice worst  Sum    Times 1.25   Of 24 mV
   ==========  ====  ===========  ===========  =====  ===========  ========
   u_slice0    VDD   1.725        0.733        2.458  3.072        12.8%
   u_slice1    VDD   2.039        0.733        2.772  3.465        14.4%
   u_slice2    VDD   2.009        0.733        2.742  3.427        14.3%
   u_slice3    VDD   1.567        0.733        2.300  2.875        12.0%
   u_slice0    VSS   1.694        0.849        2.543  3.179        13.2%
   u_slice1    VSS   1.949        0.849        2.798  3.498        14.6%
   u_slice2    VSS   2.000        0.849        2.849  3.561        14.8%
   u_slice3    VSS   1.725        0.849        2.574  3.217        13.4%
   ==========  ====  ===========  ===========  =====  ===========  ========

The worst is 3.56 mV (0.30%) on VSS at ``u_slice2``. With the first grid
(|top before| and its slice) the same check fails on every slice and rail,
at up to 109.3 mV (9.1%).

Not covered
-----------

The top takes a slice's pins as one node and the slice takes them as ideal,
so the voltage along a pin, between its joins and its TopVia2 crossings, is in
neither figure and has not been measured. The top's own cells
are held to their 0.8% by sign-off and are not part of the combined check.
The after figures of both levels come from one clean run of ``make signoff``
(run 063), and the before figures from the runs named. The buffer SRAMs moved
together with a new placement of the north band, and no run separates the two
in the comparison with run 058.
