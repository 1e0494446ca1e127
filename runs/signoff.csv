name,figure,value
csu_channel,bench_update_cycles,1060
csu_channel,cell_area_um2,7948.86
csu_channel,core_area_um2,21723
csu_channel,die_area_um2,22404.2
csu_channel,excepted_endpoints,0
csu_channel,exceptions,2
csu_channel,hold_slack_ns,0.007465
csu_channel,period_ns,0.709
csu_channel,power_mw,43.9586
csu_channel,setup_slack_ns,0.020267
csu_channel,synth_cells,36572
csu_channel,timed_endpoints,33860
csu_channel,wire_length_um,236303
