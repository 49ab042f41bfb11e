name,figure,value
rhe_channel,bench_activates_per_kcycle,571
rhe_channel,bench_cycles,9622
rhe_channel,bench_reads_per_kcycle,1000
rhe_channel,cell_area_um2,661318
rhe_channel,core_area_um2,1.63453e+06
rhe_channel,die_area_um2,1.65752e+06
rhe_channel,excepted_endpoints,0
rhe_channel,exceptions,4
rhe_channel,hold_slack_ns,0.0604
rhe_channel,period_ns,7.272
rhe_channel,power_mw,28.4548
rhe_channel,setup_slack_ns,0.749965
rhe_channel,synth_cells,32597
rhe_channel,timed_endpoints,25690
rhe_channel,wire_length_um,2.5439e+06
rhe_channel_1333,bench_activates_per_kcycle,533
rhe_channel_1333,bench_cycles,10282
rhe_channel_1333,bench_reads_per_kcycle,1000
rhe_channel_1333,cell_area_um2,661318
rhe_channel_1333,core_area_um2,1.63453e+06
rhe_channel_1333,die_area_um2,1.65752e+06
rhe_channel_1333,excepted_endpoints,0
rhe_channel_1333,exceptions,4
rhe_channel_1333,hold_slack_ns,0.0604
rhe_channel_1333,period_ns,6
rhe_channel_1333,power_mw,33.3601
rhe_channel_1333,setup_slack_ns,0.088053
rhe_channel_1333,synth_cells,32597
rhe_channel_1333,timed_endpoints,25690
rhe_channel_1333,wire_length_um,2.5439e+06
turriff_rhe,bench_activates_per_kcycle,571
turriff_rhe,bench_cycles,9622
turriff_rhe,bench_reads_per_kcycle,1000
turriff_rhe,cell_area_um2,328094
turriff_rhe,core_area_um2,8.8183e+06
turriff_rhe,die_area_um2,8.84798e+06
turriff_rhe,excepted_endpoints,5068
turriff_rhe,exceptions,25
turriff_rhe,hold_slack_ns,0.051486
turriff_rhe,max_delays_ns,65.272
turriff_rhe,period_ns,7.272
turriff_rhe,power_mw,142.217
turriff_rhe,setup_slack_ns,1.29181
turriff_rhe,synth_cells,10298
turriff_rhe,timed_endpoints,18760
turriff_rhe,wire_length_um,2.20928e+06
turriff_rhe_1333,bench_activates_per_kcycle,533
turriff_rhe_1333,bench_cycles,10282
turriff_rhe_1333,bench_reads_per_kcycle,1000
turriff_rhe_1333,cell_area_um2,328094
turriff_rhe_1333,core_area_um2,8.8183e+06
turriff_rhe_1333,die_area_um2,8.84798e+06
turriff_rhe_1333,excepted_endpoints,5068
turriff_rhe_1333,exceptions,25
turriff_rhe_1333,hold_slack_ns,0.051486
turriff_rhe_1333,max_delays_ns,64
turriff_rhe_1333,period_ns,6
turriff_rhe_1333,power_mw,165.373
turriff_rhe_1333,setup_slack_ns,0.058007
turriff_rhe_1333,synth_cells,10298
turriff_rhe_1333,timed_endpoints,18760
turriff_rhe_1333,wire_length_um,2.20928e+06
