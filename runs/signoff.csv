name,figure,value
akialoa_tsu,bench_latency_qtr_cycles,3
akialoa_tsu,bench_pass_cycles,512
akialoa_tsu,cell_area_um2,7600.77
akialoa_tsu,core_area_um2,25031.8
akialoa_tsu,die_area_um2,26051.3
akialoa_tsu,excepted_endpoints,20
akialoa_tsu,exceptions,9
akialoa_tsu,hold_slack_ns,0.006489
akialoa_tsu,latency_spread_qtr_cycles,0
akialoa_tsu,max_delays_ns,1
akialoa_tsu,period_ns,1
akialoa_tsu,power_mw,118.644
akialoa_tsu,setup_slack_ns,0.005073
akialoa_tsu,synth_cells,51676
akialoa_tsu,timed_endpoints,36111
akialoa_tsu,wire_length_um,384781
