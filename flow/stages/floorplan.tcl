source [file join [file dirname [info script]] .. lib common.tcl]

read_platform_views
read_verilog $::netlist_file
link_design $::top_module
set_timing_context

source [design_file floorplan.tcl]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

check_macros
report_stage_area floorplan
save_stage floorplan
