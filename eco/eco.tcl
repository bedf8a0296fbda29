# ECO on a released top's routed database: copy the changed cones in, sweep the dead gates,
# place the new cells in free rows with every start cell locked, and route the touched nets.
source [file join $::env(FLOW_ROOT) flow lib common.tcl]
source [design_file eco.tcl]

set ::clock_tree_built 1
set released $::env(ECO_RELEASED_DB)
set cones $::env(ECO_CONES)
set prefix [flow_setting ECO_PREFIX eco]

read_corner_views {slow fast}
read_db $released
set_timing_context
set_routing_layers -signal $::signal_layers -clock $::clock_layers
source $cones

# Start state
set start_places {}
foreach inst [[block] getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_places] cells in the released top"

remove_fillers
global_route -start_incremental

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released top"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${::prefix}_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend ::new_insts $inst
  return $inst
}

set new_insts {}
set new_registers {}

# New flip-flops, as scan flops, with their output nets
foreach entry $eco_registers {
  lassign $entry name master data partners
  set scan_master [scan_master_name $master]
  if {$scan_master eq ""} {
    error "eco: new register $name ($master) has no scan twin"
  }
  set inst [new_inst $scan_master [db_name $name]]
  set key [lindex [split $name $] 0]
  dict set new_registers $key [list $inst $data $partners]
  pin_net $inst QN
}

# Constants come from new tie cells
set tie_nets {}
proc constant_net {value} {
  if {![dict exists $::tie_nets $value]} {
    set master [dict get {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L} $value]
    set pin [dict get {0 L 1 H} $value]
    set inst [new_inst $master "${::prefix}_tie_$value"]
    dict set ::tie_nets $value [pin_net $inst $pin]
  }
  return [dict get $::tie_nets $value]
}

# The port buffer on a port's net, whose pin PIN is on that net, or NULL
proc port_buffer {net pin} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      return $inst
    }
  }
  return NULL
}

# A net of the plan: a new cone net, a pin or port of the released top, a new flop's output or
# a constant
proc plan_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
      }
      return $net
    }
    pin {
      return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]
    }
    newpin {
      set inst [lindex [dict get $::new_registers [lindex $reference 1]] 0]
      return [pin_net $inst [lindex $reference 2]]
    }
    port {
      set bterm [[block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net [lindex $reference 1]"
      }
      # Logic meets an input port behind its port buffer
      set buffer [port_buffer [$bterm getNet] A]
      if {$buffer ne "NULL"} {
        return [pin_net $buffer Y]
      }
      return [$bterm getNet]
    }
    const {
      return [constant_net [lindex $reference 1]]
    }
  }
  error "eco: reference not understood: $reference"
}

# Cone cells
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [new_inst $master $name]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [plan_net $reference]
  }
}

# Changed points of the released top move to the new cones. The old nets' drivers are the
# start of the sweep.
set old_nets {}
set rewired {}
foreach entry $eco_sinks {
  lassign $entry kind name pin reference
  set net [plan_net $reference]
  if {$kind eq "pin"} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend rewired [list [$iterm getInst] $pin]
  } else {
    # An output port is driven through its port buffer
    set bterm [[block] findBTerm $name]
    set buffer [port_buffer [$bterm getNet] Y]
    if {$buffer ne "NULL"} {
      set iterm [$buffer findITerm A]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend rewired [list $buffer A]
    } else {
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
    }
  }
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# Sweep: a logic cell whose outputs drive nothing is removed, and the cells behind it are looked
# at again. Flip-flops, clock gates, macros, taps and the clock tree stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name] ||
      [string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          return 0
        }
      }
    }
  }
  return 1
}

