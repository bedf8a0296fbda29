# Settings, loading and saving shared by every stage

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::flow_root [file normalize [flow_setting FLOW_ROOT [pwd]]]
set ::flow_design [flow_setting FLOW_DESIGN dms_partition]
set ::flow_build [file join $::flow_root [flow_setting FLOW_BUILD [file join build $::flow_design]]]
set ::platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# Library corner: slow for every stage, typical and fast for timing views
set ::corner [flow_setting FLOW_CORNER slow]

proc design_file {name} {
  return [file join $::flow_root flow $::flow_design $name]
}

foreach library {floorplan scan spares} {
  source [file join $::flow_root flow lib $library.tcl]
}

# Settings that a design's setup.tcl may override
# Times are in ps, as in the constraints.
set ::place_routability 0

# Clock tree
set ::clock_max_skew 25
set ::clock_max_slew 50
set ::hold_margin 10

# Routing
# Global routes mend only the hold ends that miss, and repair on the routed
# wires aims at the setup margin. Detailed routing starts only above the
# setup floor.
set ::route_adjustments {* 0.25}
set ::route_hold_margin -0.5
set ::route_setup_floor -10
# At the top the last rounds of global routing stall with a few edges a track
# over (five edges and nine markers in r10), which move about with every
# change of placement, and the detailed router cleared them without a
# violation. More markers than this are a floorplan to mend before detailed
# routing.
set ::route_overflow_limit 10
set ::routed_setup_margin 10
set ::antenna_diode {}
set ::antenna_margin 10

# Fill, of every threshold flavour, since a row takes only its own
set ::fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

source [design_file setup.tcl]

# Runs side by side take half the machine each
set_thread_count [flow_setting FLOW_THREADS 8]

# Hooks of the place-and-route tool
# The make include may name a folder of scripts in that tool's own commands,
# each sourced at the point of the flow that bears its name.
proc flow_hook {name} {
  set folder [flow_setting FLOW_HOOKS ""]
  if {$folder eq ""} {
    return
  }
  set file [file join $::flow_root $folder $name.tcl]
  if {[file exists $file]} {
    source $file
  }
}

# Commands of one design at a point of a shared stage, from
# flow/DESIGN/POINT_hook.tcl where that file exists. They run at global level,
# as the stage itself does.
proc design_hook {point} {
  set file [design_file ${point}_hook.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Platform views
proc read_physical_views {} {
  set lef_dir [file join $::platform_dir lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $::cell_flavours {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $lef_dir $macro.lef]
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
}

# Liberty files of one corner. A design whose own views differ by corner
# gives them in ::corner_extra_libs, a dict by corner name.
proc liberty_files {corner} {
  set lib_dir [file join $::platform_dir lib NLDM]
  set code [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $::cell_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set libs [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*.lib*]]]
      lappend files [lindex $libs 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files [file join $lib_dir $macro.lib]
  }
  if {[info exists ::corner_extra_libs] && [dict exists $::corner_extra_libs $corner]} {
    lappend files {*}[dict get $::corner_extra_libs $corner]
  } else {
    lappend files {*}$::extra_libs
  }
  return $files
}

proc read_platform_views {} {
  read_physical_views
  foreach lib [liberty_files $::corner] {
    read_liberty $lib
  }
}

# Several corners in one session, the first of them the one that reports
# and repairs go by first
proc read_corner_views {corners} {
  read_physical_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Timing context of every stage: constraints with their derates, wire values
# Behind the clock tree the port budgets count from the registers' mean
# arrival, which the constraints measure only once the tree is built.
proc set_timing_context {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source [file join $::platform_dir setRC.tcl]
  foreach {layer_name resistance} $::layer_resistance {
    set_layer_rc -layer $layer_name -resistance $resistance
  }
  source [design_file clock.tcl]
  flow_hook timing

  set_dont_use $::dont_use_cells
}

proc stage_dir {stage} {
  return [file join $::flow_build $stage]
}

proc stage_db {stage} {
  return [file join [stage_dir $stage] $::flow_design.odb]
}

proc load_stage {stage {corners {}}} {
  if {$corners eq {}} {
    read_platform_views
  } else {
    read_corner_views $corners
  }
  read_db [stage_db $stage]
  set_timing_context
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  file mkdir $folder
  write_db [file join $folder $::flow_design.odb]
  write_def [file join $folder $::flow_design.def]
  write_verilog [file join $folder $::flow_design.v]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# Instances whose master matches a pattern
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The one macro whose name matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Reports
proc write_report {file commands} {
  file mkdir [file dirname $file]
  close [open $file w]
  foreach command $commands {
    tee -append -file $file $command
  }
}

proc report_stage_timing {stage tag} {
  write_report [file join [stage_dir $stage] timing_$tag.rpt] {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
}

# Setup and hold behind the clock tree, at every corner of the session
proc report_clocked_timing {stage tag} {
  write_report [file join [stage_dir $stage] timing_$tag.rpt] {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_clock_latency -digits 1}
    {report_clock_skew -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay max -group_path_count 30 -format end -digits 1}
    {report_checks -path_delay min -group_path_count 30 -format end -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
}

proc report_stage_area {stage} {
  write_report [file join [stage_dir $stage] area.rpt] {
    report_design_area
    report_cell_usage
    report_vt_share
  }
}

# Share of SLVT cells among the logic cells, which the specification bounds
proc report_vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d, %.1f%%" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
}

# Sign-off wants a buffer or an inverter between each port and the logic.
# The ones that port buffering left are kept from here on, because repair
# behind the clock tree folded such inverters into the gates they fed. The
# mark is kept in the database.
proc keep_port_cells {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "ports: $kept port buffers and inverters kept"
}

# Stage checks
# A stage stops with an error where the design is not fit to go on.

# Markers in a report of the router or checker; none where it wrote no file
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Detailed routing starts only from global routes that fit every gcell edge
# but a few and from a setup slack no worse than the floor
proc check_global_routes {congestion_file} {
  # The router writes the report only when edges overflow, so the count comes
  # from the database's markers and the report must agree with it
  set category [[block] findMarkerCategory "Global route"]
  set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  set reported [count_markers $congestion_file]
  if {$reported != $overflow} {
    error "the database holds $overflow global route markers and $congestion_file lists $reported"
  }
  if {$overflow > $::route_overflow_limit} {
    error "$overflow global route markers, more than $::route_overflow_limit, see $congestion_file"
  }
  if {$overflow > 0} {
    puts "global routes: $overflow markers of overflow, within the limit of $::route_overflow_limit, see $congestion_file"
  }
  set slack [sta::worst_slack -max]
  if {$slack < $::route_setup_floor} {
    error [format "setup slack %.1f ps is below the floor of %.1f ps for detailed routing" $slack $::route_setup_floor]
  }
}

# Every endpoint constrained, every register clocked, no combinational loop
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]} {
    error "the constraints leave the design incompletely timed, see the list above"
  }
}

# Macros placed inside the core, on the manufacturing grid, overlapping nothing
proc check_macros {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
}
