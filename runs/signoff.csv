name,figure,value
des_tile,bench_block_cycles,1103.6
des_tile,cell_area_um2,304489
des_tile,core_area_um2,468536
des_tile,die_area_um2,484279
des_tile,excepted_endpoints,0
des_tile,exceptions,4
des_tile,hold_slack_ns,0.085588
des_tile,period_ns,7.142
des_tile,power_mw,19.1703
des_tile,setup_slack_ns,0.867567
des_tile,synth_cells,11991
des_tile,timed_endpoints,12760
des_tile,wire_length_um,627284
des_tile_160,bench_block_cycles,1103.6
des_tile_160,cell_area_um2,304489
des_tile_160,core_area_um2,468536
des_tile_160,die_area_um2,484279
des_tile_160,excepted_endpoints,0
des_tile_160,exceptions,4
des_tile_160,hold_slack_ns,0.085588
des_tile_160,period_ns,6.25
des_tile_160,power_mw,21.9058
des_tile_160,setup_slack_ns,0.535444
des_tile_160,synth_cells,11991
des_tile_160,timed_endpoints,12760
des_tile_160,wire_length_um,627284
des_top,bench_block_cycles,1103.6
des_top,cell_area_um2,474054
des_top,core_area_um2,5.88767e+06
des_top,die_area_um2,6.0384e+06
des_top,excepted_endpoints,4
des_top,exceptions,6
des_top,hold_slack_ns,0.118367
des_top,max_delays_ns,7
des_top,pair_ms,32.2843
des_top,period_ns,7.142
des_top,power_mw,100.71
des_top,setup_slack_ns,1.34564
des_top,synth_cells,16612
des_top,timed_endpoints,20880
des_top,wire_length_um,2.10857e+06
des_top_160,bench_block_cycles,1103.6
des_top_160,cell_area_um2,474054
des_top_160,core_area_um2,5.88767e+06
des_top_160,die_area_um2,6.0384e+06
des_top_160,excepted_endpoints,4
des_top_160,exceptions,6
des_top_160,hold_slack_ns,0.118367
des_top_160,max_delays_ns,7
des_top_160,pair_ms,28.2522
des_top_160,period_ns,6.25
des_top_160,power_at_release_rate_mw,115.08
des_top_160,power_mw,115.08
des_top_160,setup_slack_ns,0.453644
des_top_160,synth_cells,16612
des_top_160,timed_endpoints,20880
des_top_160,wire_length_um,2.10857e+06
des_top_vector_zero,bench_block_cycles,1103.6
des_top_vector_zero,cell_area_um2,516327
des_top_vector_zero,core_area_um2,5.88767e+06
des_top_vector_zero,die_area_um2,6.0384e+06
des_top_vector_zero,excepted_endpoints,4
des_top_vector_zero,exceptions,6
des_top_vector_zero,hold_slack_ns,0.054322
des_top_vector_zero,max_delays_ns,7
des_top_vector_zero,pair_ms,32.2843
des_top_vector_zero,period_ns,7.142
des_top_vector_zero,power_mw,122.302
des_top_vector_zero,setup_slack_ns,1.21853
des_top_vector_zero,synth_cells,21441
des_top_vector_zero,timed_endpoints,20782
des_top_vector_zero,wire_length_um,2.14581e+06
des_top_vector_zero_160,bench_block_cycles,1103.6
des_top_vector_zero_160,cell_area_um2,516327
des_top_vector_zero_160,core_area_um2,5.88767e+06
des_top_vector_zero_160,die_area_um2,6.0384e+06
des_top_vector_zero_160,excepted_endpoints,4
des_top_vector_zero_160,exceptions,6
des_top_vector_zero_160,hold_slack_ns,0.054322
des_top_vector_zero_160,max_delays_ns,7
des_top_vector_zero_160,pair_ms,28.2522
des_top_vector_zero_160,period_ns,6.25
des_top_vector_zero_160,power_mw,139.754
des_top_vector_zero_160,setup_slack_ns,0.326528
des_top_vector_zero_160,synth_cells,21441
des_top_vector_zero_160,timed_endpoints,20782
des_top_vector_zero_160,wire_length_um,2.14581e+06
des_top_weight_hold,bench_block_cycles,1103.6
des_top_weight_hold,cell_area_um2,498093
des_top_weight_hold,core_area_um2,5.88767e+06
des_top_weight_hold,die_area_um2,6.0384e+06
des_top_weight_hold,excepted_endpoints,4
des_top_weight_hold,exceptions,6
des_top_weight_hold,hold_slack_ns,0.127835
des_top_weight_hold,max_delays_ns,7
des_top_weight_hold,pair_ms,32.2843
des_top_weight_hold,period_ns,7.142
des_top_weight_hold,power_mw,119.981
des_top_weight_hold,setup_slack_ns,0.823611
des_top_weight_hold,synth_cells,21286
des_top_weight_hold,timed_endpoints,20604
des_top_weight_hold,wire_length_um,2.09526e+06
des_top_wide_160,bench_block_cycles,1103.6
des_top_wide_160,cell_area_um2,480800
des_top_wide_160,core_area_um2,5.89002e+06
des_top_wide_160,die_area_um2,6.04769e+06
des_top_wide_160,excepted_endpoints,4
des_top_wide_160,exceptions,6
des_top_wide_160,hold_slack_ns,0.129359
des_top_wide_160,max_delays_ns,7
des_top_wide_160,pair_ms,28.2522
des_top_wide_160,period_ns,6.25
des_top_wide_160,power_at_release_rate_mw,114.257
des_top_wide_160,power_mw,114.257
des_top_wide_160,setup_slack_ns,0.406291
des_top_wide_160,synth_cells,16612
des_top_wide_160,timed_endpoints,20884
des_top_wide_160,wire_length_um,2.36151e+06
