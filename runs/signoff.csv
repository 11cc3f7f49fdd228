name,figure,value
rss_chip,bench_bist_cycles,5647
rss_chip,bench_line_latency_cycles,4
rss_chip,bench_spans_per_line,480
rss_chip,cell_area_um2,804501
rss_chip,core_area_um2,4.27002e+06
rss_chip,die_area_um2,8.03272e+06
rss_chip,die_height_over_width,1.24312
rss_chip,excepted_endpoints,1100
rss_chip,exceptions,14
rss_chip,hold_slack_ns,0.099359
rss_chip,max_delays_ns,8.62
rss_chip,period_ns,8.62
rss_chip,power_mw,49.6928
rss_chip,setup_slack_ns,0.653663
rss_chip,synth_cells,29739
rss_chip,timed_endpoints,86382
rss_chip,wire_length_um,3.74413e+06
