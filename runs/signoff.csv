name,figure,value
dms_partition,bench_activity_end_ns,297076
dms_partition,bench_activity_start_ns,185904
dms_partition,bench_batch_cycles,61635
dms_partition,cell_area_um2,3692.73
dms_partition,core_area_um2,14347.2
dms_partition,die_area_um2,14436.3
dms_partition,excepted_endpoints,136
dms_partition,exceptions,3
dms_partition,hold_slack_ns,0.00381
dms_partition,max_delays_ns,0.889
dms_partition,period_ns,0.889
dms_partition,power_mw,48.2127
dms_partition,setup_slack_ns,0.023021
dms_partition,synth_cells,20306
dms_partition,timed_endpoints,24174
dms_partition,wire_length_um,159200
