Top register tree balanced by splitting clock gates
===================================================

The routed top of run 036 spread its own registers' clock arrivals over
4.16 to 5.15 ns at sign-off (flat skew 0.99 ns against 0.8). With placement
estimates the tree of run 035 already spread them over 4.96 to 5.81 ns. The
late registers were all behind clock gates, the early ones on free leaves.

Three trials on the same placement (scratch build, slice views of the
routed slice before its ECO, estimated wires, slow corner) looked at
``flow/cistus_flc/clock.tcl`` after the tree:

1. Delay cells ahead of every leaf buffer whose registers arrived more than
   0.47 ns before the latest (``cistus::delay_early_leaves``, 101 of 667
   leaves). The spread fell to 5.20 to 5.69 ns, but the stream output gate
   then missed its enable setup by 1.03 ns.
2. The same with the registers behind a clock gate taken as one group, whose
   delay goes ahead of the gate's clock pin. Still -0.76 ns at
   ``u_stream_out.u_output_gate.u_gate/GATE``::

      u_stream_out.u_output_gate.u_gate/GATE (sg13g2_slgcp_1)   10.26   11.02   -0.75 (VIOLATED)

   The gate drives 70 registers along the north edge. The tree builder gave
   its subtree nine levels, so the gate's own clock came 2.06 ns before its
   registers, and the enable from ``stream_ready`` (3.65 ns outside) had to
   arrive that much earlier.
3. Every gate split to 16 registers at most, in order of x, before the gates
   are placed at their registers (``cistus::split_clock_gates``, 117 gates
   added to the 61). The tree builder then balanced the gated and free
   branches by itself, and only 6 of 212 groups needed delay cells.

.. table:: Top after the clock tree, estimated wires, slow corner

   ================================  ===========  ===========  ===========
   Figure                            Run 035      Trial 2      Trial 3
   ================================  ===========  ===========  ===========
   Top registers, earliest (ns)      4.96         5.20         5.13
   Top registers, latest (ns)        5.81         5.75         5.61
   Setup WNS after repair (ns)       -0.09        -0.76        +0.01
   Hold WNS after repair (ns)        not read     +0.04        +0.05
   Clock gates                       61           61           178
   ================================  ===========  ===========  ===========

Trial 3 is the flow from here on. The branches to the slices and the buffer
SRAMs are still tuned on estimated wires, which run 036 found about 0.4 ns
slow on the long Metal5 branches, so ``flow/cistus_flc/eco.tcl`` retunes
their heads on the routed database with sign-off's parasitics.

A fourth attempt, ``repair_design -buffer_gain 4.0`` after global placement
for the high-fanout nets, stopped with a segmentation fault in the resizer's
early sizing and was dropped.
