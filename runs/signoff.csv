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
turriff_rhe,bench_activates_per_kcycle,571
turriff_rhe,bench_cycles,9613
turriff_rhe,bench_reads_per_kcycle,1000
turriff_rhe,cell_area_um2,272325
turriff_rhe,core_area_um2,8.8183e+06
turriff_rhe,die_area_um2,8.84798e+06
turriff_rhe,excepted_endpoints,5090
turriff_rhe,exceptions,25
turriff_rhe,hold_slack_ns,0.071203
turriff_rhe,max_delays_ns,65.272
turriff_rhe,period_ns,7.272
turriff_rhe,power_mw,142.021
turriff_rhe,setup_slack_ns,0.918908
turriff_rhe,synth_cells,8089
turriff_rhe,timed_endpoints,16231
turriff_rhe,wire_length_um,2.11771e+06
