name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,7428.73
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,2
dpd,hold_slack_ns,0.008945
dpd,period_ns,0.888889
dpd,power_mw,129.398
dpd,setup_slack_ns,0.036892
dpd,synth_cells,37964
dpd,timed_endpoints,41022
dpd,wire_length_um,537098
