# Stations and spans of the eastbound buses and result chains on the routed top

source [file join [file dirname [info script]] .. flow lib common.tcl]

proc fail {message} {
  puts "FAIL bus_plan: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Names and places
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc position_record {group station instance box} {
  lassign [box_centre $box] x y
  lappend ::records [join [list position $group $station $instance [format %.2f $x] [format %.2f $y]] \t]
}

# Cell kinds
# A repeater is any cell that the timing library calls a buffer or an
# inverter, whatever its name or the step that inserted it.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_kinds $master]} {
    set kind ""
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set cell [lindex $cells 0]
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::repeater_kinds $master $kind
  }
  return [dict get $::repeater_kinds $master]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# The kit's scan flops load SI only while SE is high, which the functional
# mode never allows, so neither pin captures a bus.
set ::scan_pins {SI SE}

proc is_data_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ni $::scan_pins}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc only_iterm {inst direction} {
  set found [signal_iterms $inst $direction]
  if {[llength $found] != 1} {
    fail "[plain_name $inst] has [llength $found] $direction pins, expected one"
  }
  return [lindex $found 0]
}

proc data_pin {inst} {
  set found {}
  foreach iterm [signal_iterms $inst input] {
    if {[is_data_pin $iterm]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "register [plain_name $inst] has [llength $found] data pins, expected one"
  }
  return [lindex $found 0]
}

# Every receiver that a driver reaches through repeaters
proc fanout_ends {driver} {
  set ends {}
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending from]
    set net [$from getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[repeater_kind $inst] ne ""} {
        lappend pending [only_iterm $inst output]
      } else {
        lappend ends $sink
      }
    }
  }
  return $ends
}

# The receivers among a driver's ends on some instances, one for each
proc ends_at {ends instances what} {
  set found [dict create]
  foreach sink $ends {
    set inst [$sink getInst]
    if {$inst in $instances && [is_data_pin $sink]} {
      if {[dict exists $found $inst]} {
        fail "$what reaches [plain_name $inst] at two pins"
      }
      dict set found $inst $sink
    }
  }
  foreach inst $instances {
    if {![dict exists $found $inst]} {
      fail "$what has no capturing pin at [plain_name $inst]"
    }
  }
  return [lmap inst $instances {dict get $found $inst}]
}

# Routed wire
# The router writes a net as loose paths and vias, which connect only where
# their points meet. We join them into a graph of points on layers and take
# the shortest way between the two pins' shapes.

foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ::opcodes [set odb::dbWireDecoder_$opcode] $opcode
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set points [dict create]
  set layer ""
  set at {}
  while 1 {
    set opcode [dict get $::opcodes [$decoder next]]
    switch -- $opcode {
      PATH {
        set layer [[$decoder getLayer] getName]
        set at {}
      }
      JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} {
          fail "net [$net getName] branches from an unknown point $junction"
        }
        set at [dict get $points $junction]
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $at] == 2 && $at ne $point} {
          lappend segments [list $layer {*}$at {*}$point]
        }
        set at $point
        dict set points [$decoder getJunctionId] $point
      }
      VIA - TECH_VIA {
        if {[llength $at] != 2} {
          fail "net [$net getName] has a via before any point"
        }
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set next [expr {$layer eq $bottom ? $top : $bottom}]
        lappend vias [list {*}$at $layer $next]
        set layer $next
        dict set points [$decoder getJunctionId] $at
      }
      END_DECODE {
        break
      }
    }
  }
  return [list $segments $vias]
}

proc add_edge {graph_name from to layer length} {
  upvar $graph_name graph
  dict lappend graph $from [list $to $layer $length]
  dict lappend graph $to [list $from $layer $length]
}

