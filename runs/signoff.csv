name,figure,value
cbt_slice,bench_ack_latency_max_cycles,8
cbt_slice,bench_merge_width,32
cbt_slice,bench_update_interval_cycles,6
cbt_slice,cell_area_um2,17331.6
cbt_slice,core_area_um2,41965.9
cbt_slice,die_area_um2,42857
cbt_slice,excepted_endpoints,0
cbt_slice,exceptions,1
cbt_slice,hold_slack_ns,-0.013037
cbt_slice,period_ns,1.0667
cbt_slice,setup_slack_ns,-1.74081
cbt_slice,synth_cells,100139
cbt_slice,timed_endpoints,48752
cbt_slice,update_interval_excess_cycles,0
cbt_slice,wire_length_um,1.49788e+06
