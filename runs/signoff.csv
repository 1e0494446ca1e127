name,figure,value
csu_channel,bench_update_cycles,1060
csu_channel,cell_area_um2,7903.96
csu_channel,core_area_um2,21723
csu_channel,die_area_um2,22404.2
csu_channel,excepted_endpoints,0
csu_channel,exceptions,2
csu_channel,hold_slack_ns,0.011767
csu_channel,period_ns,0.709
csu_channel,power_mw,45.4102
csu_channel,setup_slack_ns,0.019444
csu_channel,synth_cells,36719
csu_channel,timed_endpoints,34506
csu_channel,wire_length_um,246590
csu_channel_lowleak,bench_update_cycles,1060
csu_channel_lowleak,cell_area_um2,7903.96
csu_channel_lowleak,core_area_um2,21723
csu_channel_lowleak,die_area_um2,22404.2
csu_channel_lowleak,excepted_endpoints,0
csu_channel_lowleak,exceptions,2
csu_channel_lowleak,hold_slack_ns,0.011767
csu_channel_lowleak,period_ns,0.709
csu_channel_lowleak,power_mw,44.3452
csu_channel_lowleak,setup_slack_ns,0.006005
csu_channel_lowleak,synth_cells,36719
csu_channel_lowleak,timed_endpoints,34506
csu_channel_lowleak,wire_length_um,246590
shendi_csu,bench_update_cycles,1059
shendi_csu,bench_xchan_latency_cycles,19
shendi_csu,cell_area_um2,5696.39
shendi_csu,core_area_um2,165180
shendi_csu,die_area_um2,165180
shendi_csu,excepted_endpoints,504
shendi_csu,exceptions,12
shendi_csu,hold_slack_ns,0.009163
shendi_csu,max_delays_ns,0.709
shendi_csu,period_ns,0.709
shendi_csu,power_mw,281.182
shendi_csu,setup_slack_ns,0.014207
shendi_csu,synth_cells,21689
shendi_csu,timed_endpoints,19478
shendi_csu,wire_length_um,300698
shendi_csu_lowleak,bench_update_cycles,1059
shendi_csu_lowleak,bench_xchan_latency_cycles,19
shendi_csu_lowleak,cell_area_um2,5696.39
shendi_csu_lowleak,core_area_um2,165180
shendi_csu_lowleak,die_area_um2,165180
shendi_csu_lowleak,excepted_endpoints,504
shendi_csu_lowleak,exceptions,12
shendi_csu_lowleak,hold_slack_ns,0.009163
shendi_csu_lowleak,max_delays_ns,0.709
shendi_csu_lowleak,period_ns,0.709
shendi_csu_lowleak,power_mw,274.447
shendi_csu_lowleak,setup_slack_ns,0.00609
shendi_csu_lowleak,synth_cells,21689
shendi_csu_lowleak,timed_endpoints,19478
shendi_csu_lowleak,wire_length_um,300698
