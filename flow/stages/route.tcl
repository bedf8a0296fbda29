source [file join [file dirname [info script]] .. lib common.tcl]
source [design_file eco.tcl]

set ::clock_tree_built 1
load_stage global_route {slow fast}

# Detailed routes
design_hook route
set drc_file [file join [stage_dir route] drc.rpt]
detailed_route -output_drc $drc_file -verbose 1

# Antennas
# The platform's technology LEF has no antenna rules, so the check finds
# nothing there; a design with rules and a diode cell gets one round of
# repair and routing.
set antenna_file [file join [stage_dir route] antenna.rpt]
if {[check_antennas -report_file $antenna_file] > 0} {
  if {$::antenna_diode eq ""} {
    error "antenna violations and no diode cell to repair them, see $antenna_file"
  }
  repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
  detailed_route -output_drc $drc_file -verbose 1
  if {[check_antennas -report_file $antenna_file] > 0} {
    error "antenna violations left after repair, see $antenna_file"
  }
}

# Timing on the routed wires, where the layout tool has a repair for them
flow_hook routed

set violations [count_markers $drc_file]
if {$violations > 0} {
  error "$violations routing violations left, see $drc_file"
}

report_stage_area route
save_stage route
