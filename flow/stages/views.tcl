source [file join [file dirname [info script]] .. lib common.tcl]

# Views count no driver at the pins: the driving cell would be added into every arc
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
load_stage final
read_spef [file join [stage_dir final] ${::flow_design}_$::corner.spef]

set folder [file join $::flow_build views]
file mkdir $folder
write_timing_model -library_name ${::flow_design}_$::corner \
  [file join $folder ${::flow_design}_$::corner.lib]
if {$::corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $::flow_design.lef]
}
