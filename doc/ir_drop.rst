Static IR drop
==============

.. Runs quoted on this page. A later run replaces its name here, and the
   figures in the tables below come from that run's sign-off folder.

.. |slice before| replace:: run 052
.. |slice after| replace:: run 066
.. |top before| replace:: run 056
.. |top after| replace:: run 066

Both levels draw their supply from TopMetal1 down to the Metal1 rails. A
slice exports its TopMetal1 straps as its supply pins, and the top continues
those straps over its own rows and carries the current along the die on
TopMetal2 pairs from six taps a rail (the specification, Power grid). The
limit is the specification's: 2% a rail at 1.25 times the virus workload's
power, shared between the levels, so each level is signed off at 0.8% of
1.2 V (9.6 mV) at the virus workload's own power.

Sign-off's ``ir`` check solves each net over the virus window. The slice is
fed at its TopMetal1 pins, which it takes as ideal. The top is fed at its
six taps a rail, over a 16 um square at the die edge on each, and counts each
slice as one block at the power of the slice's own run (59.9 mW in
|slice before|, 54.1 mW in |slice after|), 253 mW in all in |top after|.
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

Run 067, which adds the antenna diodes at the macro pins
(``runs/067_antenna_diodes.rst``) on the same grid and taps, reads the top at
4.29 mV VDD (0.36%, ``clk_sram_trunk_4``) and 4.88 mV VSS (0.41%,
``hold11156``) at 253.0 mW, and the slice at 0.51 mV VDD and 0.46 mV VSS at
54.1 mW. The top's worst spots and the slice's worst VDD spot lie within
15 um of run 066's; the slice's worst VSS spot is now at
``clkbuf_2_3_0_clk`` (1063, 419). The maps and tables below stay those of
run 066.

Run 054 was the top's first sign-off on the first grid (7.24% and 5.55%). Its
current table gave the cause, but its voltage files were not kept, so the top
before the change is shown with run 056, a clean build of the same grid (7.23%
and 5.55%). Run 066 is a clean run of ``make signoff`` of ``5e7e048`` at
both levels. Its slice is that of release 1.2, whose area recovery builds the
clock tree from ``sg13g2_buf_8`` above leaf clusters of ``sg13g2_buf_4`` and
shares the tie cells, on the grid of run 063 with the same via and strap
counts. Its top has the two buffer SRAMs about 750 um apart at the north edge,
at x 1,879.68 and 3,330.24 um. The merge fence, with the slice queues and the
top merge, fills the gap between them at the band's full height, and the
packetizer and the packet buffer logic sit in the band under each SRAM. The
top's rows, in the gap too, are cut into pieces of about 195 um, and the Metal1
rails follow them with 1.92 um between pieces. The rest of the grid is that of
``6a6dbed``, with the supply taps of ``8b940d1`` at the die edge (below). The
top's cells were placed and its clock tree built again around the new slice.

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

   Slice, VDD, |slice after|: worst 0.512 mV.

The slice has no Metal5 over its rows, so the current reaches the Metal1 rails
only through the via stacks under its TopMetal1 pins. The drop therefore runs
in horizontal bands. A stack has four via levels of six cuts at 20 ohm a cut
and six TopVia1 cuts at 4 ohm, about 14 ohm in all, so most of a cell's drop
is already there at the stacks of its rail, and the rail adds less on the way
to the midpoint between two pins. The worst VDD spot of |slice after| lies on
the rail whose stacks carry the most, 33.1 and 30.9 uA at the VDD pins at
x 124.3 and 185.7 um, the busiest and the third busiest of the slice's 1,748
VDD stacks (median 9.1 uA). The cells beside those two stacks read 0.47 and
0.44 mV, and the worst cell, 4 um from the midpoint, reads 0.512 mV. The rows
there hold the run encoder of channel 5 and two leaf buffers of the clock
tree, 102 uW within 15 um. The worst VSS spot is in the same cluster, 8 um from
the VSS pin at x 155.0 um, whose stack on that rail carries 29.7 uA (median
8.3 uA). The worst spots of |slice before| lie within 13 um of a midpoint.

