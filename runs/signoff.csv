name,figure,value
cistus_slice,bench_power_from_ns,51
cistus_slice,bench_power_to_ns,1942
cistus_slice,bench_record_latency_cycles,7
cistus_slice,cell_area_um2,485381
cistus_slice,core_area_um2,1.24601e+06
cistus_slice,die_area_um2,1.26362e+06
cistus_slice,excepted_endpoints,0
cistus_slice,exceptions,2
cistus_slice,hold_slack_ns,0.051217
cistus_slice,period_ns,7.299
cistus_slice,power_mw,60.1135
cistus_slice,setup_slack_ns,0.106963
cistus_slice,synth_cells,22448
cistus_slice,timed_endpoints,15998
cistus_slice,wire_length_um,1.36075e+06
