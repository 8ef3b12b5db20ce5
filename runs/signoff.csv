name,figure,value
rsmp_tile,bench_cycles,7176
rsmp_tile,bench_latency,7
rsmp_tile,bench_line_cycles,512
rsmp_tile,cell_area_um2,523696
rsmp_tile,core_area_um2,729842
rsmp_tile,die_area_um2,734059
rsmp_tile,excepted_endpoints,7654
rsmp_tile,exceptions,8
rsmp_tile,hold_slack_ns,0.034948
rsmp_tile,max_delays_ns,48.6956
rsmp_tile,period_ns,8.6956
rsmp_tile,power_mw,14.3325
rsmp_tile,setup_slack_ns,0.040334
rsmp_tile,synth_cells,24687
rsmp_tile,timed_endpoints,23459
rsmp_tile,wire_length_um,1.4496e+06
rsmp_top,bench_full_load_end_ns,398846
rsmp_top,bench_full_load_start_ns,118348
rsmp_top,bench_idle_end_ns,37245
rsmp_top,bench_idle_start_ns,2461
rsmp_top,bench_line_cycles,512
rsmp_top,bench_line_cycles_mean,512
rsmp_top,cell_area_um2,517995
rsmp_top,core_area_um2,6.0273e+06
rsmp_top,die_area_um2,6.14916e+06
rsmp_top,excepted_endpoints,7382
rsmp_top,exceptions,9
rsmp_top,hold_slack_ns,0.019286
rsmp_top,max_delays_ns,76.6709
rsmp_top,period_ns,8.6956
rsmp_top,power_mw,138.475
rsmp_top,setup_slack_ns,0.024039
rsmp_top,synth_cells,17075
rsmp_top,timed_endpoints,24420
rsmp_top,wire_length_um,2.25715e+06
rsmp_top_eco,bench_full_load_end_ns,398846
rsmp_top_eco,bench_full_load_start_ns,118348
rsmp_top_eco,bench_idle_end_ns,37245
rsmp_top_eco,bench_idle_start_ns,2461
rsmp_top_eco,bench_line_cycles,512
rsmp_top_eco,bench_line_cycles_mean,512
rsmp_top_eco,cell_area_um2,465907
rsmp_top_eco,core_area_um2,6.0273e+06
rsmp_top_eco,die_area_um2,6.14916e+06
rsmp_top_eco,excepted_endpoints,7282
rsmp_top_eco,exceptions,9
rsmp_top_eco,hold_slack_ns,0.015165
rsmp_top_eco,max_delays_ns,75.7549
rsmp_top_eco,period_ns,8.6956
rsmp_top_eco,power_mw,135.82
rsmp_top_eco,setup_slack_ns,0.033682
rsmp_top_eco,synth_cells,16975
rsmp_top_eco,timed_endpoints,24230
rsmp_top_eco,wire_length_um,2.15719e+06
