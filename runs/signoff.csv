name,figure,value
lpl,bench_active_end_ns,40933.3
lpl,bench_active_start_ns,37899.4
lpl,bench_cycles,55308
lpl,bench_latency_cycles,7
lpl,bench_pixels_per_cycle,4
lpl,cell_area_um2,11644.6
lpl,core_area_um2,23914.8
lpl,die_area_um2,24869
lpl,die_aspect,2
lpl,excepted_endpoints,338
lpl,exceptions,13
lpl,hold_slack_ns,0.003805
lpl,max_delays_ns,13.9814
lpl,period_ns,0.7407
lpl,power_mw,54.6503
lpl,setup_slack_ns,0.024799
lpl,synth_cells,59090
lpl,timed_endpoints,81729
lpl,wire_length_um,435333
lpl_1500,bench_active_end_ns,37274.2
lpl_1500,bench_active_start_ns,34543.5
lpl_1500,bench_cycles,55958
lpl_1500,bench_latency_cycles,7
lpl_1500,bench_pixels_per_cycle,4
lpl_1500,cell_area_um2,11811.3
lpl_1500,core_area_um2,23914.8
lpl_1500,die_area_um2,24869
lpl_1500,die_aspect,2
lpl_1500,excepted_endpoints,338
lpl_1500,exceptions,13
lpl_1500,hold_slack_ns,0.003845
lpl_1500,max_delays_ns,13.8333
lpl_1500,period_ns,0.66667
lpl_1500,power_mw,61.7133
lpl_1500,setup_slack_ns,0.023011
lpl_1500,synth_cells,59227
lpl_1500,timed_endpoints,81729
lpl_1500,wire_length_um,437831
lpl_1500_eco,bench_active_end_ns,37274.2
lpl_1500_eco,bench_active_start_ns,34543.5
lpl_1500_eco,bench_cycles,55958
lpl_1500_eco,bench_latency_cycles,7
lpl_1500_eco,bench_pixels_per_cycle,4
lpl_1500_eco,cell_area_um2,11811.3
lpl_1500_eco,core_area_um2,23914.8
lpl_1500_eco,die_area_um2,24869
lpl_1500_eco,die_aspect,2
lpl_1500_eco,excepted_endpoints,338
lpl_1500_eco,exceptions,13
lpl_1500_eco,hold_slack_ns,0.003845
lpl_1500_eco,max_delays_ns,13.8333
lpl_1500_eco,period_ns,0.66667
lpl_1500_eco,power_mw,61.7142
lpl_1500_eco,setup_slack_ns,0.023011
lpl_1500_eco,synth_cells,60767
lpl_1500_eco,timed_endpoints,81733
lpl_1500_eco,wire_length_um,438164
lpl_3to1,bench_active_end_ns,40933.3
lpl_3to1,bench_active_start_ns,37899.4
lpl_3to1,bench_cycles,55308
lpl_3to1,bench_latency_cycles,7
lpl_3to1,bench_pixels_per_cycle,4
lpl_3to1,cell_area_um2,11679.2
lpl_3to1,core_area_um2,23672.3
lpl_3to1,die_area_um2,24837.5
lpl_3to1,die_aspect,3
lpl_3to1,excepted_endpoints,338
lpl_3to1,exceptions,13
lpl_3to1,hold_slack_ns,0.003557
lpl_3to1,max_delays_ns,13.9814
lpl_3to1,period_ns,0.7407
lpl_3to1,power_mw,54.3726
lpl_3to1,setup_slack_ns,0.023242
lpl_3to1,synth_cells,59134
lpl_3to1,timed_endpoints,81757
lpl_3to1,wire_length_um,438954
lpl_eco,bench_active_end_ns,40933.3
lpl_eco,bench_active_start_ns,37899.4
lpl_eco,bench_cycles,55308
lpl_eco,bench_latency_cycles,7
lpl_eco,bench_pixels_per_cycle,4
lpl_eco,cell_area_um2,11644.6
lpl_eco,core_area_um2,23914.8
lpl_eco,die_area_um2,24869
lpl_eco,die_aspect,2
lpl_eco,excepted_endpoints,338
lpl_eco,exceptions,13
lpl_eco,hold_slack_ns,0.00384
lpl_eco,max_delays_ns,13.9814
lpl_eco,period_ns,0.7407
lpl_eco,power_mw,54.651
lpl_eco,setup_slack_ns,0.024799
lpl_eco,synth_cells,59134
lpl_eco,timed_endpoints,81733
lpl_eco,wire_length_um,435670
lpl_par,bench_active_end_ns,40933.3
lpl_par,bench_active_start_ns,37899.4
lpl_par,bench_cycles,55308
lpl_par,bench_latency_cycles,7
lpl_par,bench_pixels_per_cycle,4
lpl_par,cell_area_um2,11698.6
lpl_par,core_area_um2,23914.8
lpl_par,die_area_um2,24869
lpl_par,die_aspect,2
lpl_par,excepted_endpoints,338
lpl_par,exceptions,13
lpl_par,hold_slack_ns,0.003341
lpl_par,max_delays_ns,13.9814
lpl_par,period_ns,0.7407
lpl_par,power_mw,56.3185
lpl_par,setup_slack_ns,0.027865
lpl_par,synth_cells,58817
lpl_par,timed_endpoints,82302
lpl_par,wire_length_um,448564
