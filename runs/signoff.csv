name,figure,value
dms_partition,bench_activity_end_ns,297076
dms_partition,bench_activity_start_ns,185904
dms_partition,bench_batch_cycles,61635
dms_partition,cell_area_um2,3778.51
dms_partition,core_area_um2,14835.4
dms_partition,die_area_um2,14927.6
dms_partition,excepted_endpoints,144
dms_partition,exceptions,3
dms_partition,hold_slack_ns,0.008835
dms_partition,max_delays_ns,0.889
dms_partition,period_ns,0.889
dms_partition,power_mw,27.5395
dms_partition,setup_slack_ns,0.042861
dms_partition,synth_cells,20468
dms_partition,timed_endpoints,24188
dms_partition,wire_length_um,162280
dms_top,bench_activity_end_ns,297076
dms_top,bench_activity_start_ns,185904
dms_top,bench_batch_cycles,61635
dms_top,cell_area_um2,3928.03
dms_top,core_area_um2,173069
dms_top,die_area_um2,173519
dms_top,excepted_endpoints,2803
dms_top,exceptions,19
dms_top,hold_slack_ns,0.009638
dms_top,max_delays_ns,0.889
dms_top,period_ns,0.889
dms_top,power_mw,258.5
dms_top,setup_slack_ns,0.017009
dms_top,synth_cells,13070
dms_top,timed_endpoints,31998
dms_top,wire_length_um,448953
dms_top_batch,bench_activity_end_ns,297076
dms_top_batch,bench_activity_start_ns,185904
dms_top_batch,bench_batch_cycles,61635
dms_top_batch,cell_area_um2,3928.03
dms_top_batch,core_area_um2,173069
dms_top_batch,die_area_um2,173519
dms_top_batch,excepted_endpoints,2805
dms_top_batch,exceptions,19
dms_top_batch,hold_slack_ns,0.009558
dms_top_batch,max_delays_ns,0.889
dms_top_batch,period_ns,0.889
dms_top_batch,power_mw,258.501
dms_top_batch,setup_slack_ns,0.012402
dms_top_batch,synth_cells,13155
dms_top_batch,timed_endpoints,32000
dms_top_batch,wire_length_um,449264
