# Slack of the paths through each net that the ECO made, and the slew at its loads, on the final
# parasitics of one corner
source [file join $::env(FLOW_ROOT) flow lib common.tcl]

set ::clock_tree_built 1
read_platform_views
read_db [stage_db final]
read_spef [file join [stage_dir final] ${::flow_design}_$::corner.spef]
set_timing_context

set out [open [file join [stage_dir final] eco_paths_$::corner.txt] w]
puts $out "net setup_ps hold_ps worst_load_slew_ps loads"
set names [lsort [lmap net [get_nets eco_batch_*] {get_full_name $net}]]
if {[llength $names] == 0} {
  error "eco: no net of the ECO in the database"
}
foreach net $names {
  set row [list $net]
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco: no $kind path through $net"
    }
    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
  }
  set slew 0.0
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend row [format %.1f $slew] [llength $loads]
  puts $out [join $row " "]
}
close $out
