name,figure,value
alioth_pa,bench_axi_error_long_entries,0
alioth_pa,bench_core_reset_long_entries,0
alioth_pa,bench_culled_long_entries,0
alioth_pa,bench_culled_prims_per_kcycle,800
alioth_pa,bench_fresh_long_entries,0
alioth_pa,bench_fresh_prims_per_kcycle,421
alioth_pa,bench_limits_long_entries,0
alioth_pa,bench_long_entries,0
alioth_pa,bench_mixed_long_entries,110
alioth_pa,bench_multitile_long_entries,0
alioth_pa,bench_multitile_prims_per_kcycle,953
alioth_pa,bench_planes_long_entries,23
alioth_pa,bench_prims_per_kcycle,1002
alioth_pa,bench_shift_end_ns,241231
alioth_pa,bench_shift_start_ns,61232
alioth_pa,bench_strip_long_entries,0
alioth_pa,bench_strip_prims_per_kcycle,814
alioth_pa,cell_area_um2,8524.42
alioth_pa,core_area_um2,91352.4
alioth_pa,die_area_um2,91557.7
alioth_pa,excepted_endpoints,610
alioth_pa,exceptions,13
alioth_pa,hold_slack_ns,0.006042
alioth_pa,max_delays_ns,1
alioth_pa,period_ns,1
alioth_pa,power_mw,190.651
alioth_pa,setup_slack_ns,0.02899
alioth_pa,synth_cells,39796
alioth_pa,timed_endpoints,73217
alioth_pa,wire_length_um,624177
alioth_pa_eco,bench_axi_error_long_entries,0
alioth_pa_eco,bench_core_reset_long_entries,0
alioth_pa_eco,bench_culled_long_entries,0
alioth_pa_eco,bench_culled_prims_per_kcycle,800
alioth_pa_eco,bench_fresh_long_entries,0
alioth_pa_eco,bench_fresh_prims_per_kcycle,421
alioth_pa_eco,bench_limits_long_entries,0
alioth_pa_eco,bench_long_entries,0
alioth_pa_eco,bench_mixed_long_entries,110
alioth_pa_eco,bench_multitile_long_entries,0
alioth_pa_eco,bench_multitile_prims_per_kcycle,953
alioth_pa_eco,bench_planes_long_entries,23
alioth_pa_eco,bench_prims_per_kcycle,1002
alioth_pa_eco,bench_shift_end_ns,241231
alioth_pa_eco,bench_shift_start_ns,61232
alioth_pa_eco,bench_strip_long_entries,0
alioth_pa_eco,bench_strip_prims_per_kcycle,814
alioth_pa_eco,cell_area_um2,8349.56
alioth_pa_eco,core_area_um2,91352.4
alioth_pa_eco,die_area_um2,91557.7
alioth_pa_eco,excepted_endpoints,610
alioth_pa_eco,exceptions,13
alioth_pa_eco,hold_slack_ns,0.006983
alioth_pa_eco,max_delays_ns,1
alioth_pa_eco,period_ns,1
alioth_pa_eco,power_mw,190.061
alioth_pa_eco,setup_slack_ns,0.018229
alioth_pa_eco,synth_cells,39849
alioth_pa_eco,timed_endpoints,72921
alioth_pa_eco,wire_length_um,624095
pa_slice,bench_clipping_latency_max_cycles,9
pa_slice,bench_latency_max_cycles,9
pa_slice,bench_shift_end_ns,32100
pa_slice,bench_shift_start_ns,8100
pa_slice,cell_area_um2,1772.51
pa_slice,core_area_um2,1997.84
pa_slice,die_area_um2,12002.3
pa_slice,excepted_endpoints,0
pa_slice,exceptions,6
pa_slice,hold_slack_ns,0.005213
pa_slice,period_ns,1
pa_slice,power_mw,37.6273
pa_slice,setup_slack_ns,0.016532
pa_slice,synth_cells,7950
pa_slice,timed_endpoints,20394
pa_slice,wire_length_um,123833
