name,figure,value
cistus_flc,bench_cycles,23357
cistus_flc,bench_power_from_ns,648
cistus_flc,bench_power_to_ns,2518
cistus_flc,bench_records_per_kcycle,1000
cistus_flc,cell_area_um2,385052
cistus_flc,core_area_um2,6.90608e+06
cistus_flc,die_area_um2,6.95981e+06
cistus_flc,excepted_endpoints,3578
cistus_flc,exceptions,17
cistus_flc,hold_slack_ns,0.019884
cistus_flc,max_delays_ns,10
cistus_flc,period_ns,7.299
cistus_flc,power_mw,253.038
cistus_flc,setup_slack_ns,0.039631
cistus_flc,synth_cells,13276
cistus_flc,timed_endpoints,16470
cistus_flc,wire_length_um,1.89614e+06
cistus_slice,bench_power_from_ns,131
cistus_slice,bench_power_to_ns,1942
cistus_slice,bench_record_latency_cycles,4
cistus_slice,cell_area_um2,459466
cistus_slice,core_area_um2,1.24601e+06
cistus_slice,die_area_um2,1.26362e+06
cistus_slice,excepted_endpoints,0
cistus_slice,exceptions,2
cistus_slice,hold_slack_ns,0.037436
cistus_slice,period_ns,7.299
cistus_slice,power_mw,54.1271
cistus_slice,setup_slack_ns,0.077897
cistus_slice,synth_cells,23379
cistus_slice,timed_endpoints,15998
cistus_slice,wire_length_um,1.39504e+06
