name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,7428.73
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.008945
dpd,period_ns,0.888889
dpd,power_mw,129.398
dpd,setup_slack_ns,0.036892
dpd,synth_cells,37964
dpd,timed_endpoints,50388
dpd,wire_length_um,537098
dpd_eco,bench_latency_cycles,45
dpd_eco,bench_samples_per_cycle,1
dpd_eco,cell_area_um2,7432.91
dpd_eco,core_area_um2,54419.6
dpd_eco,die_area_um2,55432
dpd_eco,eco_changed_pct,0.123538
dpd_eco,excepted_endpoints,0
dpd_eco,exceptions,1
dpd_eco,hold_slack_ns,0.008945
dpd_eco,period_ns,0.888889
dpd_eco,power_mw,129.368
dpd_eco,setup_slack_ns,0.036892
dpd_eco,synth_cells,37887
dpd_eco,timed_endpoints,50388
dpd_eco,wire_length_um,539030
