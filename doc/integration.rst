Integration notes
=================

cistus-FLC is delivered as one hard block, ``cistus_flc``, of
5,920.32 x 1,175.58 um. It contains four placements of the
hardened slice ``cistus_slice`` and two buffer SRAMs of its own, 18
RM_IHPSG13_2P_256x32_c2_bm_bist in all. The chip sees only ``cistus_flc``. The
slice's views are delivered as well, for the chip's own sign-off of the
hierarchy. The functions of all ports, the registers and the reset behaviour
are in `interface`_.

The design is not signed off yet. Measured area, timing, power, IR drop and
scan chain lengths are in runs/ and in the README, and whatever is still
missed is listed in signoff/pending with its figure.

Views
-----

The Makefile builds every view from a clean checkout.

.. table:: Hand-off views

   ===============  ==========================================================
   View             Content
   ===============  ==========================================================
   GDS              ``cistus_flc`` with the slices and SRAMs, and
                    ``cistus_slice`` alone
   LEF              abstract of each level, with pins, obstructions and the
                    supply pins
   Liberty          timing model of each level at slow (1.08 V, 125 C),
                    typical (1.20 V, 25 C) and fast (1.32 V, -40 C), one file
                    a corner, in ``func``
   netlist          Verilog of each level after scan stitching
   SPEF             parasitics of each level at each corner
   SDC              ``func`` and ``shift``, one file a mode and level
   ===============  ==========================================================

The SRAM has no fast Liberty at -40 C, so fast-corner timing uses the kit's
fast SRAM view at -55 C together with the standard cells at -40 C.

Ports
-----

Delays outside the block count from the mean arrival of the clock at the
block's registers, 5.1 ns after the ``clk`` pin at slow (see `Clocks`_). The
minimum delay outside is 0 ns on every timed port. The constraints assume an
``sg13g2_buf_4`` driving each input and 10 fF on each output, 20 fF on the
stream.

.. table:: Top ports in ``func``

   ===============================  =====  ======  ================  =================
   Ports                            Dir    Clock   Outside           Pins
   ===============================  =====  ======  ================  =================
   ``cmp_fail``, ``cmp_mask``       in     clk     3.3 ns            south, under each
                                                                     slice, in channel
                                                                     order
   ``cycle_valid``,                 in     clk     3.3 ns            south, between
   ``cycle_count``                                                   slices 1 and 2
   ``stream_valid``,                out    clk     3.65 ns           north, centre
   ``stream_data``
   ``stream_ready``                 in     clk     3.65 ns           north, centre
   ``apb_*``                        both   pclk    8 ns              west
   ``scan_in``, ``scan_out``        both   clk,    25% of the        west
                                           pclk    period
   ``clk``, ``pclk``                in                               west
   ``rst_n``, ``presetn``           in     none                      west
   ``test_mode``, ``scan_en``       in     static                    west
   ===============================  =====  ======  ================  =================

In ``shift`` every port has 10 ns outside at the 40 ns period. No pin is on
the east edge.

Clocks
------

``clk`` runs at 137 MHz (7.299 ns) and ``pclk`` at 50 MHz (20 ns). They are
asynchronous, and every crossing inside the block is synchronized. In
``shift`` both run at 25 MHz.

The mean insertion delay of ``clk`` at slow is 5.1 ns from the pin to every
register, chosen to balance the block with the channel formatters, and the
skew across all registers is at most 0.8 ns. The chip's clock to the
formatters should be built to the same insertion. ``pclk`` has no insertion
target.

Resets and test control
-----------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, assert asynchronously and are released inside the block
through two-flop synchronizers, so they need no timing against the clocks in
``func``. Each must stay low for at least 80 ns (four ``pclk`` periods), and
either may be applied alone.

``test_mode`` and ``scan_en`` must be low in operation. In ``shift`` both are
high. ``test_mode`` bypasses the two reset synchronizers, so the tester drives
the resets directly, and ``scan_en`` opens every clock gate and turns off the
SRAM ports.

Scan
----

The block has 20 scan chains without compression. Each chain holds registers
of one clock only, so there are no lockup latches.

.. table:: Scan chains

   ===========  ==============================================
   Chains       Registers
   ===========  ==============================================
   0 to 15      slice s chain j is chain 4s + j
   16 to 18     the top's ``clk`` registers
   19           the top's ``pclk`` registers
   ===========  ==============================================

Each ``scan_out`` leaves through an AND with ``scan_en``, so that all twenty
stay low in operation. The registers of the two reset synchronizers are the
only ones left off the chains. The SRAMs are not tested through scan, and their BIST ports are tied
off inside the block.

Power
-----

The block has one supply and one ground (VDD and VSS). Both are brought in on
TopMetal2 at six taps a rail, three on the north edge and three on the south
edge, where the chip's core rails come down from the pad ring: on the
outermost TopMetal2 pairs at x 986.7, 2,960.2 and 4,933.6 um, VSS at y 12.0
and 1,141.5 um and VDD at y 34.0 and 1,163.5 um from the block's origin. The
straps there are 16 um wide. TopMetal2 is
used only for power, and signals inside the block stay on TopMetal1 and
below, so the chip should route nothing over the block. Chip straps that meet
the taps keep 5 um from any parallel TopMetal2 line where either is wider than
5 um and they run side by side for more than 50 um.

The static IR drop of the block is held to 2% a rail at 1.25 times the power
of its virus workload, shared as 0.8% a level between the slice and the top (1.6% in all).
The drop from the pad ring to the taps is the chip's and is not included.
The virus workload's power is reported in runs/.

.. _interface: interface.rst
