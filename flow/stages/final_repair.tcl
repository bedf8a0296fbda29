source [file join [file dirname [info script]] .. lib common.tcl]
source [design_file eco.tcl]

# Hold repair on the routed layout, timed as the final timing and sign-off
# time it: on the parasitics of sign-off's extractor, read for each corner.
# The repair on the routed wires works on the layout tool's own extraction,
# which spreads each wire's capacitance along it where sign-off's extractor
# lumps it at the pieces' ends. On the top's long clock branches that read
# the hold of the result chain's hops into the merge 13 ps better than the
# final timing (r16). Only ends under the hold margin are padded, and the
# changed nets are routed again.
set ::clock_tree_built 1
load_stage route {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join [stage_dir route] ${::flow_design}_$corner.spef]
}
# Read again on the extracted latencies, as the final timing reads them
set_timing_context
report_clocked_timing final_repair extracted

proc hold_buffer_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set before [hold_buffer_count]
set places {}
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# The layout tool's own options for the repair come from its hook
set ::final_hold_args {}
flow_hook repair
flow_hook final_repair
global_route -start_incremental
repair_timing -hold -hold_margin $::hold_margin -max_utilization $::repair_max_utilization {*}$::final_hold_args
detailed_placement
check_placement -verbose

# The wires of every net at a new or moved cell are routed again
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "final repair: %d hold buffers added, %d nets routed again" \
  [expr {[hold_buffer_count] - $before}] [dict size $touched]]

set drc_file [file join [stage_dir final_repair] drc.rpt]
file mkdir [stage_dir final_repair]
detailed_route -output_drc $drc_file -verbose 1
set violations [count_markers $drc_file]
if {$violations > 0} {
  error "$violations routing violations left, see $drc_file"
}

report_stage_area final_repair
save_stage final_repair
