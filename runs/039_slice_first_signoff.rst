First sign-off of the routed slice
==================================

The first routed slice with the clock trunk (run 039, routed clean in
19 minutes on 8 threads, no overflow, no router violation, one antenna diode)
went into the full sign-off run. The run was stopped after the timing
checks, because ``make slice-views`` had meanwhile rebuilt the slice from the
tree on: a change to the shared ``flow/lib/clock.tcl`` (procedures added for
the top) is one of the tree's inputs, so the Makefile restarted the stage as
it should, and the database under the running sign-off was replaced. What had
been checked by then passed, except::

    FAIL  electrical   18 of 19 items passed
      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ..., scan_out[3]
    FAIL  slack        39 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.12388 ns, g_channel[0].u_head/head_key[21]$_DFFE_PP_/Q
           to g_channel[2].u_head/head_key[36]$_DFFE_PP_/D; 12 of 6673 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.11805 ns, u_pair3/g_channel[0].g_entry[0].held_record[25]$_DFF_P_/Q
           to u_pair3/u_sram/u_macro/A_DIN[25]; 9 of 6673 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.029206 ns, to u_pair2/u_sram/u_macro/A_DIN[0]; 4 endpoints miss

Lock, design, size, structure, placement, crossings, equivalence, antenna,
grid, routing, coverage, parasitics and corners passed.

Port buffering runs in global placement, while the scan outputs are still
tied low in the RTL, and the chains are stitched afterwards, so the last flop
of each chain drove its port directly. ``flow/cistus_slice/scan.tcl`` now
gives each scan output its own ``sg13g2_buf_2`` after stitching.

Sign-off's extraction (maximum RC at slow, 1.12 times the nominal
capacitance) read the merge loop 0.12 ns worse than the flow's last repair
at global route, and the SRAM data pins 0.17 ns worse in hold. The SRAM's
own hold time at slow is 0.90 ns, of which the early clock covers about
0.5 ns. A first attempt raised ``HOLD_SLACK_MARGIN`` to 0.2 ns for every
endpoint (run 040): it added 2,838 hold buffers after the tree, most
on scan paths, and took utilization to 60.8 %, so it was stopped. The flow's
own SDC now adds 0.15 ns of hold uncertainty at the SRAM clock pins only,
outside the sign-off SDC, and ``SETUP_SLACK_MARGIN`` is 0.15 ns.

Not checked in this run: gate simulation, mutants, power, IR drop, DRC and
LVS.

.. table:: Runs 039 and 040 against the final run 041

   ============================  ==========  ==========  ==========
   Figure                        039         040         041
   ============================  ==========  ==========  ==========
   Stage                         GDS         tree        GDS
                                             (stopped)
   Setup WNS slow (ns)           -0.124 (1)  +0.163 (2)  -0.074 (1)
   Hold WNS slow (ns)            -0.118 (1)              +0.03 (1)
   Hold WNS fast (ns)            -0.029 (1)              passed (1)
   Hold buffers after the tree   198         2,838       429
   Cells                         25,442      27,999      25,747
   Utilization                   55.4 %      60.8 %      56.0 %
   Router violations             0                       0
   ============================  ==========  ==========  ==========

(1) Sign-off, extracted. (2) The flow's repair, placement parasitics.