.. table:: Worst spots of the slice (slice coordinates, um)

   ===============  ====  =======  ===========  ===========================================
   Run              Rail  Drop     Where        What
   ===============  ====  =======  ===========  ===========================================
   |slice after|    VDD   0.512    (150, 484)   run encoder of channel 5 with the leaf
                                                clock buffers ``clkbuf_leaf_34_clk_regs``
                                                and ``clkbuf_leaf_2_clk`` (13 and 16 uW),
                                                midway between the VDD pins at x 124.3
                                                and 185.7
   |slice after|    VDD   0.500    (1084, 166)  read counters of pair 1 (channels 2 and 3)
                                                with ``clkbuf_1_1_0_u_pair1/read_clk``,
                                                25 um above the read-out edge of SRAM 1,
                                                8 um from the midpoint of the VDD pins at
                                                x 1,045.3 and 1,106.7
   |slice after|    VDD   0.486    (190, 628)   write staging of pair 2 (channels 4 and 5)
                                                with ``clkbuf_5_10_0_clk_regs`` (18 uW),
                                                4 um east of the VDD pin at x 185.7
   |slice after|    VSS   0.454    (147, 488)   the cluster of the worst VDD spot, 8 um
                                                west of the VSS pin at x 155.0
   |slice after|    VSS   0.452    (197, 518)   head queue and run encoder of channel 4
                                                with ``clkbuf_leaf_35_clk_regs`` (13 uW),
                                                11 um from the midpoint of the VSS pins
                                                at x 155.0 and 216.4
   |slice after|    VSS   0.448    (676, 564)   slice merge (``u_merge``) with
                                                ``clkbuf_3_1_0_u_merge/output_clk`` and
                                                ``clkbuf_4_3__f_u_merge/output_clk``,
                                                midway between the VSS pins at x 646.2
                                                and 707.6
   |slice before|   VDD   0.646    (453, 241)   run encoders of channels 0 and 1, midway
                                                between the VDD pins at x 422.2 and 482.2
   |slice before|   VSS   0.686    (366, 230)   run encoder of channel 0 with
                                                ``clkbuf_5_1_0_clk_regs``, midway between
                                                the VSS pins at x 332.2 and 392.2
   ===============  ====  =======  ===========  ===========================================

Within 40 um of an SRAM read-out edge the worst cells of |slice after| read
0.500 mV (VDD, the second spot above) and 0.352 mV (VSS) on the south edge,
and 0.348 and 0.386 mV on the north edge. The SRAMs' own supply terminals read
0.054 mV (VDD) and 0.070 mV (VSS). The pin edges of the slice have no rows.

The slice's worst drop is 0.134 mV (VDD) and 0.232 mV (VSS) below
|slice before|. The grid was changed for the top's sake. Its via stacks are 6
cuts wide where the old ones took the full width of a 3.2 um pin (8 cuts), and
run 060, the last slice before the fall-through, read 36% more than
|slice before| at the VDD spot of both (0.881 mV).

The area recovery of release 1.2 left the grid as it was and changed the
clock tree, the tie cells and the placement. The slice draws 54.1 mW instead
of 61.1 mW in run 063, 6.3 mW of it in the clock tree (13.3 mW in run 063).
Its mean drop fell from 0.200 to 0.144 mV (VDD) and from 0.197 to 0.141 mV
(VSS), the busiest stacks from 48.6 to 33.1 uA (VDD) and from 51.5 to
30.5 uA (VSS), and the worst cells from 0.733 to 0.512 mV and from 0.849 to
0.454 mV. Run 063's worst VDD spot held ``clkbuf_2_0_0_clk`` and
``clkbuf_2_1_0_clk`` at 47 and 49 uW. They are now ``sg13g2_buf_4`` cells of
18 and 20 uW, and that place reads 0.39 mV. Run 063's worst VSS spot reads
0.33 mV.

Top
---

.. figure:: images/cistus_flc_ir_before.png

   Top, VDD, |top before|: worst 86.8 mV, at the slices' terminals.

.. figure:: images/cistus_flc_ir_after.png

   Top, VDD, |top after|: worst 3.89 mV.

Before the change the worst places were the slices themselves. The top's
TopMetal1 straps stopped at the slices' halos, the slices' pins stopped
3.56 um inside their edges, and the outermost TopMetal2 pairs, where the taps
are, lay over the south strip and the north band only. The current of all
four slices therefore reached the pairs over the slices through the two
TopMetal1 straps in the channels at x 1,491.64 and 4,440.04 um, 55 mA each.
The strip and the band at the ends of those two straps came next.

