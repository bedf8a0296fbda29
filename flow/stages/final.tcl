source [file join [file dirname [info script]] .. lib common.tcl]

set ::clock_tree_built 1
load_stage final_repair {slow fast}

# Fill every row, which the stream checks need
design_hook final
filler_placement $::fill_cells
global_connect
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage final
write_sdc [file join [stage_dir final] $::flow_design.sdc]

report_stage_area final
