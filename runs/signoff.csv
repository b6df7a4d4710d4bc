name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,bench_steady_from_ns,14215.1
dpd,bench_steady_to_ns,18578.7
dpd,cell_area_um2,7224.52
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.006515
dpd,period_ns,0.888889
dpd,power_mw,113.521
dpd,setup_slack_ns,0.021655
dpd,synth_cells,36525
dpd,timed_endpoints,46215
dpd,wire_length_um,539073
dpd_1g25,bench_latency_cycles,45
dpd_1g25,bench_samples_per_cycle,1
dpd_1g25,bench_steady_from_ns,13076
dpd_1g25,bench_steady_to_ns,17016
dpd_1g25,cell_area_um2,7189.84
dpd_1g25,core_area_um2,54419.6
dpd_1g25,die_area_um2,55432
dpd_1g25,excepted_endpoints,0
dpd_1g25,exceptions,1
dpd_1g25,hold_slack_ns,0.007855
dpd_1g25,period_ns,0.8
dpd_1g25,power_mw,109.304
dpd_1g25,setup_slack_ns,0.022971
dpd_1g25,synth_cells,36838
dpd_1g25,timed_endpoints,45051
dpd_1g25,wire_length_um,523697
dpd_3tap,bench_latency_cycles,45
dpd_3tap,bench_samples_per_cycle,1
dpd_3tap,bench_steady_from_ns,13141.5
dpd_3tap,bench_steady_to_ns,17513.1
dpd_3tap,cell_area_um2,5588.51
dpd_3tap,core_area_um2,41225.2
dpd_3tap,die_area_um2,42107
dpd_3tap,excepted_endpoints,0
dpd_3tap,exceptions,1
dpd_3tap,hold_slack_ns,0.007873
dpd_3tap,period_ns,0.888889
dpd_3tap,power_mw,78.0961
dpd_3tap,setup_slack_ns,0.025707
dpd_3tap,synth_cells,28395
dpd_3tap,timed_endpoints,36882
dpd_3tap,wire_length_um,378203
dpd_4tap,bench_latency_cycles,45
dpd_4tap,bench_samples_per_cycle,1
dpd_4tap,bench_steady_from_ns,13804.8
dpd_4tap,bench_steady_to_ns,18177.4
dpd_4tap,cell_area_um2,6366.84
dpd_4tap,core_area_um2,47593.8
dpd_4tap,die_area_um2,48540.9
dpd_4tap,excepted_endpoints,0
dpd_4tap,exceptions,1
dpd_4tap,hold_slack_ns,0.008322
dpd_4tap,period_ns,0.888889
dpd_4tap,power_mw,95.3572
dpd_4tap,setup_slack_ns,0.047106
dpd_4tap,synth_cells,32460
dpd_4tap,timed_endpoints,41545
dpd_4tap,wire_length_um,435813
dpd_4tap_metal,bench_latency_cycles,45
dpd_4tap_metal,bench_samples_per_cycle,1
dpd_4tap_metal,bench_steady_from_ns,13804.8
dpd_4tap_metal,bench_steady_to_ns,18177.4
dpd_4tap_metal,cell_area_um2,6366.84
dpd_4tap_metal,core_area_um2,47593.8
dpd_4tap_metal,die_area_um2,48540.9
dpd_4tap_metal,excepted_endpoints,0
dpd_4tap_metal,exceptions,1
dpd_4tap_metal,hold_slack_ns,0.008332
dpd_4tap_metal,metal_changed_cells,0
dpd_4tap_metal,metal_nets_rerouted,139
dpd_4tap_metal,period_ns,0.888889
dpd_4tap_metal,power_mw,95.4146
dpd_4tap_metal,setup_slack_ns,0.047061
dpd_4tap_metal,synth_cells,32534
dpd_4tap_metal,timed_endpoints,41547
dpd_4tap_metal,wire_length_um,439633
dpd_eco,bench_latency_cycles,45
dpd_eco,bench_samples_per_cycle,1
dpd_eco,bench_steady_from_ns,14514.4
dpd_eco,bench_steady_to_ns,18887.8
dpd_eco,cell_area_um2,7228.73
dpd_eco,core_area_um2,54419.6
dpd_eco,die_area_um2,55432
dpd_eco,eco_changed_pct,0.120381
dpd_eco,excepted_endpoints,0
dpd_eco,exceptions,1
dpd_eco,hold_slack_ns,0.006515
dpd_eco,period_ns,0.888889
dpd_eco,power_mw,113.544
dpd_eco,setup_slack_ns,0.021655
dpd_eco,synth_cells,36637
dpd_eco,timed_endpoints,46215
dpd_eco,wire_length_um,539867
dpd_metal,bench_latency_cycles,45
dpd_metal,bench_samples_per_cycle,1
dpd_metal,bench_steady_from_ns,14514.4
dpd_metal,bench_steady_to_ns,18887.8
dpd_metal,cell_area_um2,7228.73
dpd_metal,core_area_um2,54419.6
dpd_metal,die_area_um2,55432
dpd_metal,excepted_endpoints,0
dpd_metal,exceptions,1
dpd_metal,hold_slack_ns,0.006515
dpd_metal,metal_changed_cells,0
dpd_metal,metal_nets_rerouted,66
dpd_metal,period_ns,0.888889
dpd_metal,power_mw,113.546
dpd_metal,setup_slack_ns,0.021655
dpd_metal,synth_cells,36677
dpd_metal,timed_endpoints,46217
dpd_metal,wire_length_um,541342
