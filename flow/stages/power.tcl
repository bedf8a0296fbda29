source [file join [file dirname [info script]] .. lib common.tcl]

load_stage floorplan
source [design_file power.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies
save_stage power
