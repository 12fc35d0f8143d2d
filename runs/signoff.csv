name,figure,value
skive_vrf,bench_alternating_uops_per_kcycle,1284
skive_vrf,bench_cycles,4080
skive_vrf,bench_refill_cycles_max,2
skive_vrf,bench_refill_cycles_min,2
skive_vrf,bench_select_to_lane_cycles_max,4
skive_vrf,bench_select_to_lane_cycles_min,4
skive_vrf,bench_uops_per_kcycle,1942
skive_vrf,bench_window_end_ns,4588
skive_vrf,bench_window_start_ns,1060
skive_vrf,cell_area_um2,4874.74
skive_vrf,core_area_um2,76111.8
skive_vrf,die_area_um2,77481.2
skive_vrf,excepted_endpoints,24
skive_vrf,exceptions,10
skive_vrf,hold_slack_ns,-0.001544
skive_vrf,max_delays_ns,1.176
skive_vrf,period_ns,1.176
skive_vrf,power_mw,319.113
skive_vrf,setup_slack_ns,-0.10928
skive_vrf,synth_cells,26848
skive_vrf,timed_endpoints,28820
skive_vrf,wire_length_um,621590
skive_vrf-eco,bench_alternating_uops_per_kcycle,1314
skive_vrf-eco,bench_cycles,4080
skive_vrf-eco,bench_refill_cycles_max,2
skive_vrf-eco,bench_refill_cycles_min,2
skive_vrf-eco,bench_select_to_lane_cycles_max,4
skive_vrf-eco,bench_select_to_lane_cycles_min,4
skive_vrf-eco,bench_uops_per_kcycle,1942
skive_vrf-eco,bench_window_end_ns,4588
skive_vrf-eco,bench_window_start_ns,1060
skive_vrf-eco,cell_area_um2,4877.43
skive_vrf-eco,core_area_um2,76111.8
skive_vrf-eco,die_area_um2,77481.2
skive_vrf-eco,eco_cells_added_or_moved,17
skive_vrf-eco,excepted_endpoints,24
skive_vrf-eco,exceptions,10
skive_vrf-eco,hold_slack_ns,-0.001819
skive_vrf-eco,max_delays_ns,1.176
skive_vrf-eco,period_ns,1.176
skive_vrf-eco,power_mw,319.115
skive_vrf-eco,setup_slack_ns,-0.108875
skive_vrf-eco,synth_cells,26539
skive_vrf-eco,timed_endpoints,28832
skive_vrf-eco,wire_length_um,622024
vrf_slice,bench_alternating_uops_per_kcycle,1284
vrf_slice,bench_cycles,4080
vrf_slice,bench_refill_cycles_max,2
vrf_slice,bench_refill_cycles_min,2
vrf_slice,bench_select_to_lane_cycles_max,4
vrf_slice,bench_select_to_lane_cycles_min,4
vrf_slice,bench_uops_per_kcycle,1942
vrf_slice,bench_window_end_ns,4588
vrf_slice,bench_window_start_ns,1060
vrf_slice,cell_area_um2,3704.43
vrf_slice,core_area_um2,10984.9
vrf_slice,die_area_um2,11448
vrf_slice,excepted_endpoints,4
vrf_slice,exceptions,5
vrf_slice,hold_slack_ns,0.005832
vrf_slice,max_delays_ns,1.176
vrf_slice,period_ns,1.176
vrf_slice,power_mw,69.8568
vrf_slice,setup_slack_ns,0.015564
vrf_slice,synth_cells,22462
vrf_slice,timed_endpoints,19671
vrf_slice,wire_length_um,350274
