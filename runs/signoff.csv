name,figure,value
ime_array,bench_block8_cycles,224
ime_array,bench_block_cycles,896
ime_array,bench_lanes,2
ime_array,cell_area_um2,14999.5
ime_array,core_area_um2,41444.8
ime_array,die_area_um2,42548.8
ime_array,excepted_endpoints,59996
ime_array,exceptions,17
ime_array,hold_slack_ns,0.01
ime_array,lane_block_cycles,1792
ime_array,max_delays_ns,4.693
ime_array,period_ns,0.943
ime_array,power_mw,58.9176
ime_array,setup_slack_ns,0.013322
ime_array,synth_cells,92249
ime_array,timed_endpoints,78959
ime_array,wire_length_um,807939
