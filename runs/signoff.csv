name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,7004.73
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.007761
dpd,period_ns,0.888889
dpd,power_mw,96.7106
dpd,setup_slack_ns,0.038409
dpd,synth_cells,36811
dpd,timed_endpoints,45940
dpd,wire_length_um,498158
dpd_eco,bench_latency_cycles,45
dpd_eco,bench_samples_per_cycle,1
dpd_eco,cell_area_um2,7008.8
dpd_eco,core_area_um2,54419.6
dpd_eco,die_area_um2,55432
dpd_eco,eco_changed_pct,0.12468
dpd_eco,excepted_endpoints,0
dpd_eco,exceptions,1
dpd_eco,hold_slack_ns,0.007761
dpd_eco,period_ns,0.888889
dpd_eco,power_mw,96.6277
dpd_eco,setup_slack_ns,0.038409
dpd_eco,synth_cells,37109
dpd_eco,timed_endpoints,45940
dpd_eco,wire_length_um,499286
dpd_metal,bench_latency_cycles,45
dpd_metal,bench_samples_per_cycle,1
dpd_metal,cell_area_um2,7008.8
dpd_metal,core_area_um2,54419.6
dpd_metal,die_area_um2,55432
dpd_metal,excepted_endpoints,0
dpd_metal,exceptions,1
dpd_metal,hold_slack_ns,0.007761
dpd_metal,metal_changed_cells,0
dpd_metal,metal_nets_rerouted,68
dpd_metal,period_ns,0.888889
dpd_metal,power_mw,96.633
dpd_metal,setup_slack_ns,0.032721
dpd_metal,synth_cells,37176
dpd_metal,timed_endpoints,45942
dpd_metal,wire_length_um,500723
