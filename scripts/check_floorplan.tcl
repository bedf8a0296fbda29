# Floorplan and scan check of a placed level's DEF (FLOW_DESIGN, or FLOW_DEF)

source [file join [file dirname [info script]] .. flow lib common.tcl]

read_physical_views
set def_file [flow_setting FLOW_DEF [file join [stage_dir place] $::flow_design.def]]
read_def $def_file
puts "check: $::flow_design from $def_file"

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [box_microns [[block] getDieArea]]
set core [box_microns [[block] getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# Outline and placement
verdict outline [expr {abs($die_x2 - $::die_width) < 1e-3 && abs($die_y2 - $::die_height) < 1e-3}] \
  "die [format %.3f $die_x2] x [format %.3f $die_y2], set [format %.3f $::die_width] x [format %.3f $::die_height]"
set unplaced 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_x1 core_y1 core_x2 core_y2
set utilization [expr {($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
lassign $::utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]

# Keep-outs: no cell within a macro's halo
set intruders {}
set macros [macro_insts]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx1 my1 mx2 my2
    if {$x2 > $mx1 - $::macro_halo + 1e-3 && $x1 < $mx2 + $::macro_halo - 1e-3 &&
        $y2 > $my1 - $::macro_halo + 1e-3 && $y1 < $my2 + $::macro_halo - 1e-3} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo of $::macro_halo um [lrange $intruders 0 4]"

# Taps: every cell has a tap within 30 um along each of its two wells, in
# its own row or in the row that shares that well
set tap_reach 30.0
set row_taps [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    dict lappend row_taps [expr {round(($y1 - $core_y1) / $::row_height)}] [expr {($x1 + $x2) / 2}]
  }
}
dict for {row xs} $row_taps {
  dict set row_taps $row [lsort -real $xs]
}
proc tap_near {row_taps row x} {
  if {![dict exists $row_taps $row]} {
    return 0
  }
  foreach tap_x [dict get $row_taps $row] {
    if {abs($tap_x - $x) <= $::tap_reach} {
      return 1
    }
    if {$tap_x > $x + $::tap_reach} {
      return 0
    }
  }
  return 0
}
set untapped {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set row [expr {round(($y1 - $core_y1) / $::row_height)}]
  set x [expr {($x1 + $x2) / 2}]
  set below [expr {[tap_near $row_taps $row $x] || [tap_near $row_taps [expr {$row - 1}] $x]}]
  set above [expr {[tap_near $row_taps $row $x] || [tap_near $row_taps [expr {$row + 1}] $x]}]
  if {!$below || !$above} {
    lappend untapped [$inst getName]
  }
}
verdict taps [expr {[llength $untapped] == 0}] \
  "[llength $untapped] cells without a tap within $tap_reach um along a well [lrange $untapped 0 2]"

# Pins: edge, layer and track
proc pin_rule {name} {
  foreach rule $::pin_rules {
    lassign $rule pattern edge layer_name
    if {[string match $pattern $name]} {
      return [list $edge $layer_name]
    }
  }
  error "no pin rule for $name"
}
set misplaced {}
set off_track {}
set pin_y [dict create]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_rule $name] edge layer_name
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set actual_layer [[$box getTechLayer] getName]
  lassign [box_microns $box] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set touches [dict create bottom [expr {abs($y1 - $die_y1) < 1e-3}] top [expr {abs($y2 - $die_y2) < 1e-3}] \
    west [expr {abs($x1 - $die_x1) < 1e-3}] east [expr {abs($x2 - $die_x2) < 1e-3}]]
  if {$actual_layer ne $layer_name || ![dict get $touches $edge]} {
    lappend misplaced "$name on $actual_layer at [format {%.3f %.3f} $x $y]"
  }
  set grid [[block] findTrackGrid [layer $actual_layer]]
  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
    set coordinate [dbu $x]
  } else {
    set tracks [$grid getGridY]
    set coordinate [dbu $y]
  }
  if {$coordinate ni $tracks} {
    lappend off_track $name
  }
  dict set pin_y $name $y
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"
verdict pin_tracks [expr {[llength $off_track] == 0}] \
  "[llength $off_track] pins off the tracks of their layer [lrange $off_track 0 4]"

# Result chain pins line up across the channel
set unmatched {}
dict for {name y} $pin_y {
  if {[string match chain_in_* $name]} {
    set partner [string map {chain_in_ chain_out_} $name]
    if {![dict exists $pin_y $partner] || abs([dict get $pin_y $partner] - $y) > 1e-3} {
      lappend unmatched $name
    }
  }
}
if {[dict exists $pin_y chain_in_valid]} {
  verdict chain_tracks [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] chain inputs without their output on the same track [lrange $unmatched 0 4]"
}

# Macros: orientation, and every signal pin on a track of its layer
set orientations {}
if {[info exists ::sram_row]} {
  foreach entry $::sram_row {
    lappend orientations [lrange $entry 0 1]
  }
}
if {[info exists ::bank_orientations]} {
  lappend orientations {*}$::bank_orientations
}
set wrong {}
foreach entry $orientations {
  lassign $entry pattern orientation
  set inst [find_macro $pattern]
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
if {[info exists ::partition_width]} {
  foreach inst [insts_of_master dms_partition] {
    regexp {u_partition_([0-9]+)$} [$inst getName] -> number
    set orientation [expr {$number % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $orientations] macros by rule, wrong: [lrange $wrong 0 4]"

set off_track {}
set checked 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry tech_layer rect
      set layer_name [$tech_layer getName]
      if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set coordinate [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set tracks [[[block] findTrackGrid [layer $layer_name]] getGridY]
      } else {
        set coordinate [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set tracks [[[block] findTrackGrid [layer $layer_name]] getGridX]
      }
      incr checked
      if {$coordinate ni $tracks} {
        lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict macro_pin_tracks [expr {[llength $off_track] == 0}] \
  "$checked macro pin shapes, [llength $off_track] off track [lrange $off_track 0 2]"

# Routing layers against the specification's limits
proc layer_number {name} {
  return [[layer $name] getRoutingLevel]
}
set limits_file [file join $::flow_root signoff $::flow_design.limits.toml]
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set highest_signal [lindex [split $::signal_layers -] end]
set highest_clock [lindex [split $::clock_layers -] end]
set highest_pin 0
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [layer_number [[$box getTechLayer] getName]]
      if {[$bterm getSigType] ni {POWER GROUND}} {
        set highest_pin [expr {max($highest_pin, $level)}]
      }
    }
  }
}
set highest_supply 0
foreach net {VDD VSS} {
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set highest_supply [expr {max($highest_supply, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
}
set limit [layer_number $top_layer]
verdict routing_layers [expr {[layer_number $highest_signal] <= $limit && [layer_number $highest_clock] <= $limit && $highest_pin <= $limit}] \
  "signals to $highest_signal, clocks to $highest_clock, pins to M$highest_pin, limit $top_layer"
verdict supply_layers [expr {$highest_supply <= [layer_number $top_supply_layer]}] \
  "supply to M$highest_supply, limit $top_supply_layer"

# Scan: every scan flop on exactly one chain from scan_in[k] to scan_out[k]
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc net_reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops [scan_flops]
set spare_flop_insts {}
foreach inst [insts_of_master SDFH*] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flop_insts $inst
  }
}
set plain_flops [llength [insts_of_master DFF*]]
set seen [dict create]
set lengths {}
set broken {}
set sync_ends {}
set port_count 0
foreach bterm [[block] getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr port_count
  }
}
for {set k 0} {$k < $port_count} {incr k} {
  set net [[[block] findBTerm scan_in\[$k\]] getNet]
  set length 0
  set last ""
  while {1} {
    if {[net_reaches_port $net scan_out\[$k\]]} {
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $k after [expr {$last eq {} ? {scan_in} : $last}] ([llength $loads] next)"
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend broken "chain $k loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] $k
    set last [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      lappend broken "chain $k ends open at $last"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [string match $::sync_first_stage $last]} {
    lappend sync_ends "chain $k"
  }
}
set missing 0
foreach inst $scan_flops {
  if {![dict exists $seen [$inst getName]]} {
    incr missing
  }
}
verdict scan_chains [expr {$port_count == $::scan_chains && [llength $broken] == 0 && $missing == 0 && $plain_flops == 0}] \
  "$port_count chains of [llength $scan_flops] scan flops, lengths $lengths, $missing off every chain, $plain_flops plain flops [lrange $broken 0 2]"
verdict scan_ends [expr {[llength $sync_ends] == 0}] "chains ending on a synchronizer's first stage: $sync_ends"
set chained_spares {}
foreach inst $spare_flop_insts {
  if {[dict exists $seen [$inst getName]]} {
    lappend chained_spares [$inst getName]
  }
}
verdict scan_spares [expr {[llength $chained_spares] == 0}] \
  "[llength $spare_flop_insts] spare flip-flops, [llength $chained_spares] of them on a chain [lrange $chained_spares 0 2]"

# Scan enable reaches every scan flop through buffers, or an even number of
# inverters, in a tree whose widest net drives at most 100 pins
set enable_net [[[block] findBTerm scan_en] getNet]
set widest 0
set reached 0
set inverted 0
set tree_nets 0
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  incr tree_nets
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
verdict scan_enable [expr {$reached == [llength $scan_flops] && $widest <= 100}] \
  "$reached of [llength $scan_flops] scan enables reached through $tree_nets nets, $inverted inverted, widest net fans out to $widest"

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

# Top level: channels, and fenced logic inside its fences
if {[info exists ::partition_width]} {
  set rows [dict create]
  foreach inst [insts_of_master dms_partition] {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    dict lappend rows $y1 [list $x1 $x2]
  }
  set gaps {}
  set margins {}
  dict for {y spans} $rows {
    set spans [lsort -real -index 0 $spans]
    lappend gaps [format %.3f [lindex $spans 0 0]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend gaps [format %.3f [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
    lappend margins [format %.3f [expr {$die_x2 - [lindex $spans end 1]}]]
  }
  set expected [format %.3f [expr {$::west_block_width + $::channel_width}]]
  set bad {}
  foreach gap $gaps {
    if {$gap != $expected && $gap != [format %.3f $::channel_width]} {
      lappend bad $gap
    }
  }
  foreach margin $margins {
    if {$margin != [format %.3f $::east_margin]} {
      lappend bad $margin
    }
  }
  verdict channels [expr {[llength $bad] == 0}] "row starts and channels $gaps, east margins $margins"

  set strays {}
  set fenced 0
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    foreach box [$region getBoundaries] {
      lassign [box_microns $box] rx1 ry1 rx2 ry2
    }
    foreach inst [$group getInsts] {
      incr fenced
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      if {$x1 < $rx1 - 1e-3 || $x2 > $rx2 + 1e-3 || $y1 < $ry1 - 1e-3 || $y2 > $ry2 + 1e-3} {
        lappend strays [$inst getName]
      }
    }
  }
  set names {}
  foreach group [[block] getGroups] {
    lappend names [$group getName]
  }
  verdict fences [expr {$fenced > 0 && [llength $strays] == 0}] \
    "$fenced cells in the fences $names, [llength $strays] outside [lrange $strays 0 2]"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
