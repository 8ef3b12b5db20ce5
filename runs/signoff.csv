name,figure,value
rsmp_tile,bench_cycles,7176
rsmp_tile,bench_latency,7
rsmp_tile,bench_line_cycles,512
rsmp_tile,cell_area_um2,512693
rsmp_tile,core_area_um2,729842
rsmp_tile,die_area_um2,734059
rsmp_tile,excepted_endpoints,7650
rsmp_tile,exceptions,8
rsmp_tile,hold_slack_ns,0.033498
rsmp_tile,max_delays_ns,48.6956
rsmp_tile,period_ns,8.6956
rsmp_tile,power_mw,14.1291
rsmp_tile,setup_slack_ns,0.198156
rsmp_tile,synth_cells,24687
rsmp_tile,timed_endpoints,23457
rsmp_tile,wire_length_um,1.37691e+06
rsmp_top,bench_full_load_end_ns,398846
rsmp_top,bench_full_load_start_ns,118348
rsmp_top,bench_idle_end_ns,37245
rsmp_top,bench_idle_start_ns,2461
rsmp_top,bench_line_cycles,512
rsmp_top,bench_line_cycles_mean,512
rsmp_top,cell_area_um2,459357
rsmp_top,core_area_um2,6.0273e+06
rsmp_top,die_area_um2,6.14916e+06
rsmp_top,excepted_endpoints,7236
rsmp_top,exceptions,9
rsmp_top,hold_slack_ns,0.02032
rsmp_top,max_delays_ns,75.2421
rsmp_top,period_ns,8.6956
rsmp_top,power_mw,135.594
rsmp_top,setup_slack_ns,0.115937
rsmp_top,synth_cells,16769
rsmp_top,timed_endpoints,23955
rsmp_top,wire_length_um,2.06838e+06
