Top clock tree and its branches
===============================

The top's ``clk`` has three loads with different goals at the slow corner:
the four slice clock pins at 2.4 ns (the slice adds its own 2.7 ns), the
top's registers at a mean of 5.1 ns, and the two buffer SRAMs about 0.5 ns
ahead of the registers for their write-pin hold. The tree builder balances
only the registers. ``flow/cistus_flc/clock_prepare.tcl`` takes the slice
and SRAM clock pins off the net before it runs, and
``flow/cistus_flc/clock.tcl`` adds three branches from the ``clk`` pin once
it has built the register tree:

- the slice branch, a repeated wire along the south rows of the north band
  to the middle of the slice row, split in two and in two again, so that
  each slice pin ends an equal path of 5.2 mm,
- the register trunk, delay cells beside the pin ahead of the tree's roots,
- the SRAM branch, a repeated wire to the buffer SRAMs' pin edge and one
  ``sg13g2_buf_16`` for the two clock pins of each SRAM.

Each branch gets delay cells at its head from ``cistus::tune_branch``
(``flow/lib/clock.tcl``) until the mean late arrival at its sinks, with the
5% derate, reaches its goal. With repeaters every 300 um the slice pins
were at 3.40 ns late (19 stages), and every 600 um at 2.89 ns, both above
the goal, so the wire now has a ``sg13g2_buf_16`` every 800 um (11 stages),
near the best spacing for the clock wire's resistance and capacitance::

   [INFO FLW-0944] clk_slice_delay: 0 delay cells, mean late arrival 2.608 ns to 2.608 ns, goal 2.520 ns
   [INFO FLW-0944] clk_trunk_delay: 3 delay cells, mean late arrival 4.257 ns to 5.341 ns, goal 5.355 ns
   [INFO FLW-0944] clk_sram_delay: 6 delay cells, mean late arrival 1.781 ns to 4.913 ns, goal 4.830 ns

``make clock-report LEVEL=cistus_flc DB=.../4_cts.odb`` (estimated wires,
slow corner, the slice's figures from its routed database) reads:

.. table:: Clock after the tree (run 031)

   ======================================  ============  =============
   Figure                                  Measured      Target
   ======================================  ============  =============
   Slice clock pins, mean                  2.302 ns      2.4 +-0.1 ns
   Slice clock pins, spread                0.016 ns      0.05 ns
   Top registers, mean                     5.160 ns      5.1 +-0.1 ns
   Top registers, skew                     0.812 ns
   Buffer SRAM clock pins                  -0.377 ns     about -0.5 ns
   Slice registers (slice report)          2.494 to 2.823 ns
   Flat mean, all 15,699 registers         4.972 ns
   Flat skew                               0.812 ns      0.8 ns
   ======================================  ============  =============

The flat skew is the top's own: its earliest registers are the register
file's overflow flags (4.72 ns) and its latest the ``g_queue[0]`` head
entries behind their clock gate (5.53 ns), while the slices' registers lie
between 4.79 and 5.13 ns. The tree builder balances gated and free
branches only coarsely.

Timing repair after the tree reads the SDC again with the tree built. It
first chased the shift-mode enable on the pclk registers (WNS -1.27 ns on
``SCE`` pins under the 7 ns bound between the clocks), which the flow's SDC
now leaves out for setup. With the signed-off func constraints (scan_en
low) the tree's database reads WNS -0.09 ns and TNS -0.24 ns at slow
(``u_stream_out.u_output_gate``, ``g_queue[2].u_queue.u_second_gate``),
+1.75 ns at fast, and hold +0.05 ns at both corners.
