name,figure,value
des_tile,bench_block_cycles,1103.6
des_tile,cell_area_um2,303188
des_tile,core_area_um2,468536
des_tile,die_area_um2,484279
des_tile,excepted_endpoints,0
des_tile,exceptions,4
des_tile,hold_slack_ns,0.097623
des_tile,period_ns,7.142
des_tile,power_mw,20.1094
des_tile,setup_slack_ns,0.829878
des_tile,synth_cells,12151
des_tile,timed_endpoints,12716
des_tile,wire_length_um,610280
des_tile_160,bench_block_cycles,1103.6
des_tile_160,cell_area_um2,303188
des_tile_160,core_area_um2,468536
des_tile_160,die_area_um2,484279
des_tile_160,excepted_endpoints,0
des_tile_160,exceptions,4
des_tile_160,hold_slack_ns,0.097623
des_tile_160,period_ns,6.25
des_tile_160,power_mw,22.9788
des_tile_160,setup_slack_ns,0.481316
des_tile_160,synth_cells,12151
des_tile_160,timed_endpoints,12716
des_tile_160,wire_length_um,610280
des_top,bench_block_cycles,1103.6
des_top,cell_area_um2,501498
des_top,core_area_um2,5.88767e+06
des_top,die_area_um2,6.0384e+06
des_top,excepted_endpoints,4
des_top,exceptions,6
des_top,hold_slack_ns,0.078123
des_top,max_delays_ns,7
des_top,pair_ms,32.2843
des_top,period_ns,7.142
des_top,power_mw,120.96
des_top,setup_slack_ns,1.10847
des_top,synth_cells,21433
des_top,timed_endpoints,20604
des_top,wire_length_um,2.11375e+06
des_top_160,bench_block_cycles,1103.6
des_top_160,cell_area_um2,501498
des_top_160,core_area_um2,5.88767e+06
des_top_160,die_area_um2,6.0384e+06
des_top_160,excepted_endpoints,4
des_top_160,exceptions,6
des_top_160,hold_slack_ns,0.078123
des_top_160,max_delays_ns,7
des_top_160,pair_ms,28.2522
des_top_160,period_ns,6.25
des_top_160,power_mw,138.22
des_top_160,setup_slack_ns,0.216473
des_top_160,synth_cells,21433
des_top_160,timed_endpoints,20604
des_top_160,wire_length_um,2.11375e+06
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
