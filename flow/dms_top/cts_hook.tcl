# Top: merge FIFO clocks, behind the tree and before its repair
# Every FIFO entry has its own clock gate, and its flops stand in bit order
# across the whole FIFO, so the 64 gated trees all start at the FIFO's middle
# and overlap along the spine. Their nets lose the tree's double spacing,
# which the global routes could not fit there.
set pending {}
foreach inst [[block] getInsts] {
  if {[string match {u_merge.u_*_fifo.g_entry*.u_gate.u_cell} [$inst getName]]} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
set fifo_clocks 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  $net setNonDefaultRule NULL
  incr fifo_clocks
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "spine: $fifo_clocks FIFO clock nets at single spacing"

# Repair's repeaters at the stations
# Repair gives every trunk bit its repeater at the same place, just outside
# the fences of S0 and the pair 0 station, where a hundred or more of them
# stood in one column of the spine, among the merge FIFOs' cells and wires.
# Those within 15 um of either fence join its group and are spread across its
# width, one after the other in steps of the golden ratio of the width. Each
# keeps its height, and the stage's legalization puts it on a site. The
# planned repeaters are fixed and stay where they are.
proc trunk_driven {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        return 0
      }
      if {[string match u_station_s0.* [$driver getName]]} {
        return 1
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return 0
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        return 0
      }
    }
  }
  return 0
}

foreach name {station_s0 station_pair_0} {
  set group [[block] findGroup $name]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set reach [dbu 15.0]
  set repeaters {}
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x1 - $reach || $x > $x2 + $reach || $y < $y1 || $y > $y2} {
      continue
    }
    if {[trunk_driven $inst]} {
      lappend repeaters $inst
    }
  }
  set width [expr {$x2 - $x1 - [dbu 2.0]}]
  set k 0
  foreach inst $repeaters {
    $group addInst $inst
    set fraction [expr {fmod(($k + 0.5) * 0.618034, 1.0)}]
    $inst setLocation [expr {$x1 + [dbu 1.0] + round($fraction * $width)}] [lindex [$inst getLocation] 1]
    incr k
  }
  puts "spine: $k trunk repeaters spread over $name"
}

# Clock buffers clear of the pin groups
# Over each pin group the power stage takes the spine's M5 straps off, and the
# rails there are fed only from the straps on either side, up to 12 um away.
# A clock buffer draws some fifty times a repeater's power: in r16 a BUFx24
# and a BUFx8 of the tree stood in one row inside pair 2's group, and that
# row's rail dropped 11 mV, against 1 mV elsewhere in the group, which took
# the top over its static drop limit. Every clock buffer that the tree puts
# into a group's span in the spine moves to the nearer side of it, a few
# sites clear, and the stage's legalization puts it on a site there.
set spine_low [dbu $::partition_height]
set spine_high [dbu [expr {$::partition_height + $::spine_height}]]
set clear [dbu 1.5]
set moved 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} {
    continue
  }
  foreach group [pin_group_spans] {
    lassign $group low high
    if {[$box xMax] > $low && [$box xMin] < $high} {
      set width [expr {[$box xMax] - [$box xMin]}]
      set west [expr {$low - $clear - $width}]
      set east [expr {$high + $clear}]
      set x [expr {[$box xMin] - $west < $east - [$box xMin] ? $west : $east}]
      $inst setLocation $x [lindex [$inst getLocation] 1]
      incr moved
    }
  }
}
puts "spine: $moved clock buffers moved off the pin groups"
