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
