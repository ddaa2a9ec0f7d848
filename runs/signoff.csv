name,figure,value
biggar_cbt,bench_ack_latency_max_cycles,8
biggar_cbt,bench_merge_width,32
biggar_cbt,bench_update_interval_cycles,6
biggar_cbt,cell_area_um2,2920.74
biggar_cbt,core_area_um2,426134
biggar_cbt,die_area_um2,429128
biggar_cbt,excepted_endpoints,1798
biggar_cbt,exceptions,8
biggar_cbt,hold_slack_ns,-0.022395
biggar_cbt,max_delays_ns,11
biggar_cbt,period_ns,1.0667
biggar_cbt,setup_slack_ns,-0.134135
biggar_cbt,synth_cells,11836
biggar_cbt,timed_endpoints,16220
biggar_cbt,wire_length_um,478305
cbt_slice,bench_ack_latency_max_cycles,8
cbt_slice,bench_merge_width,32
cbt_slice,bench_update_interval_cycles,6
cbt_slice,cell_area_um2,18486
cbt_slice,core_area_um2,43374.9
cbt_slice,die_area_um2,44281
cbt_slice,excepted_endpoints,0
cbt_slice,exceptions,1
cbt_slice,hold_slack_ns,0.005222
cbt_slice,period_ns,1.0667
cbt_slice,power_mw,46.8996
cbt_slice,setup_slack_ns,-0.04031
cbt_slice,synth_cells,102684
cbt_slice,timed_endpoints,52586
cbt_slice,update_interval_excess_cycles,0
cbt_slice,wire_length_um,1.63524e+06
