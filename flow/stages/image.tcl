# Picture of a saved stage, drawn by the open tool from the stage's DEF
source [file join [file dirname [info script]] .. lib common.tcl]

set stage [flow_setting FLOW_STAGE place]
read_physical_views
read_def [file join [stage_dir $stage] $::flow_design.def]

# Cells, macros and the M5 straps, without rails, the mesh above M5 or
# signal nets
set ::image_file [file join $::flow_build $::flow_design.png]
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M2 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::image_density_map} {
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 3
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width 1200 $::image_file
}
gui::show draw_placement false