proc route_graph {net} {
  set name [$net getName]
  if {[dict exists $::graphs $name]} {
    return [dict get $::graphs $name]
  }
  lassign [wire_shapes $net] segments vias

  set graph [dict create]
  set layer_points [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict lappend layer_points $layer [list $x1 $y1] [list $x2 $y2]
  }
  foreach via $vias {
    lassign $via x y lower upper
    dict lappend layer_points $lower [list $x $y]
    dict lappend layer_points $upper [list $x $y]
    add_edge graph "$lower $x $y" "$upper $x $y" via 0
  }

  # A point that lands inside a segment splits it, also where it sits off
  # the centre line by less than half the wire width.
  set tech [[ord::get_db] getTech]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set slack [expr {[[$tech findLayer $layer] getWidth] / 2}]
    set horizontal [expr {abs($y2 - $y1) <= $slack}]
    set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
    set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
    set line [expr {$horizontal ? $y1 : $x1}]
    set on {}
    foreach point [lsort -unique [dict get $layer_points $layer]] {
      lassign $point x y
      set along [expr {$horizontal ? $x : $y}]
      set across [expr {$horizontal ? $y : $x}]
      if {abs($across - $line) <= $slack && $along >= $low && $along <= $high} {
        lappend on [list $along $x $y]
      }
    }
    set previous {}
    foreach point [lsort -integer -index 0 $on] {
      lassign $point along x y
      if {$previous ne {}} {
        lassign $previous previous_along previous_x previous_y
        add_edge graph "$layer $previous_x $previous_y" "$layer $x $y" $layer [expr {$along - $previous_along}]
      }
      set previous $point
    }
  }
  dict set ::graphs $name $graph
  return $graph
}

# Points of a route that lie on a pin's shapes
proc pin_points {graph iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set found {}
  foreach node [dict keys $graph] {
    lassign $node layer x y
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$layer eq $shape_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend found $node
        break
      }
    }
  }
  return $found
}

# Wire by layer in um along the shortest route between two pins of a net
proc hop_wire {driver sink} {
  set net [$driver getNet]
  set graph [route_graph $net]
  set sources [pin_points $graph $driver]
  set targets [pin_points $graph $sink]
  foreach iterm [list $driver $sink] points [list $sources $targets] {
    if {[llength $points] == 0} {
      fail "the route of net [$net getName] does not reach [pin_name $iterm]"
    }
  }

  set distance [dict create]
  set previous [dict create]
  set queue {}
  foreach node $sources {
    dict set distance $node 0
    lappend queue [list 0 $node]
  }
  set reached ""
  while {[llength $queue] > 0} {
    set queue [lassign [lsort -real -index 0 $queue] item]
    lassign $item length node
    if {$length > [dict get $distance $node]} {
      continue
    }
    if {$node in $targets} {
      set reached $node
      break
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next layer step
      set total [expr {$length + $step}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set previous $next [list $node $layer $step]
        lappend queue [list $total $next]
      }
    }
  }
  if {$reached eq ""} {
    fail "the route of net [$net getName] is open between [pin_name $driver] and [pin_name $sink]"
  }

  set layers [dict create]
  set node $reached
  while {[dict exists $previous $node]} {
    lassign [dict get $previous $node] node layer step
    if {$layer ne "via"} {
      dict incr layers $layer $step
    }
  }
  set wire [dict create]
  foreach layer [lsort -dictionary [dict keys $layers]] {
    dict set wire $layer [microns [dict get $layers $layer]]
  }
  return $wire
}

# Timing
# A span is timed on the worst path from its launching pin to its receiving
# pin, once for each edge at the launching pin. The delay is the path's
# arrival less the launching pin's own arrival for that edge.

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc pin_value {iterm property} {
  set value [get_property [sta_pin $iterm] $property]
  if {![string is double -strict $value]} {
    fail "the timer gives no $property at [pin_name $iterm]"
  }
  return $value
}

proc worst_path_end {arguments what} {
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "the timer finds no path $what"
  }
  return [lindex $ends 0]
}

# The register output that launches the worst path into a pin
proc launching_pin {capture} {
  set path [[worst_path_end [list -to [sta_pin $capture]] "into [pin_name $capture]"] path]
  set launch [sta::sta_to_db_pin [[$path start_path] pin]]
  if {$launch eq "NULL" || ![is_register [$launch getInst]]} {
    fail "the worst path into [pin_name $capture] starts at no register"
  }
  return $launch
}

# The register data pin where the worst path from a pin ends. A chain's
# valid bit reaches its merge input register through the reset gate.
proc capturing_pin {launch} {
  set path [[worst_path_end [list -through [sta_pin $launch]] "from [pin_name $launch]"] path]
  set capture [sta::sta_to_db_pin [$path pin]]
  if {$capture eq "NULL" || ![is_register [$capture getInst]] || ![is_data_pin $capture]} {
    fail "the worst path from [pin_name $launch] ends at no register"
  }
  return $capture
}

