name,figure,value
rmsc,bench_latency_margin_cycles,2
rmsc,bench_pixels_per_kilocycle,1000
rmsc,cell_area_um2,8198.89
rmsc,core_area_um2,41419.6
rmsc,die_area_um2,42358
rmsc,excepted_endpoints,2908
rmsc,exceptions,17
rmsc,hold_slack_ns,0.005182
rmsc,max_delays_ns,1
rmsc,period_ns,1
rmsc,power_mw,109.429
rmsc,setup_slack_ns,0.028306
rmsc,synth_cells,58346
rmsc,timed_endpoints,32349
rmsc,wire_length_um,554930
rmsc_eco,bench_latency_margin_cycles,2
rmsc_eco,bench_pixels_per_kilocycle,1000
rmsc_eco,cell_area_um2,8196.66
rmsc_eco,core_area_um2,41419.6
rmsc_eco,die_area_um2,42358
rmsc_eco,eco_cells_changed,103
rmsc_eco,eco_nets_rerouted,561
rmsc_eco,excepted_endpoints,2908
rmsc_eco,exceptions,17
rmsc_eco,hold_slack_ns,0.005972
rmsc_eco,max_delays_ns,1
rmsc_eco,moved_cells_pct,0.00302723
rmsc_eco,period_ns,1
rmsc_eco,power_mw,109.894
rmsc_eco,setup_slack_ns,0.015242
rmsc_eco,synth_cells,58346
rmsc_eco,timed_endpoints,32349
rmsc_eco,wire_length_um,554946
