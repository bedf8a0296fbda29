# Top: the reset synchronizers' bypass cells stay as the RTL instantiates
# them, since repair would otherwise merge them into one gate again. They are
# held once the ports have their buffers, which a held cell behind a port
# would stop.
set_dont_touch [get_cells {u_core_reset_sync.u_* u_register_reset_sync.u_*}]

# Top: layers of the long spine nets, set before timing-driven placement
# buffers them. Repair and routing keep each net to its layers, and nets behind
# new repeaters take them over.

# A driver's net and every net behind its repeaters
proc repeated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[repeated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return $names
}

# Spine trunk
# The eastbound buses run from S0 to S1 inside the spine, and the local
# stations of pairs 0 and 1 load from them as they pass. They take M6, not
# M4: between S0 and pair 0 the spine also holds the merge FIFOs, whose wiring
# fills M2 and M4, and with the trunk on M4 as well the global routes there
# overflowed by some hundred gcell edges.
set trunk {}
foreach inst [[block] getInsts] {
  if {[string match u_station_s0.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend trunk {*}[repeated_nets [$iterm getNet]]
      }
    }
  }
}
set_net_routing -layers M6 [get_nets [net_names $trunk]]
puts "spine: [llength $trunk] trunk nets on M6"

# Scan wires along the spine
# The scan ports keep an at-speed budget in the functional mode, and chains 0
# to 7 enter at the west edge and start in partitions 6 and 7, about 730 um
# away. On the lower layers those wires miss the budget by far, so they and
# the hops between partitions take M6 and M7 at twice the width and spacing,
# which halves their resistance. Into partitions 6 and 7 and out of 0 and 1
# they still miss by a few tens of picoseconds, which only the constraints
# can settle.
set scan_wires {}
for {set k 0} {$k < 8} {incr k} {
  lappend scan_wires {*}[repeated_nets [[[block] findBTerm scan_in\[$k\]] getNet]]
}
foreach inst [insts_of_master dms_partition] {
  for {set j 0} {$j < 4} {incr j} {
    set net [[$inst findITerm scan_out\[$j\]] getNet]
    if {$net ne "NULL"} {
      lappend scan_wires {*}[repeated_nets $net]
    }
  }
}
create_ndr -name scan_wide -width {M6:M7 *2} -spacing {M6:M7 *2}
set_net_routing -layers M6-M7 [get_nets [net_names $scan_wires]]
foreach net $scan_wires {
  assign_ndr -ndr scan_wide -net [$net getName]
}
puts "spine: [llength $scan_wires] scan nets on M6 and M7, wide"

# Planned trunk repeaters
# Every eastbound bus leaves S0 on one wire per bit, which the local stations
# of pairs 0 and 1 tap as it passes on its way to S1. Each wire gets five
# repeaters, about 90 um apart: just east of each local station, halfway
# between the two stations, and at the thirds between pair 1's station and
# S1. The repeaters at each position stand in four columns 2.16 um apart,
# four wires a row spread over the spine's rows in the order of their drivers,
# so that their via stacks up to M6 do not crowd one gcell column, and a few
# rows clear of the spine's edges. The repeaters are fixed and held before timing-driven
# placement, which would otherwise buffer the trunk in its own way, and the
# inverter that drives each wire from S0 is an INVx3, held as well. Repair
# mends only what lies between a station register and its trunk driver.
set repeater_cell BUFx4_ASAP7_75t_L
set repeater_gap 1.08
set repeater_pitch 2.16
set driver_cell INVx3_ASAP7_75t_L

