Static IR drop
==============

.. Runs quoted on this page. A later run replaces its name here, and the
   figures in the tables below come from that run's sign-off folder.

.. |slice before| replace:: run 052
.. |slice after| replace:: run 060
.. |top before| replace:: run 056
.. |top after| replace:: run 060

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
own run (59.9 mW in |slice before|, 60.1 mW in |slice after|), 277 mW in all.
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
and 5.55%). Run 060 is a clean run of ``make signoff`` at both levels. Its
slice came out identical to run 058's, layout and voltage files alike. Its top
has the two buffer SRAMs about 750 um apart at the north edge, at x 1,879.68
and 3,330.24 um (run 058 had them 40 um apart, centred). The merge fence, with
the slice queues and the top merge, fills the gap between them at the band's
full height, and the packetizer and the packet buffer logic sit in the band
under each SRAM. The top's rows, in the gap too, are cut into pieces of about
195 um, and the Metal1 rails follow them with 1.92 um between pieces. The rest
of the grid is that of ``6a6dbed``.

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

   Slice, VDD, |slice after|: worst 0.881 mV.

The slice has no Metal5 over its rows, so the current reaches the Metal1
rails only through the via stacks under its TopMetal1 pins. The drop
therefore runs in horizontal bands, and it is worst in cells midway between
two pins of their net, wherever the rows there draw the most. The worst spot
of each rail lies within 13 um of such a midpoint in both runs.

.. table:: Worst spots of the slice (slice coordinates, um)

   ===============  ====  =======  ==========  ===========================================
   Run              Rail  Drop     Where       What
   ===============  ====  =======  ==========  ===========================================
   |slice after|    VDD   0.881    (451, 242)  run encoders of channels 0 and 1, 100 um
                                               above the read-out edge of SRAM 0, midway
                                               between the VDD pins at x 431.3 and 492.7
   |slice after|    VDD   0.777    (220, 499)  run encoders of channels 4 and 5
   |slice after|    VDD   0.717    (727, 438)  slice merge (``u_merge``) at the centre of
                                               the band, with the root clock buffer
                                               ``clkbuf_0_clk`` and ``delaybuf_29_clk``
   |slice after|    VSS   1.170    (628, 586)  head queue of channel 5 with the clock
                                               buffer pair ``clkbuf_5_12_0_clk_regs`` and
                                               ``clkbuf_5_13_0_clk_regs``, 142 um below
                                               SRAM 2's read-out edge, midway between the
                                               VSS pins at x 584.8 and 646.2
   |slice after|    VSS   0.735    (445, 238)  run encoder of channel 1 and its start
                                               clock buffer
   |slice before|   VDD   0.646    (453, 241)  the same encoders, midway between the VDD
                                               pins at x 422.2 and 482.2
   |slice before|   VSS   0.686    (366, 230)  run encoder of channel 0 with
                                               ``clkbuf_5_1_0_clk_regs``, midway between
                                               the VSS pins at x 332.2 and 392.2
   ===============  ====  =======  ==========  ===========================================

The SRAM read-out edges are not among them. The worst cell within 40 um of
a read-out edge reads 0.52 mV on the south edge and 0.37 mV on the north edge
in |slice after|, against 0.88 mV overall, and the SRAMs' own supply
terminals read 0.054 mV (VDD) and 0.070 mV (VSS). The pin edges of the slice
have no rows.

The slice's drop rose with the new grid, by 0.235 mV on VDD and 0.484 mV on
VSS, and stays under an eighth of its limit. The grid was changed for the
top's sake. Its via stacks are 6 cuts wide where the old ones took the full
width of a 3.2 um pin (8 cuts), and the VDD spot rose by 36% in place. On
VSS the pins moved by 1.4 um a pitch, which put channel 5's head queue and its
clock buffer pair midway between two VSS pins.

Top
---

.. figure:: images/cistus_flc_ir_before.png

   Top, VDD, |top before|: worst 86.8 mV, at the slices' terminals.

.. figure:: images/cistus_flc_ir_after.png

   Top, VDD, |top after|: worst 3.42 mV.

