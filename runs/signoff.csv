name,figure,value
jonquil_ccu,bench_dump_slices_per_kcycle,1000
jonquil_ccu,bench_stop_ack_to_req_cycles,4
jonquil_ccu,cell_area_um2,7034.6
jonquil_ccu,core_area_um2,41887.8
jonquil_ccu,die_area_um2,43782
jonquil_ccu,excepted_endpoints,2414
jonquil_ccu,exceptions,18
jonquil_ccu,hold_slack_ns,0.002946
jonquil_ccu,max_delays_ns,0.909
jonquil_ccu,multicycles,7
jonquil_ccu,period_ns,10
jonquil_ccu,power_mw,165.257
jonquil_ccu,setup_slack_ns,0.01444
jonquil_ccu,synth_cells,40900
jonquil_ccu,timed_endpoints,35796
jonquil_ccu,wire_length_um,512158
