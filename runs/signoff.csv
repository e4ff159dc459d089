name,figure,value
ltm_lane,bench_aux_order_error_ns,4.5
ltm_lane,bench_stream_records_per_kcycle,1000
ltm_lane,bench_trigger_latency_cycles,9
ltm_lane,cell_area_um2,4784.79
ltm_lane,core_area_um2,11123.7
ltm_lane,die_area_um2,11585.2
ltm_lane,excepted_endpoints,2
ltm_lane,exceptions,2
ltm_lane,hold_slack_ns,0.00971
ltm_lane,period_ns,1
ltm_lane,power_mw,30.8014
ltm_lane,setup_slack_ns,0.022601
ltm_lane,synth_cells,31807
ltm_lane,timed_endpoints,20744
ltm_lane,wire_length_um,193821
ltm_top,bench_aux_order_error_ns,4.5
ltm_top,bench_stream_records_per_kcycle,1000
ltm_top,bench_trigger_latency_cycles,9
ltm_top,cell_area_um2,6631.41
ltm_top,core_area_um2,116338
ltm_top,die_area_um2,117914
ltm_top,excepted_endpoints,672
ltm_top,exceptions,13
ltm_top,hold_slack_ns,0.002322
ltm_top,max_delays_ns,16
ltm_top,multicycles,3
ltm_top,period_ns,1
ltm_top,power_mw,263.359
ltm_top,setup_slack_ns,0.002942
ltm_top,synth_cells,36665
ltm_top,timed_endpoints,31300
ltm_top,wire_length_um,354956
