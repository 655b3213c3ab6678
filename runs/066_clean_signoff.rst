Clean make signoff with the supply taps at the die edge
=======================================================

Run 066
-------

``make signoff`` of commit ``5e7e048`` on a fresh clone with ``HOME``
unset (``NUM_CORES=12 SIGNOFF_CORES=6``), 12:36 to 15:40 (184 min, the
slice's build beside an unrelated top floorplan and a top route of three
threads for its first 60 minutes). The commit has the supply taps of
``runs/066_supply_taps.rst``, the scan inputs' hold margin in the top's
flow SDC and the top ECO that repairs setup on its extraction below
0.02 ns (``936d7b7``). Twelve of the 14 steps pass::

   slice_build    65 min   pass       top_signoff  19 min   FAIL
   slice_signoff  19 min   pass       own checks   11 min   pass, but
   top_build      90 min   pass                             flat_timing FAIL

The slice is the slice of run 065, cell for cell (its abstract, Liberty and
netlist are byte for byte those of a build of ``9f83e5e`` the same day), and
its sign-off and ``signoff run --release`` say SIGNOFF PASS (29 and 30
checks): setup +0.075 ns, hold +0.028 ns at fast, 54.1 mW, 0.51 mV.

The top's sign-off fails routing, LVS and parasitics on four nets without
wires, and slack on a pending row that nothing fails under any more::

   opens: 4 of 18486 signal nets open: clk (clk_sram_delay_5/A on Metal1 at
   105.627 954.660 um does not reach port clk), scan_in[17] (ANTENNA_160/A
   ...), clk_slice_delay_net_0 (...), clk_slice_delay_net_1 (...)
   pending/setup/func/*: nothing fails under the pending row
   cistus_flc:slack:setup/func/*: remove the row

The four nets have no wires in the ECO's database, and no DRC marker. They
are the nets of the two delay cells at the head of the slice branch
(``clk_slice_delay_0`` and ``_1``) and the net of the one endpoint whose
hold the rounds repaired without changing anything (``scan_in[17]`` into
``hold11320``). The ECO's last extracted round found no cell to change and
the slice branch still 0.035 ns off its goal, so it trimmed the branch by
trial, swapping each delay cell to every other size and back. It then ended
the incremental global route and stopped. Every earlier round ends with the
detailed router. We take it that the global router rips up the wires of the
nets that it was told had changed, and that only the last round left them
unrouted. ``b813ac5`` ends both of
the loop's exits with the detailed router and stops the ECO when a signal
net has no wires; on run 066's ECO database the check names exactly those
four nets, and none on the base or on the slice.

The rest of the top held: setup +0.013 ns at slow (``cycle_count[4]`` into
``u_slice3``), hold +0.163 ns slow and +0.026 ns fast, DRC clean in 987 s,
IR 0.32% (3.89 mV, VDD) and 0.39% (4.71 mV, VSS) at 253.2 mW, with the
sources on the new taps. The layout check passes on the routed top with
twelve sources on twelve taps. The flat timing reads setup +0.051 ns and
hold +0.005 ns at fast, failing only on the four nets' missing parasitics,
and the combined drop is 4.41 mV (0.37%) at ``u_slice1`` on VSS.

Run 066b
--------

``make signoff`` of ``b813ac5`` in the same folder, 15:42 to 16:53
(71 min). Make found the slice's stages and the top's base current by
content, and rebuilt the top's ECO (45 min with its reports and GDS) and
everything after it. The ECO's rounds read what run 066's did (setup
-0.319, -0.148, +0.020 and +0.037 ns on its own extraction), and its last
round now ends with the detailed router. All 14 steps pass::

   slice_build     3 min   pass       top_signoff  15 min   pass
   slice_signoff  13 min   pass       own checks    8 min   pass
   top_build      45 min   pass

=========================  ===================  ======================
Top                        Run 066              Run 066b
=========================  ===================  ======================
Sign-off                   FAIL (4 open nets)   SIGNOFF PASS (30)
``signoff run --release``  not run              SIGNOFF PASS (31)
Setup at slow              +0.013 ns            +0.021 ns
Hold at slow, fast         +0.163, +0.026 ns    +0.159, +0.029 ns
IR VDD, VSS at 253.2 mW    3.89, 4.71 mV        3.89, 4.71 mV
DRC                        clean, 987 s         clean, 811 s
Slice clock pins, mean     2.390 ns (clk open)  2.433 ns (0.017 apart)
Flat timing setup, hold    fails (parasitics)   +0.051, +0.007 ns
Combined drop              4.41 mV              4.41 mV
=========================  ===================  ======================

Setup binds at ``cycle_count[4]`` into ``u_slice3`` and hold at fast at
``u_slice2/rec_data[10]`` into a ``g_queue[2]`` register. The slice's
``signoff run --release`` of run 066 (SIGNOFF PASS, 30 checks) stands for
066b, whose slice stages and sign-off figures are the same. ``make
handoff`` wrote both levels' views from run 066b, and the top's abstract
has the twelve taps as its supply pins.

Not done: no run has built ``b813ac5`` from an empty folder in one pass.
