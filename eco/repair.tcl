# Repair of the ECO's routed top on sign-off's parasitics, as the release's final_repair stage
# does it, with every start cell locked and untouchable: only new buffers and the ECO's own
# cells change.
source [file join $::env(FLOW_ROOT) flow lib common.tcl]
source [design_file eco.tcl]

set ::clock_tree_built 1
load_stage eco {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join [stage_dir eco] ${::flow_design}_$corner.spef]
}
set_timing_context
report_clocked_timing final_repair eco_extracted

# Cells of the ECO, from the stage's record
set added {}
set channel [open [file join [stage_dir eco] added.txt]]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] > 0} {
    dict set added [lindex $line 0] 1
  }
}
close $channel

set places {}
set statuses {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set places $name [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $added $name]} {
    dict set statuses $name [$inst getPlacementStatus]
  }
}
set_dont_touch [get_cells *]
foreach inst [[block] getInsts] {
  if {[dict exists $added [$inst getName]]} {
    unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
  }
}

# Margins of 5 ps. The release's repair aimed at 10 ps and left many ends a little under it,
# so that margin would pad paths that the ECO does not touch. Its worst ends sit at 9.4 ps of
# hold and 10.3 ps of setup at sign-off (r24), so a margin of 5 ps reaches only the ECO's.
set eco_margin 5
set ::final_hold_args {}
flow_hook repair
flow_hook final_repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
repair_timing -setup -setup_margin $eco_margin -max_utilization $::repair_max_utilization
repair_timing -hold -hold_margin $eco_margin -max_utilization $::repair_max_utilization {*}$::final_hold_args

foreach name [dict keys $statuses] {
  [[block] findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [[block] findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Start cells must keep their places and masters
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $places $name] ne
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "repair: start cell $name moved or resized"
    incr moved
  }
}
if {$moved > 0} {
  error "repair: $moved start cells moved or resized"
}

# The wires of every net at a new, moved or resized cell are routed again
set touched {}
set new_cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $places $name]} {
    incr new_cells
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
puts [format "eco repair: %d cells added, %d nets routed again" $new_cells [dict size $touched]]

set drc_file [file join [stage_dir final_repair] drc.rpt]
file mkdir [stage_dir final_repair]
detailed_route -output_drc $drc_file -verbose 1
set violations [count_markers $drc_file]
if {$violations > 0} {
  error "$violations routing violations left, see $drc_file"
}

report_stage_area final_repair
save_stage final_repair
