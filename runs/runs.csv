run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells
001_synth_depth4,2026-12-25 06:07,synthesis,,,,,,346148,,18957
002_synth_depth3,2026-12-25 06:07,synthesis,,,,,,316088,,17871
003_place_depth4,2026-12-25 06:09,detailed placement,-1.406,-129.415,-0.533,,,456115,54.0,26995
004_place_depth3,2026-12-25 06:09,detailed placement,-0.714,-57.115,-0.511,,,415322,54.1,25249
005_place_depth4_repair,2026-12-25 06:13,placement repair,-0.298,-0.363,0.000,,,426357,50.5,26047
006_place_depth3_repair,2026-12-25 06:15,placement repair,-0.022,-0.043,0.005,,,399413,52.0,24733
007_slice_place,2026-12-25 06:24,detailed placement,-0.023,-0.025,-0.540,95,,419908,49.7,25575
008_route_probe,2026-12-25 06:27,global route,,,,0,,419908,49.7,25575
009_top_synth,2026-12-25 06:31,synthesis,,,,,,211796,,11785
010_top_floorplan,2026-12-25 06:29,floorplan,,,,,,216318,12.8,12666
012_slice_place,2026-12-25 06:31,detailed placement,0.051,0.000,-0.556,,,416080,49.3,25519
013_cts_probe,2026-12-25 06:32,clock tree and repair,0.015,0.000,0.052,0,,477849,56.6,27265
011_top_place_trial,2026-12-25 06:38,detailed placement,-0.690,-17.670,,,,243968,14.7,14914
014_slice_place,2026-12-25 06:41,detailed placement,-0.004,-0.005,-0.559,,,414304,48.1,25685
015_slice_cts,2026-12-25 06:42,clock tree and repair,-0.001,-0.001,0.050,0,,476911,55.4,27458
016_route_probe,2026-12-25 06:58,detailed route,0.004,0.000,0.050,0,1,477619,55.5,27512
017_clean_place,2026-12-25 07:03,detailed placement,-0.033,-0.033,-0.540,,,386725,44.9,23955
018_trial_depth3,2026-12-25 07:08,detailed placement,0.029,0.000,-0.554,,,387844,48.8,24012
019_trial_depth4,2026-12-25 07:09,detailed placement,0.002,0.000,-0.553,,,418934,52.7,26039
020_slice_place,2026-12-25 07:14,detailed placement,0.029,0.000,-0.554,,,387844,48.8,24012
021_slice_cts,2026-12-25 07:16,clock tree and repair,-0.017,-0.017,0.049,,,445927,56.1,25694
022_route_probe,2026-12-25 07:31,detailed route,0.001,0.000,0.050,0,0,446974,56.2,25786
023_top_synth,2026-12-25 07:51,synthesis,,,,,,222588,,10906
024_top_floorplan,2026-12-25 07:52,floorplan,,,,,,229474,13.5,12080
025_top_place_trial,2026-12-25 07:45,detailed placement,-1.250,-44.620,,,,271345,16.4,16594
026_top_synth,2026-12-25 08:37,synthesis,,,,,,242157,,13276
027_top_floorplan,2026-12-25 08:38,floorplan,,,,,,249823,15.1,14465
028_top_place_trial,2026-12-25 08:33,detailed placement,-1.540,-54.700,,,,275763,16.6,16949
029_top_place_fence,2026-12-25 08:59,detailed placement (failed),,,,,,,,
030_top_place,2026-12-25 09:04,detailed placement,0.010,0.000,-0.630,,,308943,,15854
031_top_cts,2026-12-25 09:22,clock tree and repair,-0.090,-0.240,0.050,,,375466,,17776
032_top_grt_overflow,2026-12-25 09:26,global route (stopped),,,,overflow,,375466,,17776
033_top_grt,2026-12-25 09:34,global route and repair,-0.023,,0.051,0,,,,
034_top_route,2026-12-25 10:12,detailed route,,,,0,0,,,
035_top_final,2026-12-25 10:16,GDS,,,,0,0,,,
036_top_signoff,2026-12-25 10:16,sign-off (partial),-7.801,-31.230,-0.264,0,,389165,23.5,19169
037_top_eco_trial,2026-12-25 10:20,ECO detailed route (stopped),,,,,525,,,
038_slice_cts_trunk,2026-12-25 08:34,clock tree and repair,-0.002,-0.002,0.036,,,439401,55.2,25337
039_slice_route,2026-12-25 08:56,GDS (sign-off -0.124 setup),-0.124,-0.526,-0.118,0,0,440805,55.4,25442
040_slice_hold_margin,2026-12-25 09:30,clock tree and repair (stopped),0.163,0.000,0.200,,,483222,60.8,27999
041_slice_final,2026-12-25 09:59,GDS (sign-off),-0.074,-0.150,0.007,0,0,445653,56.0,25747
042_slice_eco,2026-12-25 10:23,ECO detailed route and GDS (sign-off),-0.067,-0.159,0.007,0,0,445883,56.1,25765
044_top_trial_leaves,2026-12-25 11:30,clock tree and repair (trial),-1.030,,,,,,,
045_top_trial_gate_groups,2026-12-25 11:37,clock tree and repair (trial),-0.760,-0.760,0.040,,,,,
046_top_trial_split_gates,2026-12-25 11:55,clock tree and repair (trial),0.010,0.000,0.050,,,,,
043_slice_final,2026-12-25 11:58,GDS (SRAMs 0.25 ns early),,,,0,0,,,
047_top_final_trial,2026-12-25 12:04,routing (RTL of run 048),,,,,,,,
048_slice_eco_signoff,2026-12-25 12:44,ECO and sign-off,-0.040,-0.040,0.048,0,0,446952,,
049_rtl_head_depth4,2026-12-25 12:55,bench and sweeps,,,,,,,,
050_top_final,2026-12-25 14:03,GDS (base),,,0.042,0,0,,,
051_slice_eco,2026-12-25 13:51,ECO with output buffers and GDS,,,,0,0,484909,56.3,28203
052_slice_signoff,2026-12-25 14:48,sign-off (SIGNOFF PASS),0.045,0.000,0.026,0,0,484909,56.3,28203
053_slice_signoff,2026-12-25 15:18,sign-off at 48f59b0 (SIGNOFF PASS),0.045,0.000,0.026,0,0,484909,56.3,28203
054_top_signoff,2026-12-25 15:41,ECO and sign-off (FAIL),-1.288,-2.461,met,0,not finished,389642,23.5,19048
055a_slice_grid,2026-12-25 18:57,slice on the new grid: sign-off (FAIL),-0.877,-123.3,0.051,0,0,485278,,
055b_slice_grid,2026-12-25 19:55,slice ECO with estimated new nets: sign-off (FAIL),-0.039,-0.039,0.051,0,0,,,
055c_slice_grid,2026-12-25 21:03,slice ECO with margins: sign-off (SIGNOFF PASS),0.107,0.000,0.051,0,0,485381,,28230
055_top_grid,2026-12-25 22:15,top on the new grid: ECO and sign-off (FAIL; DRC running),-0.562,-1.305,met,0,running,388987,23.4,19143
055d_top_eco,2026-12-25 23:10,top ECO with slice leaf delays: sign-off without DRC (FAIL),-0.563,-1.372,met,0,not run,,,
056_clean_signoff,2026-12-25 23:27,make signoff on a clean clone of 22320a5 (10 passed 3 failed),-0.209,,0.042,0,0,,,
057_top_closure,2026-12-26 02:40,top closure flow on the slice views of 055c: ECO and sign-off without DRC (FAIL),-0.528,-8.689,-0.002,0,not run,,,
058_clean_slice,2026-12-26 03:57,slice sign-off in make signoff of cd8b7fe (SIGNOFF OPEN on the order miss),0.073,0.000,0.050,0,0,485305,,28216
058_clean_top,2026-12-26 05:20,top sign-off in make signoff of cd8b7fe (FAIL on a stale DRC row; slack and electrical open),-0.852,-10.0,0.050,0,0,385092,,18821
059_top_merge_fence,2026-12-26 06:52,top build at 4011776 on run 058's slice views and its sign-off (FAIL: 9 DRC items at the east SRAM edge; setup and electrical met; flat setup -0.391 on cycle_count),0.015,0.000,0.052,0,9,380750,,18515
060_clean_slice,2026-12-26 08:05,slice sign-off in make signoff of 0151fb8 (SIGNOFF OPEN on the order miss; identical to run 058),0.073,0.000,0.050,0,0,485305,,28216
060_clean_top,2026-12-26 09:01,top sign-off in make signoff of 0151fb8 (SIGNOFF OPEN on levels only; 14 of 14 make signoff steps pass),0.031,0.000,0.036,0,0,385671,,18969
060_release,2026-12-26 09:30,signoff run --release on run 060's builds (slice FAIL on the order miss; top FAIL on levels alone),0.031,0.000,0.036,0,0,385671,,18969
061_clean_signoff,2026-12-26 11:22,make signoff of cbc86bc without a pull (14 of 14 steps pass; every sign-off figure equal to run 060),0.031,0.000,0.036,0,0,385671,,18969
062_slice_fall_through,2026-12-26 12:50,slice build and sign-off of 82d15b9 in the build folder (fall-through; all pass but bench on the old pair_turn check),0.048,0.000,0.033,0,0,493005,57.3,29136
062b_slice_free_count,2026-12-26 13:35,slice build of 3c00213 in the build folder (sign-off setup -0.145 ns at u_pair2 B_ADDR behind a hold delay cell),-0.145,,0.033,0,0,492180,57.2,29044
062d_slice_eco_rounds,2026-12-26 14:10,slice ECO of 34e9fba with extraction rounds (sign-off -0.039 ns; flow SDC left the SRAM pins without setup uncertainty),-0.039,,0.033,0,,,57.2,
062f_slice_eco_uncertainty,2026-12-26 14:55,slice ECO of 3e26ab1 (setup uncertainty back at the SRAM pins; full sign-off passes but record),0.031,0.000,0.047,0,0,492506,57.2,29057
063_clean_slice,2026-12-26 15:35,slice sign-off in make signoff of 3e26ab1 (SIGNOFF PASS),0.031,0.000,0.047,0,0,492506,57.2,29057
063_clean_top,2026-12-26 16:30,top sign-off in make signoff of 3e26ab1 (SIGNOFF PASS; 14 of 14 make signoff steps pass),0.047,0.000,0.011,0,0,384254,,18818
063_release,2026-12-26 16:50,signoff run --release on run 063's builds (SIGNOFF PASS at both levels: slice 30 checks, top 31),0.047,0.000,0.011,0,0,384254,,18818
064_cts_trial_R,2026-12-26 21:32,clock tree trial R on release 1.1's placed slice (sg13g2_buf_16 throughout as built; 4 threads),,,,,,490285,56.9,28913
064_cts_trial_D,2026-12-26 21:37,clock tree trial D (sg13g2_buf_8 above sg13g2_buf_4 leaves; 100 um; skew 0.335 ns on estimates),,,,,,458483,53.3,28842
064_cts_trial_E,2026-12-26 21:37,clock tree trial E (sg13g2_buf_4 throughout; skew 0.441 ns on estimates),,,,,,450310,52.3,28739
064_cts_trial_D2,2026-12-26 21:32,clock tree trial D2 (as D at 150 um with the tuned trunk; skew 0.301 ns on estimates),,,,,,458305,53.2,28941
064_slice_area,2026-12-26 22:50,slice build and sign-off of 9b2f398 in the build folder (FAIL: fanout 16 at the root of u_merge/output_clk at 150 um; antenna ratio 274 at cycle_count[23]),0.035,0.000,0.026,0,0,454785,52.8,28256
065a_clean_start,2026-12-26 23:33,make signoff of 22c8f75 (stopped: two pin swaps in the slice ECO's extraction round left four u_merge nets open; slice views failed and the top's floorplan stopped on the placeholder abstract),0.016,,,0,,457753,53.2,28333
065b_clean_start,2026-12-27 01:31,make signoff of 4756b09 (slice SIGNOFF PASS and --release PASS; the top ECO's first setup repair stopped with GRT-0703 on a buffer removal),0.075,0.000,0.028,0,0,458005,53.2,28345
065_clean_slice,2026-12-27 02:28,slice sign-off in make signoff of 7915833 (SIGNOFF PASS; every figure equal to run 065b),0.075,0.000,0.028,0,0,458005,53.2,28345
065_clean_top,2026-12-27 03:43,top sign-off in make signoff of 7915833 (FAIL: slack -0.0018 ns at cycle_count[14] into u_slice0; flat timing hold -0.022 ns at scan_in[18]; 12 of 14 steps pass),-0.002,-0.002,0.013,0,0,385594,,19013
065_release,2026-12-27 03:50,signoff run --release on run 065's builds (slice SIGNOFF PASS with 30 checks; top FAIL on slack only with 30 passed),-0.002,-0.002,0.013,0,0,385594,,19013
066_supply_taps,2026-12-27 12:25,top floorplans of 9f83e5e and 8b940d1 with make check-layout (17 tap failures before; none after) and make top-ir-estimate (VDD 1.17 to 2.67 mV; VSS 1.48 to 4.36 mV),,,,,,,,
066_clean_slice,2026-12-27 14:00,slice sign-off in make signoff of 5e7e048 (SIGNOFF PASS; --release PASS with 30; every figure equal to run 065),0.075,0.000,0.028,0,0,458005,53.2,28345
066_clean_top,2026-12-27 15:29,top sign-off in make signoff of 5e7e048 (FAIL: four nets without wires after the ECO's last round; setup +0.013 ns; IR 4.71 mV at the taps; DRC clean),0.013,0.000,0.026,0,0,385723,,19017
066b_top,2026-12-27 16:45,top sign-off in make signoff of b813ac5 in run 066's folder (SIGNOFF PASS; all 14 steps pass; flat hold +0.007 ns),0.021,0.000,0.029,0,0,385723,,19017
066b_release,2026-12-27 17:05,signoff run --release of run 066b's top (SIGNOFF PASS with 31) and make handoff of both levels,0.021,0.000,0.029,0,0,385723,,19017
067_slice_before,2026-12-27 23:32,strict antenna check of the slice of efba0a6 rebuilt at 12 threads (one site: 213.3 on Metal3 inside u_pair3's SRAM at A_DIN[2]),,,,,,,,
067_first_top,2026-12-28 01:00,top of 36c2851 on the slice of efba0a6 (stopped in its ECO: 209 slice pins and gates without a diode within 20 um on the base; the ECO added 219 then 171 and 168 diodes at that reach),,,,,,,,
067_slice,2026-12-28 00:47,slice sign-off of 36c2851 (SIGNOFF PASS; --release PASS with 30; strict antenna check clean),0.078,0.000,0.037,0,0,459466,53.4,28670
067_top,2026-12-28 02:26,top sign-off in make signoff of c214172 (SIGNOFF PASS; strict antenna check fails one site at 200.1; flat hold -0.014 ns at stream_ready),0.040,0.000,0.020,0,0,385052,,19134
