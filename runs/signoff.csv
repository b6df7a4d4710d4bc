name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,7401.81
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.008504
dpd,period_ns,0.888889
dpd,power_mw,128.41
dpd,setup_slack_ns,0.02621
dpd,synth_cells,37964
dpd,timed_endpoints,50490
dpd,wire_length_um,524645
dpd_eco,bench_latency_cycles,45
dpd_eco,bench_samples_per_cycle,1
dpd_eco,cell_area_um2,7406
dpd_eco,core_area_um2,54419.6
dpd_eco,die_area_um2,55432
dpd_eco,eco_changed_pct,0.12468
dpd_eco,excepted_endpoints,0
dpd_eco,exceptions,1
dpd_eco,hold_slack_ns,0.008504
dpd_eco,period_ns,0.888889
dpd_eco,power_mw,128.379
dpd_eco,setup_slack_ns,0.026231
dpd_eco,synth_cells,37887
dpd_eco,timed_endpoints,50490
dpd_eco,wire_length_um,526558
dpd_metal,bench_latency_cycles,45
dpd_metal,bench_samples_per_cycle,1
dpd_metal,cell_area_um2,7406
dpd_metal,core_area_um2,54419.6
dpd_metal,die_area_um2,55432
dpd_metal,excepted_endpoints,0
dpd_metal,exceptions,1
dpd_metal,hold_slack_ns,0.008504
dpd_metal,metal_changed_cells,0
dpd_metal,metal_nets_rerouted,64
dpd_metal,period_ns,0.888889
dpd_metal,power_mw,128.382
dpd_metal,setup_slack_ns,0.026233
dpd_metal,synth_cells,37795
dpd_metal,timed_endpoints,50492
dpd_metal,wire_length_um,527982
