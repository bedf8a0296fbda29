name,figure,value
dms_partition,bench_activity_end_ns,297076
dms_partition,bench_activity_start_ns,185904
dms_partition,bench_batch_cycles,61635
dms_partition,cell_area_um2,3766.76
dms_partition,core_area_um2,14835.4
dms_partition,die_area_um2,14927.6
dms_partition,excepted_endpoints,144
dms_partition,exceptions,3
dms_partition,hold_slack_ns,0.010021
dms_partition,max_delays_ns,0.889
dms_partition,period_ns,0.889
dms_partition,power_mw,27.509
dms_partition,setup_slack_ns,0.027539
dms_partition,synth_cells,20468
dms_partition,timed_endpoints,24188
dms_partition,wire_length_um,168279
dms_top,bench_activity_end_ns,297076
dms_top,bench_activity_start_ns,185904
dms_top,bench_batch_cycles,61635
dms_top,cell_area_um2,3908.5
dms_top,core_area_um2,173069
dms_top,die_area_um2,173519
dms_top,excepted_endpoints,2767
dms_top,exceptions,19
dms_top,hold_slack_ns,0.009452
dms_top,max_delays_ns,0.889
dms_top,period_ns,0.889
dms_top,power_mw,257.957
dms_top,setup_slack_ns,0.010255
dms_top,synth_cells,13066
dms_top,timed_endpoints,31926
dms_top,wire_length_um,443674
dms_top_framing,bench_activity_end_ns,297076
dms_top_framing,bench_activity_start_ns,185904
dms_top_framing,bench_batch_cycles,61635
dms_top_framing,cell_area_um2,3933.82
dms_top_framing,core_area_um2,173069
dms_top_framing,die_area_um2,173519
dms_top_framing,excepted_endpoints,2807
dms_top_framing,exceptions,19
dms_top_framing,hold_slack_ns,0.008427
dms_top_framing,max_delays_ns,0.889
dms_top_framing,period_ns,0.889
dms_top_framing,power_mw,257.997
dms_top_framing,setup_slack_ns,0.011638
dms_top_framing,synth_cells,13070
dms_top_framing,timed_endpoints,32000
dms_top_framing,wire_length_um,449165
