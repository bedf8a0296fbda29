source [file join [file dirname [info script]] .. lib common.tcl]

set ::clock_tree_built 1
load_stage route {slow fast}

# Fill every row, which the stream checks need
design_hook final
filler_placement $::fill_cells
global_connect
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_sdc [file join [stage_dir final] $::flow_design.sdc]

# Parasitics for each corner. The platform has one set of extraction rules,
# so every corner's file holds the same extraction.
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
foreach corner {slow typical fast} {
  write_spef [file join [stage_dir final] ${::flow_design}_$corner.spef]
}

# Timing on the files just written. The constraints are read again, so that
# the port budgets' reference register is picked on extracted latencies as
# sign-off picks it; with the one picked on estimates, hold at the tile inputs
# read 5 ps better than sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner [file join [stage_dir final] ${::flow_design}_$corner.spef]
}
set_timing_context
report_clocked_timing final extracted
report_stage_area final
