Final slice and its ECO
=======================

Run 041 rebuilt the slice with the scan output buffers, a setup margin of
0.15 ns and the SRAM pins' extra hold margin (run 039's record), and routed
clean (no overflow, no router violation, 56.0 % utilization). Its full
sign-off run gave::

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: u_pair1/u_sram/u_macro/B_DOUT[19] 67.62 fF (at most 64)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.073907 ns, g_channel[4].u_head/head_key[1]$_DFF_P_/Q
                       to u_pair2/u_sram/u_macro/B_ADDR[5]; 6 of 6673 endpoints miss, by 0.15 ns in all
    ERROR record       runs/signoff.csv has no row for cistus_slice

Hold passed at both corners, and DRC, LVS, antennas, routing, IR drop
(0.69 mV worst on VDD at the virus window's 59.4 mW), gate simulation,
equivalence and crossings all passed.

``flow/cistus_slice/eco.tcl`` (``make slice-eco``, the flow's ``eco``
variant) then ran on the routed database with sign-off's parasitics:
``repair_design`` (3 buffers), setup repair to 0.03 ns (3 cells resized),
hold repair (11 buffers), incremental global route of the 81 touched nets,
detailed route (0 violations, 4 antenna diodes) and fill, in 10 minutes. Its
full sign-off run (with ``--record``) gave::

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: u_pair1/u_sram/u_macro/B_DOUT[19] 67.93 fF (at most 64)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.066867 ns, g_channel[4].u_head/head_key[1]$_DFF_P_/Q
                       to u_pair2/u_sram/u_macro/B_ADDR[5]; 4 of 6673 endpoints miss, by 0.1586 ns in all

with every other check passing. The ECO's own timer read the B_ADDR paths as
met, because ``repair_timing`` fell back to wire load models for the nets it
changed (EST-0027), and ``repair_design`` did not split the B_DOUT[19] net.

.. table:: Runs 041 and 042, sign-off figures

   ============================  ==========  ==========
   Figure                        041         042 (ECO)
   ============================  ==========  ==========
   Setup WNS slow (ns)           -0.074      -0.067
   Setup TNS slow (ns)           -0.150      -0.159
   Worst hold (ns)               +0.007      +0.007
   Router violations, DRC, LVS   0, pass     0, pass
   Cells                         25,747      25,765
   Utilization                   56.0 %      56.1 %
   ============================  ==========  ==========

Both misses stand in signoff/pending. Not done: a buffer at the B_DOUT[19]
pin and a smaller SRAM clock lead for pair 2, and views from the ECO's
database (the views are from run 041).
