name,figure,value
fba_slice,bench_close_to_result_max_cycles,19
fba_slice,bench_sustained_orders_per_kcycle,632
fba_slice,cell_area_um2,25433.8
fba_slice,core_area_um2,93083.4
fba_slice,die_area_um2,96386.6
fba_slice,excepted_endpoints,0
fba_slice,exceptions,2
fba_slice,hold_slack_ns,-0.018714
fba_slice,period_ns,1
fba_slice,power_mw,125.766
fba_slice,setup_slack_ns,-0.017789
fba_slice,synth_cells,178817
fba_slice,timed_endpoints,99630
fba_slice,wire_length_um,1.36975e+06
fba_slice_eco,bench_close_to_result_max_cycles,19
fba_slice_eco,bench_rate_alternating_3_4_tick_32_reset_orders_per_kcycle,44
fba_slice_eco,bench_rate_alternating_3_4_tick_32_short_orders_per_kcycle,151
fba_slice_eco,bench_rate_bank_0_dirty_misses_reset_orders_per_kcycle,224
fba_slice_eco,bench_rate_bank_0_dirty_misses_short_orders_per_kcycle,186
fba_slice_eco,bench_rate_common_reference_reset_orders_per_kcycle,630
fba_slice_eco,bench_rate_common_reference_short_orders_per_kcycle,492
fba_slice_eco,bench_rate_one_instrument_ticks_24_40_reset_orders_per_kcycle,43
fba_slice_eco,bench_rate_one_instrument_ticks_24_40_short_orders_per_kcycle,86
fba_slice_eco,bench_rate_rotation_0_15_reset_orders_per_kcycle,444
fba_slice_eco,bench_rate_rotation_0_15_short_orders_per_kcycle,474
fba_slice_eco,bench_rate_spread_reset_orders_per_kcycle,622
fba_slice_eco,bench_rate_spread_short_orders_per_kcycle,496
fba_slice_eco,bench_sustained_orders_per_kcycle,632
fba_slice_eco,cell_area_um2,25654.5
fba_slice_eco,core_area_um2,93083.4
fba_slice_eco,die_area_um2,96386.6
fba_slice_eco,excepted_endpoints,0
fba_slice_eco,exceptions,1
fba_slice_eco,hold_slack_ns,0.007729
fba_slice_eco,period_ns,1
fba_slice_eco,power_mw,125.013
fba_slice_eco,setup_slack_ns,0.010978
fba_slice_eco,synth_cells,184341
fba_slice_eco,timed_endpoints,122404
fba_slice_eco,wire_length_um,1.49721e+06
