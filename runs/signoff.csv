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
