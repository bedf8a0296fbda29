source [file join [file dirname [info script]] .. lib common.tcl]
source [design_file eco.tcl]

set ::clock_tree_built 1
load_stage cts {slow fast}
estimate_parasitics -placement
report_clocked_timing global_route placed

# Global routes
foreach {layers adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
design_hook global_route
global_route -congestion_report_file [file join [stage_dir global_route] congestion_first.rpt] -verbose
estimate_parasitics -global_routing
report_clocked_timing global_route routed

# Repair on the routes' own parasitics. Hold was repaired with a margin
# behind the tree, and here only ends that now miss are mended, because
# padding ends that meet adds hundreds of buffers in the crowded channels.
flow_hook repair
repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin \
  -max_utilization $::repair_max_utilization
repair_timing -setup -setup_margin $::setup_margin -max_utilization $::repair_max_utilization
repair_timing -hold -hold_margin $::route_hold_margin -max_utilization $::repair_max_utilization
detailed_placement
check_placement -verbose

# The repaired design is routed again in full, which leaves fewer crowded
# edges than patching the first routes. The first routes' markers are taken
# off, or the report would repeat them.
set markers [[block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_file [file join [stage_dir global_route] congestion.rpt]
global_route -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_clocked_timing global_route repaired
report_stage_area global_route
check_global_routes $congestion_file
save_stage global_route
