# Picture of a level's final layout with its spare cells highlighted, drawn by
# the open tool from the final DEF
source [file join [file dirname [info script]] .. lib common.tcl]

read_physical_views
read_def [file join [stage_dir final] $::flow_design.def]

set ::spares {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend ::spares [$inst getName]
  }
}
if {[llength $::spares] == 0} {
  error "no spare cell in the final DEF"
}
puts "spares: [llength $::spares] highlighted"

proc draw_spares {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M2 M3 M4 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::spares {
    gui::highlight_inst $name 0
  }
  save_image -width 1600 [file join $::flow_build $::flow_design\_spares.png]
}
gui::show draw_spares false
