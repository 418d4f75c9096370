name,figure,value
lpl,bench_active_end_ns,40933.3
lpl,bench_active_start_ns,37899.4
lpl,bench_cycles,55308
lpl,bench_latency_cycles,7
lpl,bench_pixels_per_cycle,4
lpl,cell_area_um2,11469.1
lpl,core_area_um2,23914.8
lpl,die_area_um2,24869
lpl,die_aspect,2
lpl,excepted_endpoints,338
lpl,exceptions,13
lpl,hold_slack_ns,0.001145
lpl,max_delays_ns,13.9814
lpl,period_ns,0.7407
lpl,power_mw,57.8532
lpl,setup_slack_ns,0.025565
lpl,synth_cells,58291
lpl,timed_endpoints,81278
lpl,wire_length_um,431010
