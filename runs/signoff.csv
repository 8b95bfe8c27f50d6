name,figure,value
grebe,bench_flatten_latency_cycles,3
grebe,bench_full_end_ns,4364.6
grebe,bench_full_start_ns,202.3
grebe,bench_idle_end_ns,9693.1
grebe,bench_idle_start_ns,7329.7
grebe,bench_level_op_cycles,128
grebe,bench_nonseparable_pixels_per_clock,0.9942
grebe,bench_nonseparable_pop_cycles,256
grebe,bench_partial_end_ns,7329.7
grebe,bench_partial_start_ns,4697.3
grebe,bench_separable_pixels_per_lane_clock,0.9846
grebe,cell_area_um2,8099.83
grebe,core_area_um2,18197.7
grebe,die_area_um2,19416.4
grebe,excepted_endpoints,756
grebe,exceptions,12
grebe,hold_slack_ns,0.004238
grebe,max_delays_ns,10.909
grebe,period_ns,0.909
grebe,power_mw,105.863
grebe,setup_slack_ns,0.014026
grebe,synth_cells,50642
grebe,timed_endpoints,31860
grebe,wire_length_um,316323
grebe-eco,bench_flatten_latency_cycles,3
grebe-eco,bench_full_end_ns,4364.6
grebe-eco,bench_full_start_ns,202.3
grebe-eco,bench_idle_end_ns,9693.1
grebe-eco,bench_idle_start_ns,7329.7
grebe-eco,bench_level_op_cycles,128
grebe-eco,bench_nonseparable_pixels_per_clock,0.9942
grebe-eco,bench_nonseparable_pop_cycles,256
grebe-eco,bench_partial_end_ns,7329.7
grebe-eco,bench_partial_start_ns,4697.3
grebe-eco,bench_separable_pixels_per_lane_clock,0.9846
grebe-eco,cell_area_um2,8099.83
grebe-eco,core_area_um2,18197.7
grebe-eco,die_area_um2,19416.4
grebe-eco,excepted_endpoints,758
grebe-eco,exceptions,12
grebe-eco,hold_slack_ns,0.004239
grebe-eco,max_delays_ns,10.909
grebe-eco,period_ns,0.909
grebe-eco,power_mw,105.865
grebe-eco,setup_slack_ns,0.014026
grebe-eco,synth_cells,50550
grebe-eco,timed_endpoints,31872
grebe-eco,wire_length_um,317407
grebe_1200,bench_flatten_latency_cycles,3
grebe_1200,bench_full_end_ns,4003
grebe_1200,bench_full_start_ns,188.7
grebe_1200,bench_idle_end_ns,8886
grebe_1200,bench_idle_start_ns,6720.2
grebe_1200,bench_level_op_cycles,128
grebe_1200,bench_nonseparable_pixels_per_clock,0.9942
grebe_1200,bench_nonseparable_pop_cycles,256
grebe_1200,bench_partial_end_ns,6720.2
grebe_1200,bench_partial_start_ns,4307.9
grebe_1200,bench_separable_pixels_per_lane_clock,0.9846
grebe_1200,cell_area_um2,8175.66
grebe_1200,core_area_um2,18197.7
grebe_1200,die_area_um2,19416.4
grebe_1200,excepted_endpoints,760
grebe_1200,exceptions,12
grebe_1200,hold_slack_ns,0.005027
grebe_1200,max_delays_ns,10.833
grebe_1200,period_ns,0.833
grebe_1200,power_mw,110.358
grebe_1200,setup_slack_ns,0.01096
grebe_1200,synth_cells,50642
grebe_1200,timed_endpoints,31876
grebe_1200,wire_length_um,296896
grebe_1200_eco,bench_flatten_latency_cycles,3
grebe_1200_eco,bench_full_end_ns,4003
grebe_1200_eco,bench_full_start_ns,188.7
grebe_1200_eco,bench_idle_end_ns,8886
grebe_1200_eco,bench_idle_start_ns,6720.2
grebe_1200_eco,bench_level_op_cycles,128
grebe_1200_eco,bench_nonseparable_pixels_per_clock,0.9942
grebe_1200_eco,bench_nonseparable_pop_cycles,256
grebe_1200_eco,bench_partial_end_ns,6720.2
grebe_1200_eco,bench_partial_start_ns,4307.9
grebe_1200_eco,bench_separable_pixels_per_lane_clock,0.9846
grebe_1200_eco,cell_area_um2,8186.9
grebe_1200_eco,core_area_um2,18197.7
grebe_1200_eco,die_area_um2,19416.4
grebe_1200_eco,excepted_endpoints,760
grebe_1200_eco,exceptions,12
grebe_1200_eco,hold_slack_ns,0.000786
grebe_1200_eco,max_delays_ns,10.833
grebe_1200_eco,period_ns,0.833
grebe_1200_eco,power_mw,110.51
grebe_1200_eco,setup_slack_ns,0.01409
grebe_1200_eco,synth_cells,51154
grebe_1200_eco,timed_endpoints,31876
grebe_1200_eco,wire_length_um,303056
grebe_stack6,bench_flatten_latency_cycles,3
grebe_stack6,bench_full_end_ns,4429.5
grebe_stack6,bench_full_start_ns,188.7
grebe_stack6,bench_idle_end_ns,9312.5
grebe_stack6,bench_idle_start_ns,7146.7
grebe_stack6,bench_level_op_cycles,128
grebe_stack6,bench_nonseparable_pixels_per_clock,0.9942
grebe_stack6,bench_nonseparable_pop_cycles,256
grebe_stack6,bench_partial_end_ns,7146.7
grebe_stack6,bench_partial_start_ns,4734.4
grebe_stack6,bench_separable_pixels_per_lane_clock,0.9846
grebe_stack6,cell_area_um2,8252.15
grebe_stack6,core_area_um2,20470.3
grebe_stack6,die_area_um2,21761.5
grebe_stack6,excepted_endpoints,760
grebe_stack6,exceptions,12
grebe_stack6,hold_slack_ns,0.00554
grebe_stack6,max_delays_ns,10.833
grebe_stack6,period_ns,0.833
grebe_stack6,power_mw,152.108
grebe_stack6,setup_slack_ns,0.012824
grebe_stack6,synth_cells,51040
grebe_stack6,timed_endpoints,32752
grebe_stack6,wire_length_um,330816
grebe_stack6_eco,bench_flatten_latency_cycles,3
grebe_stack6_eco,bench_full_end_ns,4429.5
grebe_stack6_eco,bench_full_start_ns,188.7
grebe_stack6_eco,bench_idle_end_ns,9312.5
grebe_stack6_eco,bench_idle_start_ns,7146.7
grebe_stack6_eco,bench_level_op_cycles,128
grebe_stack6_eco,bench_nonseparable_pixels_per_clock,0.9942
grebe_stack6_eco,bench_nonseparable_pop_cycles,256
grebe_stack6_eco,bench_partial_end_ns,7146.7
grebe_stack6_eco,bench_partial_start_ns,4734.4
grebe_stack6_eco,bench_separable_pixels_per_lane_clock,0.9846
grebe_stack6_eco,cell_area_um2,8311.12
grebe_stack6_eco,core_area_um2,20470.3
grebe_stack6_eco,die_area_um2,21761.5
grebe_stack6_eco,excepted_endpoints,760
grebe_stack6_eco,exceptions,12
grebe_stack6_eco,hold_slack_ns,0.001902
grebe_stack6_eco,max_delays_ns,10.833
grebe_stack6_eco,period_ns,0.833
grebe_stack6_eco,power_mw,152.091
grebe_stack6_eco,setup_slack_ns,0.011001
grebe_stack6_eco,synth_cells,51275
grebe_stack6_eco,timed_endpoints,32752
grebe_stack6_eco,wire_length_um,335299
