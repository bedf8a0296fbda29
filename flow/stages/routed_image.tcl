# Picture of a routed level, drawn by the open tool from the final DEF
source [file join [file dirname [info script]] .. lib common.tcl]

read_physical_views
read_def [file join [stage_dir final] $::flow_design.def]

# Macros and partitions, and the signal routes on M2 to M7, without the
# supply mesh, fill or cell outlines
set ::image_file [file join $::flow_build ${::flow_design}_routed.png]
proc draw_routes {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::image_file
}
gui::show draw_routes false
