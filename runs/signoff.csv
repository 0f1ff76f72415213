name,figure,value
ime_array,bench_block8_cycles,224
ime_array,bench_block_cycles,896
ime_array,bench_lanes,2
ime_array,cell_area_um2,14950.6
ime_array,core_area_um2,41444.8
ime_array,die_area_um2,42548.8
ime_array,excepted_endpoints,28264
ime_array,exceptions,15
ime_array,hold_slack_ns,0.009912
ime_array,lane_block_cycles,1792
ime_array,max_delays_ns,2.193
ime_array,period_ns,0.943
ime_array,power_mw,57.8964
ime_array,setup_slack_ns,0.013737
ime_array,synth_cells,91432
ime_array,timed_endpoints,62960
ime_array,wire_length_um,796534
