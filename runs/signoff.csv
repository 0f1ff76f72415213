name,figure,value
ime_array,bench_block8_cycles,224
ime_array,bench_block_cycles,896
ime_array,bench_lanes,2
ime_array,cell_area_um2,14893.8
ime_array,core_area_um2,41444.8
ime_array,die_area_um2,42548.8
ime_array,excepted_endpoints,28360
ime_array,exceptions,15
ime_array,hold_slack_ns,0.009603
ime_array,lane_block_cycles,1792
ime_array,max_delays_ns,2.193
ime_array,period_ns,0.943
ime_array,power_mw,58.5611
ime_array,setup_slack_ns,0.012739
ime_array,synth_cells,91432
ime_array,timed_endpoints,63011
ime_array,wire_length_um,802060
