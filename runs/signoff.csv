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