Before the change the worst places were the slices themselves. The top's
TopMetal1 straps stopped at the slices' halos, the slices' pins stopped
3.56 um inside their edges, and the outermost TopMetal2 pairs, where the taps
are, lay over the south strip and the north band only. The current of all
four slices therefore reached the pairs over the slices through the two
TopMetal1 straps in the channels at x 1,491.64 and 4,440.04 um, 55 mA each.
The strip and the band at the ends of those two straps came next.

After the change the map is nearly flat. The worst six places on each rail lie
within 0.37 mV (VDD) and 0.63 mV (VSS) of the worst, all in the top's own logic
along the buffer SRAMs' read-out edges (within 25 um) or in the merge fence
between them, where the packet buffer's registers, the hold cells on the SRAM
inputs and the clock tree's largest buffers are densest. The slices' terminals
read less than the top's own cells. The two middle slices, which have the SRAMs
and the fence above them, read 0.2 to 0.5 mV more than the outer two.

Moving the buffer SRAMs apart moved the band's drop with them. In run 058 they
stood on either side of the north edge's centre taps (x 2,960.2 um), which gave
34.2 mA (VDD) and 35.1 mA (VSS). Now the fence stands under those taps, which
give 29.4 mA a rail, and the SRAMs' terminals, about 730 um from them, rose
from 1.65 to 1.83 mV to 2.00 to 2.10 mV (VDD) and from 1.66 and 1.72 mV to 2.04
and 2.07 mV (VSS). Averaged over 200 um columns, the band reads 2.0 to 2.4 mV
under the SRAMs in both runs, and 1.5 to 1.7 mV in the fence, where the SRAMs'
inner halves read 2.0 to 2.1 mV before. The worst spots followed the packet
buffer logic to the new read-out edges, except the worst VDD cell, which is in
the fence.

Each of the top's own worst spots in the table below lies between the end of a
Metal1 rail piece and the piece's first or last via stack, 34 to 53 um from
that stack, so it draws its current from one side only. A piece draws only
through its own stacks, about 14 ohm each from Metal1 to TopMetal1 (four via
levels of six cuts at 20 ohm a cut, and TopVia1). The VSS piece at y 1,024.4 um
under the east SRAM carries 263 uW: the packet buffer's registers, the hold
cells on the SRAM inputs and five clock buffers of 28 to 44 uW, the largest two
at its east end. Its three stacks carry 66 to 84 uA each, against 5 to 9 uA on
the next piece, so its cells read 2.9 to 3.2 mV at the stacks, where the next
piece reads 2.1 mV, and 3.67 mV at the east end. On VDD,
``clkbuf_3_5_2_clk_regs`` draws 87 of its piece's 91 uW, 17 um east of its last
stack, and the cells from it to the piece's end read 3.42 mV against 2.51 mV at
the stack. Run 058's heaviest VSS pieces along the old read-out edges carried
as much (262 and 258 uW) and read 3.09 and 3.12 mV. Run 055, on the same grid
with whole rails and another placement, read 2.74 mV and 2.95 mV, so the cut
rails likely account for part of the rise since then, but no run separates them
from the placement.