# The path's pins from the launching pin on, as iterms
proc data_pins {path launch} {
  set pins [lreverse [$path pins]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [sta_pin $launch]]]
  if {$first < 0} {
    fail "the timer's path to [get_full_name [$path pin]] does not pass [pin_name $launch]"
  }
  return [lmap pin [lrange $pins $first end] {sta::sta_to_db_pin $pin}]
}

# Spans
proc span_record {group span key launch capture} {
  set delay ""
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_through [sta_pin $launch] -to [sta_pin $capture] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set path [[lindex $ends 0] path]
    set edge_delay [expr {[sta::time_sta_ui [$path arrival]] - [pin_value $launch arrival_max_$edge]}]
    if {$delay eq "" || $edge_delay > $delay} {
      set delay $edge_delay
      set capture_slew [pin_value $capture slew_max_[dict get {^ rise v fall} [$path edge]]]
      set pins [data_pins $path $launch]
    }
  }
  if {$delay eq ""} {
    fail "the timer finds no path from [pin_name $launch] to [pin_name $capture]"
  }
  if {[llength $pins] % 2 != 0 || [lindex $pins end] ne $capture} {
    fail "the timer's path from [pin_name $launch] ends at [pin_name [lindex $pins end]], not at [pin_name $capture]"
  }

  set repeaters {}
  set logic {}
  set spacing {}
  set wire [dict create]
  set worst_slew 0
  foreach {driver sink} $pins {
    if {[$driver getNet] ne [$sink getNet]} {
      fail "the timer's path steps from [pin_name $driver] to [pin_name $sink] off one net"
    }
    lappend ::span_drivers $driver
    set hop_length 0
    dict for {layer length} [hop_wire $driver $sink] {
      dict set wire $layer [expr {([dict exists $wire $layer] ? [dict get $wire $layer] : 0) + $length}]
      set hop_length [expr {$hop_length + $length}]
    }
    lappend spacing [format %.2f $hop_length]
    foreach edge {rise fall} {
      set worst_slew [expr {max($worst_slew, [pin_value $sink slew_max_$edge])}]
    }
    if {$sink ne $capture} {
      set inst [$sink getInst]
      lassign [box_centre [$inst getBBox]] x y
      set cell [format "%s %s %.2f %.2f" [plain_name $inst] [[$inst getMaster] getName] $x $y]
      if {[repeater_kind $inst] ne ""} {
        lappend repeaters $cell
      } else {
        lappend logic $cell
      }
    }
  }

  set layers [lmap layer [lsort -dictionary [dict keys $wire]] {format %s:%.2f $layer [dict get $wire $layer]}]
  lappend ::records [join [list span $group $span $key [pin_name $launch] [pin_name $capture] \
    [format %.1f $delay] [format %.1f $capture_slew] [format %.1f $worst_slew] \
    [join $layers ,] [join $repeaters {;}] [join $logic {;}] [join $spacing ,]] \t]
}

