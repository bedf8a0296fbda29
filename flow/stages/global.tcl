source [file join [file dirname [info script]] .. lib common.tcl]

load_stage scan

# First placement, to stitch the chains by location
global_placement -density $::place_density
source [design_file scan.tcl]

# Timing-driven placement with the chains in
buffer_ports
global_placement -timing_driven -density $::place_density

check_constraints
save_stage global
