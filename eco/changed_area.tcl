# Picture of the area that the ECO changed, drawn by the open tool from a DEF, with the signal
# routes and the listed cells highlighted: the new cells after the ECO, or the swept ones in the
# release's DEF, drawn over the area that the first picture wrote. ECO_NETS may name a file of
# nets to highlight as well, such as those whose wires a metal-only ECO changes.
source [file join $::env(FLOW_ROOT) flow lib common.tcl]

read_physical_views
read_def $::env(ECO_DEF)

# The area: every listed cell, and a margin
set names {}
set channel [open $::env(ECO_CELLS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] > 0} {
    lappend names [lindex $line 0]
  }
}
close $channel
set box {}
set found {}
foreach name $names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend found $inst
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
if {$box eq {}} {
  error "no cell of $::env(ECO_CELLS) in $::env(ECO_DEF)"
}
if {[file exists $::env(ECO_AREA)]} {
  set channel [open $::env(ECO_AREA)]
  set area [string trim [read $channel]]
  close $channel
} else {
  set margin [dbu 10]
  set area [list [microns [expr {[lindex $box 0] - $margin}]] [microns [expr {[lindex $box 1] - $margin}]] \
    [microns [expr {[lindex $box 2] + $margin}]] [microns [expr {[lindex $box 3] + $margin}]]]
  set channel [open $::env(ECO_AREA) w]
  puts $channel $area
  close $channel
}
puts "area $area, [llength $found] listed cells"

proc draw_area {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $::found {
    gui::highlight_inst [$inst getName] 0
  }
  if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
    set channel [open $::env(ECO_NETS)]
    foreach name [split [string trim [read $channel]]] {
      if {[[block] findNet $name] ne "NULL"} {
        gui::highlight_net $name 1
      }
    }
    close $channel
  }
  save_image -area $::area -width 1200 $::env(ECO_IMAGE)
}
gui::show draw_area false
