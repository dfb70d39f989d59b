name,figure,value
des_tile,bench_block_cycles,1103.6
des_tile,cell_area_um2,298694
des_tile,core_area_um2,468536
des_tile,die_area_um2,484279
des_tile,excepted_endpoints,0
des_tile,exceptions,4
des_tile,hold_slack_ns,0.083403
des_tile,period_ns,7.142
des_tile,power_mw,19.9764
des_tile,setup_slack_ns,0.796565
des_tile,synth_cells,12082
des_tile,timed_endpoints,12716
des_tile,wire_length_um,604177
des_top,bench_block_cycles,1103.6
des_top,cell_area_um2,498069
des_top,core_area_um2,5.88767e+06
des_top,die_area_um2,6.0384e+06
des_top,excepted_endpoints,4
des_top,exceptions,6
des_top,hold_slack_ns,0.127821
des_top,max_delays_ns,7
des_top,pair_ms,32.2843
des_top,period_ns,7.142
des_top,power_mw,119.967
des_top,setup_slack_ns,1.1415
des_top,synth_cells,21335
des_top,timed_endpoints,20598
des_top,wire_length_um,2.08927e+06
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