proc region_box {name} {
  set region [[block] findRegion $name]
  if {$region eq "NULL"} {
    error "no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [region_box station_s0] s0_west spine_low s0_east spine_high
lassign [region_box station_pair_0] pair_0_west - pair_0_east
lassign [region_box station_pair_1] pair_1_west - pair_1_east
set s1_west [lindex [region_box station_s1] 0]
set first [expr {$pair_0_east + $repeater_gap}]
set third [expr {$pair_1_east + $repeater_gap}]
set columns [list $first [expr {($first + $pair_1_west) / 2}] $third \
  [expr {$third + ($s1_west - $third) / 3}] [expr {$third + 2 * ($s1_west - $third) / 3}]]

# Trunk wires: the net behind each S0 register that reaches S1
set wires {}
foreach inst [[block] getInsts] {
  if {![string match u_station_s0.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach net [repeated_nets [$output getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match u_station_s1.* [[$iterm getInst] getName]]} {
          set found $net
        }
      }
    }
  }
  if {$found eq ""} {
    error "trunk: [$inst getName] drives no register of S1"
  }
  lassign [$inst getLocation] x y
  lappend wires [list $y $found]
}
set wires [lsort -integer -index 0 $wires]

# Fixed cells in the spine rows, which the repeaters must not overlap
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set cell_width [microns [[[ord::get_db] findMaster $repeater_cell] getWidth]]
set fixed {}
foreach inst [[block] getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box yMin]] >= $spine_low && [microns [$box yMax]] <= $spine_high} {
    lappend fixed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
  }
}

proc free_site {x y width fixed step} {
  for {set tries 0} {$tries < 40} {incr tries} {
    set clear 1
    foreach box $fixed {
      lassign $box left bottom right
      if {abs($bottom - $y) < 0.01 && $left < $x + $width && $right > $x} {
        set clear 0
        set x [expr {$right}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "trunk: no free site near $x at $y"
}

# Repeaters, from the far end back
# The groups of four spread evenly over the spine's rows, a few rows clear of
# its edges, where the gcell rows that the partitions' edges cut in half have
# few M6 tracks left.
set band_low [expr {$spine_low + 4 * $::row_height}]
set band_rows [expr {int(($spine_high - $spine_low) / $::row_height) - 8}]
set groups [expr {([llength $wires] + 3) / 4}]
set row_step [expr {double($band_rows - 1) / max($groups - 1, 1)}]
if {$row_step < 1.0} {
  error "trunk: $groups groups of repeaters do not fit $band_rows rows"
}
set repeaters {}
set index 0
foreach wire $wires {
  set net [lindex $wire 1]
  set y [expr {$band_low + round(($index / 4) * $row_step) * $::row_height}]
  for {set k [expr {[llength $columns] - 1}]} {$k >= 0} {incr k -1} {
    set column [lindex $columns $k]
    set x [expr {$column + ($index % 4) * $repeater_pitch}]
    set x [expr {round($x / $site_width) * $site_width}]
    set x [free_site $x $y $cell_width $fixed $site_width]
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {[$iterm isInputSignal] && [microns $load_x] > $column} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    if {$loads eq {}} {
      error "trunk: [$net getName] has no load east of $column"
    }
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
      -location [list $x $y] -buffer_name trunk_repeater -net_name trunk_wire]
    lappend repeaters [get_full_name $repeater]
    lappend fixed [list $x $y [expr {$x + $cell_width}]]
  }
  incr index
}

# Held as planned, each in its row's orientation
set row_orient {}
foreach row [[block] getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set segments {}
foreach name $repeaters {
  set inst [[block] findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocationOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend segments [[$iterm getNet] getName]
    }
  }
}

# Trunk drivers at S0
set drivers {}
foreach wire $wires {
  foreach iterm [[lindex $wire 1] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $driver_cell
      lappend drivers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $drivers]
puts "trunk: [llength $drivers] drivers at S0 made $driver_cell"

set_dont_touch [get_cells $repeaters]
set_dont_touch [get_nets $segments]
set_net_routing -layers M6 [get_nets $segments]
puts "trunk: [llength $wires] wires, [llength $repeaters] repeaters of $repeater_cell at x [join [lmap x $columns {format %.1f $x}] {, }]"
