name,figure,value
lpl,bench_active_end_ns,40933.3
lpl,bench_active_start_ns,37899.4
lpl,bench_cycles,55308
lpl,bench_latency_cycles,7
lpl,bench_pixels_per_cycle,4
lpl,cell_area_um2,11457.3
lpl,core_area_um2,23914.8
lpl,die_area_um2,24869
lpl,die_aspect,2
lpl,excepted_endpoints,338
lpl,exceptions,13
lpl,hold_slack_ns,0.003623
lpl,max_delays_ns,13.9814
lpl,period_ns,0.7407
lpl,power_mw,57.628
lpl,setup_slack_ns,0.026355
lpl,synth_cells,58291
lpl,timed_endpoints,81278
lpl,wire_length_um,430625
lpl_1500,bench_active_end_ns,37274.2
lpl_1500,bench_active_start_ns,34543.5
lpl_1500,bench_cycles,55958
lpl_1500,bench_latency_cycles,7
lpl_1500,bench_pixels_per_cycle,4
lpl_1500,cell_area_um2,11656.7
lpl_1500,core_area_um2,23914.8
lpl_1500,die_area_um2,24869
lpl_1500,die_aspect,2
lpl_1500,excepted_endpoints,338
lpl_1500,exceptions,13
lpl_1500,hold_slack_ns,0.003563
lpl_1500,max_delays_ns,13.8333
lpl_1500,period_ns,0.66667
lpl_1500,power_mw,64.7095
lpl_1500,setup_slack_ns,0.023464
lpl_1500,synth_cells,60406
lpl_1500,timed_endpoints,81278
lpl_1500,wire_length_um,437313
