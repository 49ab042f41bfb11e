name,figure,value
rhe_channel,bench_activates_per_kcycle,571
rhe_channel,bench_cycles,9613
rhe_channel,bench_reads_per_kcycle,1000
rhe_channel,cell_area_um2,632523
rhe_channel,core_area_um2,1.63453e+06
rhe_channel,die_area_um2,1.65752e+06
rhe_channel,excepted_endpoints,0
rhe_channel,exceptions,4
rhe_channel,hold_slack_ns,0.090439
rhe_channel,period_ns,7.272
rhe_channel,power_mw,28.7297
rhe_channel,setup_slack_ns,0.348638
rhe_channel,synth_cells,31742
rhe_channel,timed_endpoints,25275
rhe_channel,wire_length_um,2.51789e+06
turriff_rhe,bench_activates_per_kcycle,571
turriff_rhe,bench_cycles,9613
turriff_rhe,bench_reads_per_kcycle,1000
turriff_rhe,cell_area_um2,269235
turriff_rhe,core_area_um2,8.8183e+06
turriff_rhe,die_area_um2,8.84798e+06
turriff_rhe,excepted_endpoints,5068
turriff_rhe,exceptions,25
turriff_rhe,hold_slack_ns,0.084707
turriff_rhe,max_delays_ns,65.272
turriff_rhe,period_ns,7.272
turriff_rhe,power_mw,139.325
turriff_rhe,setup_slack_ns,1.07499
turriff_rhe,synth_cells,8112
turriff_rhe,timed_endpoints,16227
turriff_rhe,wire_length_um,2.03838e+06