After the change the map is nearly flat. The top's own cells read 1.0 to
3.89 mV on VDD (2.54 mV on average) and 1.0 to 4.71 mV on VSS (2.56 mV). The
worst six places of each rail, 100 um apart or more, lie in the band between
x 2,170 and 3,700 um, under the buffer SRAMs or in the merge fence between
them, where the packet buffer's registers, the hold cells on the SRAM inputs
and clusters of the tree's ``sg13g2_buf_16`` stand. On VDD they lie within
0.24 mV of the worst. On VSS one rail stands out, at y 1,024.4 um under the
west SRAM, whose two east pieces read 4.20 and 4.71 mV, while no other place
reads more than 3.93 mV. The slices' terminals read 2.36
to 3.07 mV, less than the top's worst cells. On VDD the two middle slices, with
the SRAMs and the fence above them, read 0.2 to 0.5 mV more than the outer two,
and on VSS the slices read 2.80, 3.07, 2.70 and 2.36 mV from west to east.

The taps at the die edge raised the top's drop. Run 063, fed at points on the
outermost straps, read 3.14 mV (VDD) and 3.39 mV (VSS) at 281 mW (0.26% and
0.28%), with the slices' terminals at up to 2.04 and 2.00 mV. |top after|
reads 3.89 and 4.71 mV at 253 mW (0.32% and 0.39%, 41% and 49% of the 9.6 mV
limit), and the slices' terminals rose by 0.6 to 1.1 mV, to up to 2.91 and
3.07 mV, although each slice now draws 54.1 mW instead of 61.1 mW and the
top's own cells draw 36.7 mW, about as before. The buffer SRAMs' terminals,
under the band's TopMetal1, rose from 2.03 to 2.13 mV to 2.79 to 3.04 mV (VDD)
and from 2.07 and 2.11 mV to 2.80 and 3.16 mV (VSS).

Each tap of the inner rail (VDD on the south edge, VSS on the north edge)
carries its whole current from the die edge through the gap in the outer
strap to its own strap, where run 063 fed the strap itself. The south VDD taps
carry 48.3, 49.6 and 50.5 mA, the largest TopMetal2 currents of the net, and
at 0.0145 ohm a square the 18 um of tap between the source and the strap's
centre line drop about 0.8 mV. The north VSS taps carry 29.2, 31.8
and 25.0 mA. Each tap of the outer rail feeds its strap one way only, because
the gap for the neighbouring tap ends that piece of strap 19 um from it. The
south VSS taps send 41.5, 38.7 and 36.9 mA east in one segment each (41.5 mA
is the largest TopMetal2 current of VSS), the third with 7.9 mA more down into
TopMetal1, and the north VDD taps send 20.7, 23.0 and 18.9 mA west. The piece
of each outer strap that has no tap (VSS on the south edge west of
x 953.7 um, VDD on the north edge east of x 4,966.6 um) carries under 0.6 mA.
The south taps carry 70% of the 211 mA on VDD and 59% on VSS.

The top's own worst cells sit on the rail pieces that draw the most. A piece
draws only through its own stacks, about 14 ohm each from Metal1 to TopMetal1
(four via levels of six cuts at 20 ohm a cut, and TopVia1). The pieces in the
table below carry 150 to 300 uW, and their busiest stacks 54 to 112 uA, where
the median stack of the top carries under 2 uA. That puts 0.8 to 1.6 mV in the
stacks and leaves about 2.8 to 3.2 mV for the TopMetal1 above them, in line
with the buffer SRAMs' terminals. The VSS piece at y 1,024.4 um under the west
SRAM carries 301 uW (252 uW in run 063, where it held the worst VSS cell too).
Its three stacks carry 59, 81 and 112 uA, the
last the busiest of the top, so its cells read 3.9 to 4.6 mV at the stacks and
4.71 mV at the east end, 47 um past the last stack, where the next piece begins
1.92 um away at 3.52 mV. The worst VDD cell is at the west end of a piece along
the same edge, 44 um before its first stack, and reads 0.25 mV more than the
cells at the stacks (3.63 mV). In the fence, the piece of the second VDD spot
reads 3.86 to 3.89 mV along its whole length, since its three stacks carry 67
to 72 uA.