proc main {} {
  set db_file [need_file [setting BUS_PLAN_DB]]
  set spef_file [need_file [setting BUS_PLAN_SPEF]]
  set out_file [setting BUS_PLAN_OUT]
  set ::repeater_kinds [dict create]
  set ::graphs [dict create]
  set ::records {}
  set ::span_drivers {}

  # Routed top at SS
  set ::clock_tree_built 1
  read_corner_views slow
  read_db $db_file
  if {![read_spef $spef_file]} {
    fail "the timer could not read $spef_file"
  }
  set_timing_context

  # Station registers
  set widths {weight 131 tile 68 command 8 reset 1}
  set stations {s0 pair_0 pair_1 s1}
  set registers [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^u_station_(s0|s1|pair_0|pair_1)\.(weight|tile|command|reset)_([a-z_]+?)_out(\[[0-9]+\])?(\$|$)} \
           [plain_name $inst] -> station bus field index] && [is_register $inst]} {
      dict set registers $station $bus ${bus}_$field$index $inst
    }
  }
  foreach station $stations {
    dict for {bus width} $widths {
      set count [expr {[dict exists $registers $station $bus] ? [dict size [dict get $registers $station $bus]] : 0}]
      if {$count != $width} {
        fail "u_station_$station holds $count registers of the $bus bus, the plan has $width wires"
      }
    }
  }

  set partitions [dict create]
  for {set number 0} {$number < 8} {incr number} {
    set inst [[block] findInst u_partition_$number]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      fail "no partition block u_partition_$number"
    }
    dict set partitions $number $inst
  }
  set feeds {
    pair_0 {pair_0-pins {0 1}}
    pair_1 {pair_1-pins {2 3}}
    s1 {s1-pair_2 {4 5} s1-pair_3 {6 7}}
  }

  # Eastbound buses
  dict for {bus width} $widths {
    dict for {key s0} [dict get $registers s0 $bus] {
      set capture [data_pin $s0]
      set launch [launching_pin $capture]
      set source [$launch getInst]
      span_record $bus output-s0 $key $launch $capture
      position_record $bus output [lindex [split [plain_name $source] .] 0] [$source getBBox]

      set launch [only_iterm $s0 output]
      set targets [lmap station {pair_0 pair_1 s1} {dict get $registers $station $bus $key}]
      foreach station {pair_0 pair_1 s1} capture [ends_at [fanout_ends $launch] $targets "$key from S0"] {
        span_record $bus s0-$station $key $launch $capture
      }

      foreach station $stations {
        set inst [dict get $registers $station $bus $key]
        position_record $bus $station u_station_$station [$inst getBBox]
        if {$station eq "s0"} {
          continue
        }
        set launch [only_iterm $inst output]
        set ends [fanout_ends $launch]
        dict for {span numbers} [dict get $feeds $station] {
          set blocks [lmap number $numbers {dict get $partitions $number}]
          foreach number $numbers capture [ends_at $ends $blocks "$key from u_station_$station"] {
            span_record $bus $span $key.$number $launch $capture
          }
        }
      }
    }
  }

  # Result chains, each row from east to west
  set die [[block] getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows [dict create]
  dict for {number inst} $partitions {
    set row [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
    dict lappend rows $row [list [[$inst getBBox] xMin] $number $inst]
  }
  foreach row {north south} {
    set order [lsort -integer -decreasing -index 0 [dict get $rows $row]]
    foreach entry $order next [lrange $order 1 end] {
      lassign $entry x number inst
      set chain_pins [lsearch -all -inline -regexp [lmap iterm [signal_iterms $inst output] {[$iterm getMTerm] getName}] {^chain_out_}]
      if {[llength $chain_pins] != 65} {
        fail "u_partition_$number has [llength $chain_pins] chain outputs, the plan has 65"
      }
      foreach pin $chain_pins {
        set launch [$inst findITerm $pin]
        set key [string range $pin [string length chain_out_] end]
        position_record chain_$row u_partition_$number u_partition_$number [$launch getBBox]
        if {$next ne ""} {
          set target [lindex $next 2]
          set span u_partition_$number-u_partition_[lindex $next 1]
          set capture [lindex [ends_at [fanout_ends $launch] [list $target] "chain $key of u_partition_$number"] 0]
          if {[[$capture getMTerm] getName] ne "chain_in_$key"} {
            fail "chain $key of u_partition_$number arrives at [pin_name $capture]"
          }
        } else {
          set span u_partition_$number-merge
          set capture [capturing_pin $launch]
          set merge [$capture getInst]
          position_record chain_$row merge [lindex [split [plain_name $merge] .] 0] [$merge getBBox]
        }
        span_record chain_$row $span $key $launch $capture
      }
    }
  }

  # Every measured net must carry the parasitics just read
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
    fail "cannot read the timer's report of unannotated nets"
  }
  set measured [dict create]
  foreach driver $::span_drivers {
    dict set measured [pin_name $driver] 1
  }
  foreach line [split $annotation \n] {
    set pin [string map {\\ {}} [string trim $line]]
    if {[dict exists $measured $pin]} {
      fail "the parasitics leave the net of $pin unannotated"
    }
  }

  set channel [open $out_file.new w]
  puts $channel [join $::records \n]
  close $channel
  file rename -force $out_file.new $out_file
  puts "bus_plan: [llength [lsearch -all $::records span*]] spans over [dict size $measured] nets written to $out_file"
}

if {[catch main message]} {
  fail $message
}
