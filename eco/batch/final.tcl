# The ECO top's final stage: the spliced DEF read back, checked for opens and rule
# violations, and saved with its netlist and constraints. The DEF itself is the spliced one.
source [file join $::env(FLOW_ROOT) flow lib common.tcl]

set ::clock_tree_built 1
set spliced_def $::env(ECO_DEF)

read_platform_views
read_def $spliced_def
set_timing_context

# Opens and dead ends by metal, then the router's own rule check of the whole top
set wiring_faults [check_wiring -verbose]
set drc_report [file join [stage_dir final] route_drc.rpt]
detailed_route -check_only -output_drc $drc_report
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set folder [stage_dir final]
file mkdir $folder
write_db [file join $folder $::flow_design.odb]
write_verilog [file join $folder $::flow_design.v]
write_sdc [file join $folder $::flow_design.sdc]
file copy -force $spliced_def [file join $folder $::flow_design.def]
report_stage_area final

if {$wiring_faults != 0} {
  error "eco: $wiring_faults wiring faults"
}
