name,figure,value
rhe_channel,bench_activates_per_kcycle,571
rhe_channel,bench_cycles,9613
rhe_channel,bench_reads_per_kcycle,1000
rhe_channel,cell_area_um2,632199
rhe_channel,core_area_um2,1.63453e+06
rhe_channel,die_area_um2,1.65752e+06
rhe_channel,excepted_endpoints,0
rhe_channel,exceptions,4
rhe_channel,hold_slack_ns,0.051227
rhe_channel,period_ns,7.272
rhe_channel,power_mw,29.1874
rhe_channel,setup_slack_ns,0.359639
rhe_channel,synth_cells,31742
rhe_channel,timed_endpoints,25275
rhe_channel,wire_length_um,2.57148e+06
