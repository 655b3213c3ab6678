Slice at HEAD_DEPTH 4: build, ECO and sign-off
==============================================

Run 049 built the slice from the RTL of record 049 (``HEAD_DEPTH`` 4, the
new read arbiter) in the taller core (1,445.76 x 861.84 um, die
1,453.44 x 869.40 um), with the SRAM clock pins level with the registers.
After the tree and at global route the flow met setup with its 0.15 ns
margin (+0.112 and +0.152 ns) and hold with 0.05 ns, and detailed routing
ended with no violation.

Sign-off's extraction of that routed database then failed on one net::

   FAIL  parasitics   0 of 3 items passed, 58 s
         fail slow_1p08V_125C: 1 of 28222 loaded nets have no or partial parasitics (unrouted or open?): net35

``net35`` ties the unused B_DIN[31] and BIST pins of ``u_pair0`` low, and
its SPEF shows B_DIN[31] as an island with no resistor to the rest. The
router reported nothing. ``flow/lib/spef_opens.py`` now lists every net
whose pins fall into more than one resistor group, and each level's ECO
routes those nets again. It found ``net35`` here and nothing in the SPEF of
run 048, which was clean.

The base database read -0.20 ns of setup on the merge's output register
paths (98 endpoints against the ECO's 0.1 ns margin) and -0.07 ns of hold at
the SRAM inputs with sign-off's parasitics. The ECO resized 21 cells,
added 23 hold buffers and rerouted 312 nets. A first sign-off of that ECO
(run 049, stopped before DRC) passed setup and hold, but one SRAM read-out
pin drove 66.8 fF against its 64 fF limit. The ECO now puts a
``sg13g2_buf_4`` beside each SRAM output whose net loads it above 85% of the
limit (``cistus::buffer_loaded_outputs`` in ``flow/lib/eco.tcl``). Run 051
repeated the ECO with four such buffers (B_DOUT[23], 27, 28 and 30 of
``u_pair3``).
