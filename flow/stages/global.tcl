source [file join [file dirname [info script]] .. lib common.tcl]

load_stage scan

# First placement, to stitch the chains by location
global_placement -density $::place_density
source [design_file scan.tcl]

# Timing-driven placement with the chains in, and routability-driven where
# the design asks for it
buffer_ports
design_hook global
set routability {}
if {$::place_routability} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $::place_density

check_constraints
save_stage global
