name,figure,value
akialoa_tsu,bench_latency_qtr_cycles,3
akialoa_tsu,bench_pass_cycles,512
akialoa_tsu,cell_area_um2,7749.98
akialoa_tsu,core_area_um2,25031.8
akialoa_tsu,die_area_um2,26051.3
akialoa_tsu,excepted_endpoints,20
akialoa_tsu,exceptions,9
akialoa_tsu,hold_slack_ns,0.011604
akialoa_tsu,latency_spread_qtr_cycles,0
akialoa_tsu,max_delays_ns,1
akialoa_tsu,period_ns,1
akialoa_tsu,power_mw,118.824
akialoa_tsu,setup_slack_ns,0.124954
akialoa_tsu,synth_cells,50318
akialoa_tsu,timed_endpoints,36480
akialoa_tsu,wire_length_um,369610
akialoa_tsu-1g2,bench_latency_qtr_cycles,3
akialoa_tsu-1g2,bench_pass_cycles,512
akialoa_tsu-1g2,cell_area_um2,7749.98
akialoa_tsu-1g2,core_area_um2,25031.8
akialoa_tsu-1g2,die_area_um2,26051.3
akialoa_tsu-1g2,excepted_endpoints,20
akialoa_tsu-1g2,exceptions,9
akialoa_tsu-1g2,hold_slack_ns,0.011604
akialoa_tsu-1g2,latency_spread_qtr_cycles,0
akialoa_tsu-1g2,max_delays_ns,1.8333
akialoa_tsu-1g2,period_ns,0.8333
akialoa_tsu-1g2,power_mw,133.813
akialoa_tsu-1g2,setup_slack_ns,-0.041746
akialoa_tsu-1g2,synth_cells,50318
akialoa_tsu-1g2,timed_endpoints,36480
akialoa_tsu-1g2,wire_length_um,369610
akialoa_tsu_beam_tag,bench_latency_qtr_cycles,3
akialoa_tsu_beam_tag,bench_pass_cycles,512
akialoa_tsu_beam_tag,cell_area_um2,7606.46
akialoa_tsu_beam_tag,core_area_um2,25031.8
akialoa_tsu_beam_tag,die_area_um2,26051.3
akialoa_tsu_beam_tag,excepted_endpoints,20
akialoa_tsu_beam_tag,exceptions,9
akialoa_tsu_beam_tag,hold_slack_ns,0.006458
akialoa_tsu_beam_tag,latency_spread_qtr_cycles,0
akialoa_tsu_beam_tag,max_delays_ns,1
akialoa_tsu_beam_tag,period_ns,1
akialoa_tsu_beam_tag,power_mw,118.648
akialoa_tsu_beam_tag,setup_slack_ns,0.004959
akialoa_tsu_beam_tag,synth_cells,51171
akialoa_tsu_beam_tag,timed_endpoints,36145
akialoa_tsu_beam_tag,wire_length_um,385722
akialoa_tsu_saturated,bench_latency_qtr_cycles,3
akialoa_tsu_saturated,bench_pass_cycles,512
akialoa_tsu_saturated,cell_area_um2,7724.98
akialoa_tsu_saturated,core_area_um2,25031.8
akialoa_tsu_saturated,die_area_um2,26051.3
akialoa_tsu_saturated,excepted_endpoints,20
akialoa_tsu_saturated,exceptions,9
akialoa_tsu_saturated,hold_slack_ns,0.009418
akialoa_tsu_saturated,latency_spread_qtr_cycles,0
akialoa_tsu_saturated,max_delays_ns,1
akialoa_tsu_saturated,period_ns,1
akialoa_tsu_saturated,power_mw,118.489
akialoa_tsu_saturated,setup_slack_ns,0.025094
akialoa_tsu_saturated,synth_cells,51558
akialoa_tsu_saturated,timed_endpoints,36835
akialoa_tsu_saturated,wire_length_um,372995
