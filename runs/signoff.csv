name,figure,value
rsmp_tile,bench_cycles,7171
rsmp_tile,bench_latency,7
rsmp_tile,bench_line_cycles,512
rsmp_tile,cell_area_um2,511757
rsmp_tile,core_area_um2,729842
rsmp_tile,die_area_um2,734059
rsmp_tile,excepted_endpoints,7650
rsmp_tile,exceptions,8
rsmp_tile,hold_slack_ns,0.062636
rsmp_tile,max_delays_ns,48.6956
rsmp_tile,period_ns,8.6956
rsmp_tile,power_mw,14.2212
rsmp_tile,setup_slack_ns,0.131863
rsmp_tile,synth_cells,24792
rsmp_tile,timed_endpoints,23452
rsmp_tile,wire_length_um,1.36888e+06