.. table:: Worst spots of the top (die coordinates, um; slices span y 30.2 to 899.6)

   ============  ====  =======  ============  ===============================================
   Run           Rail  Drop     Where         What
   ============  ====  =======  ============  ===============================================
   |top after|   VDD   3.887    (2374, 1020)  ``clk_sram_trunk_4`` and
                                              ``clkbuf_0_u_packetizer.held_clk`` (36 and
                                              35 uW) with hold cells on the SRAM inputs,
                                              15 um below the read-out edge of the west
                                              buffer SRAM, at the west end of a rail
                                              piece of 221 uW, 44 um before its first
                                              stack
   |top after|   VDD   3.885    (3235, 1051)  slice queues 2 and 3 (``g_queue[2]``,
                                              ``g_queue[3]``) in the merge fence with
                                              five clock buffers of 29 to 55 uW
                                              (``clkbuf_3_6_2_clk`` the largest), on a
                                              rail piece of 249 uW whose stacks carry 67
                                              to 72 uA
   |top after|   VDD   3.790    (3696, 998)   packet buffer's read register
                                              (``read_beat``) and the packetizer's held
                                              record with five clock buffers of 24 to
                                              31 uW, 36 um below the read-out edge of
                                              the east buffer SRAM, on a rail piece of
                                              190 uW
   |top after|   VDD   2.40     slice         slices' terminals: 2.399, 2.746, 2.911, 2.536
                       to 2.91  centres       (``u_slice0`` to ``u_slice3``)
   |top after|   VSS   4.710    (2559, 1024)  ``clkbuf_0_u_packet_buffer.u_write_gate.``
                                              ``gated_clk_split1``,
                                              ``clkbuf_0_u_packetizer.held_clk_split1``
                                              and ``clkbuf_1_1_3_clk`` (37, 36 and 31 uW)
                                              with the packet buffer's write register
                                              (``write_beat``) and hold cells on the
                                              SRAM inputs, 10 um below the read-out edge
                                              of the west buffer SRAM, at the east end
                                              of a rail piece of 301 uW, 47 um past its
                                              last stack
   |top after|   VSS   3.931    (2216, 911)   three buffers of the slices' clock trunk
                                              (``clk_slice_trunk_3``,
                                              ``clk_slice_half0_0`` and
                                              ``clk_slice1_0``, 31 to 41 uW), 11 um above
                                              ``u_slice1``, 12 um from a stack of 54 uA
   |top after|   VSS   3.923    (2231, 1002)  packet buffer's address registers with four
                                              clock buffers of 22 to 29 uW, 33 um below
                                              the read-out edge of the west buffer SRAM,
                                              on a rail piece of 194 uW whose stacks carry
                                              49 to 57 uA
   |top after|   VSS   2.36     slice         slices' terminals: 2.798, 3.071, 2.696, 2.362
                       to 3.07  centres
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

Every change below but the top's supply taps went in together (commit
``6a6dbed``), and no run measured one of them without the others. Run 063 had
them all, with the sources still as points on the straps, and the taps
(``8b940d1``) followed in |top after| together with a new placement of the
top. The drop column gives the drop, before and after, at the place that a
change serves, and the total stands in the last rows. On the floorplan,
``make top-ir-estimate`` (slices and buffer SRAMs only) put the drop at the
slices' pins at 60.2 mV (VDD) and 46.5 mV (VSS) with the first grid and
1.08 mV and 1.35 mV with the new one and the sources as points.

