name,figure,value
cistus_slice,bench_power_from_ns,51
cistus_slice,bench_power_to_ns,1942
cistus_slice,bench_record_latency_cycles,7
cistus_slice,cell_area_um2,446952
cistus_slice,core_area_um2,1.18043e+06
cistus_slice,die_area_um2,1.19769e+06
cistus_slice,excepted_endpoints,0
cistus_slice,exceptions,2
cistus_slice,hold_slack_ns,0.047587
cistus_slice,period_ns,7.299
cistus_slice,power_mw,59.3491
cistus_slice,setup_slack_ns,-0.039862
cistus_slice,synth_cells,20134
cistus_slice,timed_endpoints,14766
cistus_slice,wire_length_um,1.26838e+06
