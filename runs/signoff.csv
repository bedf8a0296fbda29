name,figure,value
dms_partition,bench_activity_end_ns,297076
dms_partition,bench_activity_start_ns,185904
dms_partition,bench_batch_cycles,61635
dms_partition,cell_area_um2,3736.66
dms_partition,core_area_um2,14835.4
dms_partition,die_area_um2,14927.6
dms_partition,excepted_endpoints,136
dms_partition,exceptions,3
dms_partition,hold_slack_ns,0.009657
dms_partition,max_delays_ns,0.889
dms_partition,period_ns,0.889
dms_partition,power_mw,48.6046
dms_partition,setup_slack_ns,0.021411
dms_partition,synth_cells,20306
dms_partition,timed_endpoints,24174
dms_partition,wire_length_um,164486
dms_top,bench_activity_end_ns,297076
dms_top,bench_activity_start_ns,185904
dms_top,bench_batch_cycles,61635
dms_top,cell_area_um2,3867.48
dms_top,core_area_um2,173069
dms_top,die_area_um2,173519
dms_top,excepted_endpoints,2767
dms_top,exceptions,19
dms_top,hold_slack_ns,0.009795
dms_top,max_delays_ns,0.889
dms_top,period_ns,0.889
dms_top,power_mw,438.548
dms_top,setup_slack_ns,0.019884
dms_top,synth_cells,12982
dms_top,timed_endpoints,31918
dms_top,wire_length_um,448969