No clock buffer was moved, split or resized for IR drop. The slice's tree of
release 1.2 takes ``sg13g2_buf_8`` and ``sg13g2_buf_4`` to save area, where
run 063's took ``sg13g2_buf_16`` throughout. The top's tree was built again
around the new slice, and its other clock changes came from its ECO for
insertion delay and hold. The clock-buffer clusters above read at most
4.71 mV at the top and 0.51 mV in the slice, under half of the limit.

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
     - worst cells 0.646, 0.686 to 0.512, 0.454 mV
   * - Via stacks from Metal1 to TopMetal1
     - 8 cuts wide (3.16 um), 1,824 VDD and 1,848 VSS stacks
     - 6 cuts wide (2.34 um), 1,748 VDD and 1,848 VSS stacks
     - the same cells; the busiest stacks carry 33.1 uA (VDD) and 30.5 uA (VSS)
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
     - none changed for IR (the tree takes ``sg13g2_buf_8`` above ``sg13g2_buf_4`` leaves for area)
     -
   * - Total
     -
     -
     - 0.646, 0.686 to 0.512, 0.454 mV (0.05%, 0.06% to 0.04%, 0.04%)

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
     - south strip 31.2, 37.0 to 3.52, 3.43 mV; north band 27.2, 24.5 to 3.89, 4.71 mV
   * - TopMetal1 joins to the slices' pins (``flow/cistus_flc/pdn_join.tcl``)
     - none, so the slices' current took the two channel straps (55 mA each)
     - 376 (184 VDD, 192 VSS), at both ends of every pin, on the slices' south and north edges
     - slices' terminals 86.8, 66.6 to 2.91, 3.07 mV; largest TopMetal1 current 55 to 8.3 mA (VDD)
   * - TopMetal2 pairs
     - 20 pairs of 10 um straps, 6 um apart, every 59.89 um
     - 19 pairs of 16 um straps, 6 um apart, every 62.75 um, the outer strap of each edge in four pieces (taps below)
     - largest TopMetal2 current on the straps 33.5 to 28.5 mA (VDD)
   * - TopVia2 to the slices' pins
     - 1,344 vias a net, 5 cuts each (6,720 cuts)
     - 1,330 VDD and 1,344 VSS vias, 52,280 and 53,760 cuts
     - slices' terminals, together with the joins
   * - TopVia2 to the top's straps
     - 496 VDD and 516 VSS vias, 2,252 and 2,580 cuts
     - 472 and 477 vias, 18,880 and 19,080 cuts
     - strip and band, together with the straps
   * - Via stacks from Metal1 to TopMetal1
     - 2,662 VDD and 2,641 VSS stacks, 5 cuts wide (the 2.2 um strap)
     - 3,344 and 3,306 stacks, 6 cuts wide (19 VDD and 38 VSS narrower), on rails cut into pieces of about 195 um
     - the top's own cells, together with the straps
   * - Supply taps, six a rail (``flow/cistus_flc/pdn_taps.tcl``)
     - points on the outermost straps at x 986.7, 2,960.2 and 4,933.6 um, VDD at y 26.78 and 1,164.69 um and VSS at 10.78 and 1,148.69 um (34.0 and 1,163.5 um, 12.0 and 1,141.5 um on the new pairs of run 063), where the chip could not reach the inner rail
     - 16 um TopMetal2 shapes from the die edge across their rail's outermost strap, on both edges, VDD at x 958.7 to 974.7, 2,932.2 to 2,948.2 and 4,905.6 to 4,921.6 um, VSS at x 998.7 to 1,014.7, 2,972.2 to 2,988.2 and 4,945.6 to 4,961.6 um, the outer strap (VSS south, VDD north) cut 5 um clear of each tap of the inner rail, sources on the taps at y 2.0 and 1,173.58 um
     - run 063 to |top after|: 3.14, 3.39 to 3.89, 4.71 mV; south VDD taps 48.3 to 50.5 mA, south VSS taps 36.9 to 41.5 mA
   * - Clock buffers
     - none changed for IR
     - none changed for IR
     -
   * - Total
     -
     -
     - 86.8, 66.6 to 3.89, 4.71 mV (7.23%, 5.55% to 0.32%, 0.39%)

Counts of vias and straps are taken from the sign-off databases of the runs
named (``layout/final.odb``). The currents are single segments of
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, the largest of the net
where no tap is named.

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
   u_slice0    VDD   2.399        0.512        2.911  3.639        15.2%
   u_slice1    VDD   2.746        0.512        3.258  4.072        17.0%
   u_slice2    VDD   2.911        0.512        3.423  4.279        17.8%
   u_slice3    VDD   2.536        0.512        3.048  3.810        15.9%
   u_slice0    VSS   2.798        0.454        3.252  4.065        16.9%
   u_slice1    VSS   3.071        0.454        3.525  4.406        18.4%
   u_slice2    VSS   2.696        0.454        3.150  3.938        16.4%
   u_slice3    VSS   2.362        0.454        2.816  3.520        14.7%
   ==========  ====  ===========  ===========  =====  ===========  ========

The worst is 4.41 mV (0.37%) on VSS at ``u_slice1``, against 3.56 mV (0.30%)
in run 063 before the taps. With the first grid (|top before| and its slice)
the same check fails on every slice and rail, at up to 109.3 mV (9.1%).

Not covered
-----------

The top takes a slice's pins as one node and the slice takes them as ideal,
so the voltage along a pin, between its joins and its TopVia2 crossings, is in
neither figure and has not been measured. The top's own cells
are held to their 0.8% by sign-off and are not part of the combined check.
The after figures of both levels come from one clean run of ``make signoff``
(run 066), and the before figures from the runs named. The top's taps came
with a new placement of its cells and a slice that draws less, and no run
separates them. Run 066's top left four signal nets without wires (``clk``
at the input of ``clk_sram_delay_5``, two nets of the slices' clock delay
chain and ``scan_in[17]``), so its routing, LVS and parasitics checks failed.
Run 066b, the signed-off top, is the same placement with those nets routed,
and its ``ir`` check reads the same drops (3.89 mV on VDD, 4.71 mV on VSS at
253.2 mW) and ``make ir-combined`` the same 4.41 mV. Its voltage files differ
from run 066's by at most 4 uV at any instance, so the tables and maps on
this page, read from run 066's files, hold for run 066b to that figure.
