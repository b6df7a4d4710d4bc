name,figure,value
dpd,bench_latency_cycles,45
dpd,bench_samples_per_cycle,1
dpd,bench_steady_from_ns,14215.1
dpd,bench_steady_to_ns,18578.7
dpd,cell_area_um2,7258.73
dpd,core_area_um2,54419.6
dpd,die_area_um2,55432
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.008638
dpd,period_ns,0.888889
dpd,power_mw,113.63
dpd,setup_slack_ns,0.028817
dpd,synth_cells,36812
dpd,timed_endpoints,46215
dpd,wire_length_um,538987
dpd_1g25,bench_latency_cycles,45
dpd_1g25,bench_samples_per_cycle,1
dpd_1g25,bench_steady_from_ns,13076
dpd_1g25,bench_steady_to_ns,17016
dpd_1g25,cell_area_um2,7188.46
dpd_1g25,core_area_um2,54419.6
dpd_1g25,die_area_um2,55432
dpd_1g25,excepted_endpoints,0
dpd_1g25,exceptions,1
dpd_1g25,hold_slack_ns,0.008745
dpd_1g25,period_ns,0.8
dpd_1g25,power_mw,108.84
dpd_1g25,setup_slack_ns,0.021658
dpd_1g25,synth_cells,36987
dpd_1g25,timed_endpoints,45051
dpd_1g25,wire_length_um,522840
dpd_3tap,bench_latency_cycles,45
dpd_3tap,bench_samples_per_cycle,1
dpd_3tap,bench_steady_from_ns,13141.5
dpd_3tap,bench_steady_to_ns,17513.1
dpd_3tap,cell_area_um2,5627.66
dpd_3tap,core_area_um2,41225.2
dpd_3tap,die_area_um2,42107
dpd_3tap,excepted_endpoints,0
dpd_3tap,exceptions,1
dpd_3tap,hold_slack_ns,0.008588
dpd_3tap,period_ns,0.888889
dpd_3tap,power_mw,78.6785
dpd_3tap,setup_slack_ns,0.027974
dpd_3tap,synth_cells,28308
dpd_3tap,timed_endpoints,36882
dpd_3tap,wire_length_um,397351
dpd_4tap,bench_latency_cycles,45
dpd_4tap,bench_samples_per_cycle,1
dpd_4tap,bench_steady_from_ns,13804.8
dpd_4tap,bench_steady_to_ns,18177.4
dpd_4tap,cell_area_um2,6380
dpd_4tap,core_area_um2,47593.8
dpd_4tap,die_area_um2,48540.9
dpd_4tap,excepted_endpoints,0
dpd_4tap,exceptions,1
dpd_4tap,hold_slack_ns,0.007696
dpd_4tap,period_ns,0.888889
dpd_4tap,power_mw,95.3614
dpd_4tap,setup_slack_ns,0.032186
dpd_4tap,synth_cells,32410
dpd_4tap,timed_endpoints,41545
dpd_4tap,wire_length_um,431870
dpd_4tap_metal,bench_latency_cycles,45
dpd_4tap_metal,bench_samples_per_cycle,1
dpd_4tap_metal,bench_steady_from_ns,13804.8
dpd_4tap_metal,bench_steady_to_ns,18177.4
dpd_4tap_metal,cell_area_um2,6380
dpd_4tap_metal,core_area_um2,47593.8
dpd_4tap_metal,die_area_um2,48540.9
dpd_4tap_metal,excepted_endpoints,0
dpd_4tap_metal,exceptions,1
dpd_4tap_metal,hold_slack_ns,0.007696
dpd_4tap_metal,metal_changed_cells,0
dpd_4tap_metal,metal_nets_rerouted,150
dpd_4tap_metal,period_ns,0.888889
dpd_4tap_metal,power_mw,95.4375
dpd_4tap_metal,setup_slack_ns,0.032185
dpd_4tap_metal,synth_cells,32468
dpd_4tap_metal,timed_endpoints,41547
dpd_4tap_metal,wire_length_um,436463
dpd_eco,bench_latency_cycles,45
dpd_eco,bench_samples_per_cycle,1
dpd_eco,bench_steady_from_ns,14514.4
dpd_eco,bench_steady_to_ns,18887.8
dpd_eco,cell_area_um2,7262.72
dpd_eco,core_area_um2,54419.6
dpd_eco,die_area_um2,55432
dpd_eco,eco_changed_pct,0.126618
dpd_eco,excepted_endpoints,0
dpd_eco,exceptions,1
dpd_eco,hold_slack_ns,0.008638
dpd_eco,period_ns,0.888889
dpd_eco,power_mw,113.652
dpd_eco,setup_slack_ns,0.028817
dpd_eco,synth_cells,36616
dpd_eco,timed_endpoints,46215
dpd_eco,wire_length_um,540270
dpd_metal,bench_latency_cycles,45
dpd_metal,bench_samples_per_cycle,1
dpd_metal,bench_steady_from_ns,14514.4
dpd_metal,bench_steady_to_ns,18887.8
dpd_metal,cell_area_um2,7262.72
dpd_metal,core_area_um2,54419.6
dpd_metal,die_area_um2,55432
dpd_metal,excepted_endpoints,0
dpd_metal,exceptions,1
dpd_metal,hold_slack_ns,0.008638
dpd_metal,metal_changed_cells,0
dpd_metal,metal_nets_rerouted,60
dpd_metal,period_ns,0.888889
dpd_metal,power_mw,113.654
dpd_metal,setup_slack_ns,0.028817
dpd_metal,synth_cells,36671
dpd_metal,timed_endpoints,46217
dpd_metal,wire_length_um,541281
