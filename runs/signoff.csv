name,figure,value
pimd,bench_coarse_cycles,49182
pimd,bench_lanes,2
pimd,cell_area_um2,798512
pimd,coarse_lane_cycles,98364
pimd,core_area_um2,2.8934e+06
pimd,die_area_um2,3.04598e+06
pimd,excepted_endpoints,5740
pimd,exceptions,10
pimd,hold_slack_ns,0.072747
pimd,max_delays_ns,8.138
pimd,period_ns,8.138
pimd,power_mw,36.3427
pimd,setup_slack_ns,1.00222
pimd,synth_cells,39817
pimd,timed_endpoints,32172
pimd,wire_length_um,2.76837e+06
