name,figure,value
des_tile,bench_block_cycles,1103.6
des_tile,cell_area_um2,299933
des_tile,core_area_um2,468536
des_tile,die_area_um2,484279
des_tile,excepted_endpoints,0
des_tile,exceptions,4
des_tile,hold_slack_ns,0.069983
des_tile,period_ns,7.142
des_tile,power_mw,19.8853
des_tile,setup_slack_ns,0.974621
des_tile,synth_cells,12082
des_tile,timed_endpoints,12716
des_tile,wire_length_um,615159
des_top,bench_block_cycles,1103.6
des_top,cell_area_um2,497616
des_top,core_area_um2,5.88866e+06
des_top,die_area_um2,6.0394e+06
des_top,excepted_endpoints,4
des_top,exceptions,6
des_top,hold_slack_ns,0.058642
des_top,max_delays_ns,7
des_top,pair_ms,32.2843
des_top,period_ns,7.142
des_top,power_mw,120.066
des_top,setup_slack_ns,1.03925
des_top,synth_cells,21355
des_top,timed_endpoints,20598
des_top,wire_length_um,2.09224e+06
