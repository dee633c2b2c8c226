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
pimd_153,bench_coarse_cycles,49183
pimd_153,bench_lanes,2
pimd_153,cell_area_um2,915283
pimd_153,coarse_lane_cycles,98366
pimd_153,core_area_um2,2.8934e+06
pimd_153,die_area_um2,3.04598e+06
pimd_153,excepted_endpoints,5950
pimd_153,exceptions,10
pimd_153,hold_slack_ns,0.0241
pimd_153,max_delays_ns,6.51
pimd_153,period_ns,6.51
pimd_153,power_mw,50.3766
pimd_153,setup_slack_ns,0.05113
pimd_153,synth_cells,44540
pimd_153,timed_endpoints,36838
pimd_153,wire_length_um,2.9594e+06
pimd_eco,bench_coarse_cycles,49181
pimd_eco,bench_lanes,2
pimd_eco,cell_area_um2,804699
pimd_eco,coarse_lane_cycles,98362
pimd_eco,core_area_um2,2.8934e+06
pimd_eco,die_area_um2,3.04598e+06
pimd_eco,excepted_endpoints,5740
pimd_eco,exceptions,10
pimd_eco,hold_slack_ns,0.090367
pimd_eco,max_delays_ns,8.138
pimd_eco,period_ns,8.138
pimd_eco,power_mw,36.2427
pimd_eco,setup_slack_ns,1.2652
pimd_eco,synth_cells,39817
pimd_eco,timed_endpoints,32221
pimd_eco,wire_length_um,2.76316e+06
pimd_metal,bench_coarse_cycles,49183
pimd_metal,bench_lanes,2
pimd_metal,cell_area_um2,934204
pimd_metal,coarse_lane_cycles,98366
pimd_metal,core_area_um2,2.8934e+06
pimd_metal,die_area_um2,3.04598e+06
pimd_metal,excepted_endpoints,5944
pimd_metal,exceptions,10
pimd_metal,hold_slack_ns,0.033395
pimd_metal,max_delays_ns,6.51
pimd_metal,period_ns,6.51
pimd_metal,power_mw,50.8855
pimd_metal,setup_slack_ns,0.120638
pimd_metal,synth_cells,44535
pimd_metal,timed_endpoints,36875
pimd_metal,wire_length_um,2.97043e+06
pimd_power,bench_coarse_cycles,49183
pimd_power,bench_lanes,2
pimd_power,cell_area_um2,950156
pimd_power,coarse_lane_cycles,98366
pimd_power,core_area_um2,2.8934e+06
pimd_power,die_area_um2,3.04598e+06
pimd_power,excepted_endpoints,5992
pimd_power,exceptions,10
pimd_power,hold_slack_ns,0.027965
pimd_power,max_delays_ns,6.51
pimd_power,period_ns,6.51
pimd_power,power_mw,16.6367
pimd_power,setup_slack_ns,0.237434
pimd_power,synth_cells,44989
pimd_power,timed_endpoints,37175
pimd_power,wire_length_um,3.15583e+06
pimd_spare,bench_coarse_cycles,49183
pimd_spare,bench_lanes,2
pimd_spare,cell_area_um2,933115
pimd_spare,coarse_lane_cycles,98366
pimd_spare,core_area_um2,2.8934e+06
pimd_spare,die_area_um2,3.04598e+06
pimd_spare,excepted_endpoints,5950
pimd_spare,exceptions,10
pimd_spare,hold_slack_ns,0.024136
pimd_spare,max_delays_ns,6.51
pimd_spare,period_ns,6.51
pimd_spare,power_mw,50.3801
pimd_spare,setup_slack_ns,0.051032
pimd_spare,synth_cells,44540
pimd_spare,timed_endpoints,36838
pimd_spare,wire_length_um,2.9734e+06
