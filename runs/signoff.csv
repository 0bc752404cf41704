name,figure,value
rmsc,bench_latency_margin_cycles,2
rmsc,bench_pixels_per_kilocycle,1000
rmsc,cell_area_um2,8182.88
rmsc,core_area_um2,41419.6
rmsc,die_area_um2,42358
rmsc,excepted_endpoints,2908
rmsc,exceptions,17
rmsc,hold_slack_ns,0.004442
rmsc,max_delays_ns,1
rmsc,period_ns,1
rmsc,power_mw,109.483
rmsc,setup_slack_ns,0.030193
rmsc,synth_cells,58346
rmsc,timed_endpoints,32349
rmsc,wire_length_um,554859
rmsc_eco,bench_latency_margin_cycles,2
rmsc_eco,bench_pixels_per_kilocycle,1000
rmsc_eco,cell_area_um2,8181.29
rmsc_eco,core_area_um2,41419.6
rmsc_eco,die_area_um2,42358
rmsc_eco,eco_cells_changed,115
rmsc_eco,eco_nets_rerouted,593
rmsc_eco,excepted_endpoints,2908
rmsc_eco,exceptions,17
rmsc_eco,hold_slack_ns,0.00516
rmsc_eco,max_delays_ns,1
rmsc_eco,moved_cells_pct,0.00303674
rmsc_eco,period_ns,1
rmsc_eco,power_mw,109.947
rmsc_eco,setup_slack_ns,0.016323
rmsc_eco,synth_cells,58346
rmsc_eco,timed_endpoints,32349
rmsc_eco,wire_length_um,554891
rmsc_eco2,bench_cnn_off_from_ns,161.5
rmsc_eco2,bench_cnn_off_to_ns,5117.5
rmsc_eco2,bench_latency_margin_cycles,2
rmsc_eco2,bench_pixels_per_kilocycle,1000
rmsc_eco2,cell_area_um2,8181.49
rmsc_eco2,core_area_um2,41419.6
rmsc_eco2,die_area_um2,42358
rmsc_eco2,eco2_cells_moved,0
rmsc_eco2,eco_cells_changed,2
rmsc_eco2,eco_nets_rerouted,106
rmsc_eco2,excepted_endpoints,2908
rmsc_eco2,exceptions,17
rmsc_eco2,hold_slack_ns,0.005569
rmsc_eco2,max_delays_ns,1
rmsc_eco2,period_ns,1
rmsc_eco2,power_mw,109.948
rmsc_eco2,setup_slack_ns,0.014742
rmsc_eco2,synth_cells,58185
rmsc_eco2,timed_endpoints,32349
rmsc_eco2,wire_length_um,555048
rmsc_metal,bench_cnn_off_from_ns,161.5
rmsc_metal,bench_cnn_off_to_ns,5117.5
rmsc_metal,bench_latency_margin_cycles,2
rmsc_metal,bench_pixels_per_kilocycle,1000
rmsc_metal,cell_area_um2,8258.48
rmsc_metal,core_area_um2,41419.6
rmsc_metal,die_area_um2,42358
rmsc_metal,eco_nets_rerouted,9
rmsc_metal,excepted_endpoints,2908
rmsc_metal,exceptions,17
rmsc_metal,hold_slack_ns,0.005184
rmsc_metal,max_delays_ns,1
rmsc_metal,metal_cells_changed,0
rmsc_metal,period_ns,1
rmsc_metal,power_mw,109.951
rmsc_metal,setup_slack_ns,0.016314
rmsc_metal,synth_cells,58271
rmsc_metal,timed_endpoints,32349
rmsc_metal,wire_length_um,556146
rmsc_metal2,bench_cnn_off_from_ns,161.5
rmsc_metal2,bench_cnn_off_to_ns,5117.5
rmsc_metal2,bench_latency_margin_cycles,2
rmsc_metal2,bench_pixels_per_kilocycle,1000
rmsc_metal2,cell_area_um2,8258.48
rmsc_metal2,core_area_um2,41419.6
rmsc_metal2,die_area_um2,42358
rmsc_metal2,eco_nets_rerouted,28
rmsc_metal2,excepted_endpoints,2916
rmsc_metal2,exceptions,17
rmsc_metal2,hold_slack_ns,0.005184
rmsc_metal2,max_delays_ns,1
rmsc_metal2,metal_cells_changed,0
rmsc_metal2,period_ns,1
rmsc_metal2,power_mw,109.951
rmsc_metal2,setup_slack_ns,0.016314
rmsc_metal2,synth_cells,58317
rmsc_metal2,timed_endpoints,32351
rmsc_metal2,wire_length_um,556350
rmsc_spare,bench_cnn_off_from_ns,161.5
rmsc_spare,bench_cnn_off_to_ns,5117.5
rmsc_spare,bench_latency_margin_cycles,2
rmsc_spare,bench_pixels_per_kilocycle,1000
rmsc_spare,cell_area_um2,8258.48
rmsc_spare,core_area_um2,41419.6
rmsc_spare,die_area_um2,42358
rmsc_spare,eco_cells_changed,825
rmsc_spare,eco_nets_rerouted,504
rmsc_spare,excepted_endpoints,2908
rmsc_spare,exceptions,17
rmsc_spare,hold_slack_ns,0.005184
rmsc_spare,max_delays_ns,1
rmsc_spare,period_ns,1
rmsc_spare,power_mw,109.951
rmsc_spare,setup_slack_ns,0.016314
rmsc_spare,spare_start_cells_moved,0
rmsc_spare,synth_cells,58185
rmsc_spare,timed_endpoints,32349
rmsc_spare,wire_length_um,556104
