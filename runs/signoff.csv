name,figure,value
rss_chip,bench_bist_cycles,5649
rss_chip,bench_line_latency_cycles,4
rss_chip,bench_spans_per_line,480
rss_chip,cell_area_um2,876900
rss_chip,core_area_um2,4.27002e+06
rss_chip,die_area_um2,8.03272e+06
rss_chip,die_height_over_width,1.24312
rss_chip,excepted_endpoints,1108
rss_chip,exceptions,14
rss_chip,hold_slack_ns,0.111132
rss_chip,max_delays_ns,8.62
rss_chip,period_ns,8.62
rss_chip,power_mw,34.8777
rss_chip,setup_slack_ns,0.954597
rss_chip,synth_cells,26765
rss_chip,timed_endpoints,88614
rss_chip,wire_length_um,4.26789e+06
rss_chip-eco,bench_bist_cycles,5647
rss_chip-eco,bench_line_latency_cycles,4
rss_chip-eco,bench_spans_per_line,480
rss_chip-eco,cell_area_um2,817458
rss_chip-eco,core_area_um2,4.27002e+06
rss_chip-eco,die_area_um2,8.03272e+06
rss_chip-eco,die_height_over_width,1.24312
rss_chip-eco,excepted_endpoints,1096
rss_chip-eco,exceptions,14
rss_chip-eco,hold_slack_ns,0.039461
rss_chip-eco,max_delays_ns,8.62
rss_chip-eco,period_ns,8.62
rss_chip-eco,power_mw,48.9377
rss_chip-eco,setup_slack_ns,1.08067
rss_chip-eco,synth_cells,29883
rss_chip-eco,timed_endpoints,86382
rss_chip-eco,wire_length_um,3.99176e+06
rss_chip_133,bench_bist_cycles,5649
rss_chip_133,bench_line_latency_cycles,6
rss_chip_133,bench_spans_per_line,480
rss_chip_133,cell_area_um2,876900
rss_chip_133,core_area_um2,4.27002e+06
rss_chip_133,die_area_um2,8.03272e+06
rss_chip_133,die_height_over_width,1.24312
rss_chip_133,excepted_endpoints,1108
rss_chip_133,exceptions,14
rss_chip_133,hold_slack_ns,0.111132
rss_chip_133,max_delays_ns,7.5
rss_chip_133,period_ns,7.5
rss_chip_133,power_mw,39.7776
rss_chip_133,setup_slack_ns,0.352375
rss_chip_133,synth_cells,26765
rss_chip_133,timed_endpoints,88614
rss_chip_133,wire_length_um,4.26789e+06
