Clock gates beside their registers
==================================

The 93 clock gates come from the RTL's ``cistus_clock_gate`` wrappers. Left
to the global placer, they sat far from the registers they clock: in run
009 a gate lay on average 128 um (worst 305 um, a head queue entry gate with
32 registers) from the centroid of its registers, so each gated branch would
have run the clock that far after the gate. The placer sees the gate pulled
equally by its enable logic and by its registers, and the enable logic of a
head entry sits at the merge.

After global placement the flow now moves each gate to the centroid of the
registers on its output (``cistus::place_clock_gates``) and lets detailed
placement legalize it. On run 012's placement this moved no path into
trouble: the worst gate enable (``GATE``) kept 0.97 ns of slack, the worst
setup slack went from +0.05 to +0.04 ns and the wire length rose by 2 %.

.. table:: Clock gate to the centroid of its registers

   =========================  =========  ==========
   Placement                  Mean (um)  Worst (um)
   =========================  =========  ==========
   Run 012, placer alone      127.8      305.0
   Run 012, gates moved       4.0        19.3
   Run 014, in the flow       12.7       27.2
   =========================  =========  ==========

In the flow the gates move before port buffering, repair and legalization,
which spread them a little more. ``check-floorplan`` reports the figure and
fails above 50 um.

Run 014 also has the core sized for 480,000 um2 (1445.76 x 861.84 um): the
placed cells fill 48.1 % of it, and after the clock tree and repair (run
012) 55.4 %, with setup at -0.001 ns and hold at +0.050 ns, both with
placement parasitics. A global route of run 015 had no overflow (Metal2
44 %, Metal3 57 %). The worst paths of both runs still run from a head
queue's key through the slice merge into its output register, about 40
cells deep::

    Startpoint: g_channel[0].u_head/head_key[11]$_DFF_P_
    Endpoint: u_merge/rec_data[6]$_DFF_PN0_
    -0.004   slack (VIOLATED)                          run 014, placed

    Startpoint: g_channel[1].u_head/head_key[27]$_DFFE_PP_
    Endpoint: u_merge/rec_data[7]$_DFF_PN0_
    -0.001   slack (VIOLATED)                          run 015, after the tree

The ORFS global route of run 015 read -0.560 ns before its repair and
+0.004 ns after it, as expected on this kit (about 0.6 ns worse at global
route than after the tree). The merge is the slice's timing limit, and it is
reported to the RTL.