.. table:: Worst spots of the top (die coordinates, um; slices span y 30.2 to 899.6)

   ============  ====  =======  ============  ===============================================
   Run           Rail  Drop     Where         What
   ============  ====  =======  ============  ===============================================
   |top after|   VDD   3.421    (3148, 975)   slice 2's queue (``g_queue[2]``) in the merge
                                              fence with ``clkbuf_3_5_2_clk_regs``, 75 um
                                              above slice 2, at the east end of a rail piece,
                                              53 um past its last stack
   |top after|   VDD   3.156    (2369, 1021)  ``clk_sram_trunk_4`` and the packetizer's
                                              write-behind register, 14 um below the
                                              read-out edge of the west buffer SRAM, 50 um
                                              before its rail piece's first stack
   |top after|   VDD   3.145    (3355, 1028)  packet buffer's write and capture clock buffers
                                              (``clkbuf_0_u_packet_buffer.u_write_gate.gated_clk_split2``)
                                              and a read register, 7 um below the read-out
                                              edge of the east buffer SRAM, 46 um before its
                                              rail piece's first stack
   |top after|   VDD   1.54     slice         slices' terminals: 1.701, 2.009, 1.975, 1.542
                       to 2.01  centres       (``u_slice0`` to ``u_slice3``)
   |top after|   VSS   3.668    (3543, 1025)  ``clkbuf_leaf_31_clk``, ``delaybuf_13_clk``
                                              and hold cells on the SRAM inputs, 10 um below
                                              the read-out edge of the east buffer SRAM, at
                                              the east end of a rail piece, 50 um past its
                                              last stack (3.135 mV at (3482, 1024) on the
                                              same piece)
   |top after|   VSS   3.279    (2545, 1024)  packet buffer's write register (``write_beat``)
                                              and hold cells on the SRAM inputs, 11 um below
                                              the read-out edge of the west buffer SRAM,
                                              34 um past its rail piece's last stack
                                              (3.229 mV at (2484, 1024) on the same piece,
                                              with ``clkbuf_3_6_1_clk``)
   |top after|   VSS   3.037    (3756, 1010)  packet buffer's capture clock
                                              (``clkbuf_0_u_packet_buffer.capture_clk_split3``)
                                              and read registers, 25 um below the read-out
                                              edge of the east buffer SRAM, 45 um before its
                                              rail piece's first stack
   |top after|   VSS   1.67     slice         slices' terminals: 1.670, 1.919, 1.967, 1.697
                       to 1.97  centres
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
at most 3.7 mV at the top and 1.2 mV in the slice, under 39% of the limit.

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
     - worst cells 0.646, 0.686 to 0.881, 1.170 mV
   * - Via stacks from Metal1 to TopMetal1
     - 8 cuts wide (3.16 um), 1,824 VDD and 1,848 VSS stacks
     - 6 cuts wide (2.34 um), 1,748 VDD and 1,848 VSS stacks
     - the same cells; the VDD spot rose 37% in place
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
     - 0.646, 0.686 to 0.881, 1.170 mV (0.05%, 0.06% to 0.07%, 0.10%)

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
     - south strip 31.2, 37.0 to 2.40, 2.23 mV; north band 27.2, 24.5 to 3.42, 3.67 mV
   * - TopMetal1 joins to the slices' pins (``flow/cistus_flc/pdn_join.tcl``)
     - none, so the slices' current took the two channel straps (55 mA each)
     - 376 (184 VDD, 192 VSS), at both ends of every pin, on the slices' south and north edges
     - slices' terminals 86.8, 66.6 to 2.01, 1.97 mV; largest TopMetal1 current 55 to 9.0 mA (VDD)
   * - TopMetal2 pairs
     - 20 pairs of 10 um straps, 6 um apart, every 59.89 um
     - 19 pairs of 16 um straps, 6 um apart, every 62.75 um
     - largest TopMetal2 current 33.5 to 29.5 mA (VDD)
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
     - 86.8, 66.6 to 3.42, 3.67 mV (7.23%, 5.55% to 0.29%, 0.31%)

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
   u_slice0    VDD   1.701        0.881        2.582  3.227        13.4%
   u_slice1    VDD   2.009        0.881        2.890  3.612        15.1%
   u_slice2    VDD   1.975        0.881        2.856  3.570        14.9%
   u_slice3    VDD   1.542        0.881        2.423  3.029        12.6%
   u_slice0    VSS   1.670        1.170        2.840  3.550        14.8%
   u_slice1    VSS   1.919        1.170        3.089  3.861        16.1%
   u_slice2    VSS   1.967        1.170        3.137  3.921        16.3%
   u_slice3    VSS   1.697        1.170        2.867  3.584        14.9%
   ==========  ====  ===========  ===========  =====  ===========  ========

The worst is 3.92 mV (0.33%) on VSS at ``u_slice2``. With the first grid
(|top before| and its slice) the same check fails on every slice and rail,
at up to 109.3 mV (9.1%).

Not covered
-----------

The top takes a slice's pins as one node and the slice takes them as ideal,
so the voltage along a pin, between its joins and its TopVia2 crossings, is in
neither figure and has not been measured. The top's own cells
are held to their 0.8% by sign-off and are not part of the combined check.
The after figures of both levels come from one clean run of ``make signoff``
(run 060, whose slice equals run 058's), and the before figures from the runs
named. The buffer SRAMs moved together with a new placement of the north band,
and no run separates the two in the comparison with run 058.