set swept {}
set swept_nets {}
set queue {}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [[$iterm getInst] getName]
    }
  }
}
while {[llength $queue] > 0} {
  set inst [[block] findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![sweepable $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set swept_nets [$net getName] 1
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}
set dead_nets 0
foreach name [dict keys $swept_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset swept_nets $name
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength $swept] cells swept, $dead_nets nets left without pins"

# Targets: each new cell goes to the mean place of the placed cells it connects to, and cells
# that only meet new cells follow their neighbours' targets.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set targets {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      # High-fanout nets would pull every cell to their middle
      if {[llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set neighbour_name [$neighbour getName]
        if {[dict exists $is_new $neighbour_name]} {
          if {[dict exists $targets $neighbour_name]} {
            lassign [dict get $targets $neighbour_name] x y
          } else {
            continue
          }
        } else {
          lassign [inst_point $neighbour] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
set mean_x 0
set mean_y 0
foreach point [dict values $targets] {
  set mean_x [expr {$mean_x + [lindex $point 0]}]
  set mean_y [expr {$mean_y + [lindex $point 1]}]
}
if {[dict size $targets] == 0} {
  error "eco: no new cell has a placed neighbour"
}
set mean_x [expr {$mean_x / [dict size $targets]}]
set mean_y [expr {$mean_y / [dict size $targets]}]

# New flip-flops: clocked from the leaf net of the nearest flop that shares their clock in the
# patched netlist, and linked into that flop's scan chain just ahead of it
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chain_groups {}
dict for {key entry} $new_registers {
  lassign $entry inst data partners
  [$inst findITerm D] connect [plan_net $data]
  set target [expr {[dict exists $targets [$inst getName]] ? [dict get $targets [$inst getName]] : [list $mean_x $mean_y]}]
  set nearest {}
  set best {}
  foreach name $partners {
    set partner [find_inst $name]
    set span [distance $target [inst_point $partner]]
    if {$best eq {} || $span < $best} {
      set best $span
      set nearest $partner
    }
  }
  [$inst findITerm CLK] connect [pin_net $nearest CLK]
  [$inst findITerm SE] connect [pin_net $nearest SE]
  dict lappend chain_groups [$nearest getName] $inst
}

set chain_anchors {}
dict for {anchor_name group} $chain_groups {
  set anchor [find_inst $anchor_name]
  set si [$anchor findITerm SI]
  set previous [$si getNet]
  if {$previous eq "NULL"} {
    error "eco: scan flop $anchor_name has no scan input"
  }
  $si disconnect
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group] {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  $si connect $previous
  lappend chain_anchors $anchor_name [llength $group]
}
puts "eco: [dict size $new_registers] flops added, linked into scan chains ahead of [dict keys $chain_groups]"

# Placement: new cells at their targets, every start cell locked
foreach inst $new_insts {
  set point [expr {[dict exists $targets [$inst getName]] ? [dict get $targets [$inst getName]] : [list $mean_x $mean_y]}]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [[block] getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 2]
  }
}
check_placement -verbose

# No start cell may have moved
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# Routing: the wires of every net at a new cell, a rewired pin or a swept cell are drawn again
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach pair $rewired {
  lassign $pair inst pin
  set net [[$inst findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
foreach net $old_nets {
  if {![catch {$net getName} name] && [[block] findNet $name] ne "NULL"} {
    dict set touched $name $net
  }
}
foreach name [dict keys $swept_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $new_insts] cells added, [llength $swept] swept, [dict size $touched] nets routed again"

set stage eco
file mkdir [stage_dir $stage]
set drc_file [file join [stage_dir $stage] drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [count_markers $drc_file]
if {$violations > 0} {
  error "$violations routing violations left, see $drc_file"
}

# Records of the round
set channel [open [file join [stage_dir $stage] swept.txt] w]
foreach name [lsort $swept] {
  puts $channel $name
}
close $channel
set channel [open [file join [stage_dir $stage] added.txt] w]
foreach inst $new_insts {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open [file join [stage_dir $stage] anchors.txt] w]
foreach {name count} $chain_anchors {
  puts $channel "$name $count"
}
close $channel

report_stage_area $stage
save_stage $stage
