# Grid arithmetic, macro rows and pins on tracks

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

# Track coordinates of a layer across the block, in microns
proc track_coordinates {layer_name axis} {
  set grid [[block] findTrackGrid [layer $layer_name]]
  if {$axis eq "x"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set result {}
  foreach coordinate $coordinates {
    lappend result [microns $coordinate]
  }
  return $result
}

# Place macros west to east in one row. Each entry is {pattern orientation
# gap}, where gap is the space from the previous macro (or from x_start) and
# every origin is rounded up to the step grid.
proc place_macro_row {entries x_start y step} {
  set x $x_start
  foreach entry $entries {
    lassign $entry pattern orientation gap
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    set x [snap_up [expr {$x + $gap}] $step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [$master getWidth]]}]
  }
  return $x
}

# Place a block with its lower left corner at x y. Unlike place_macro this
# lets it reach past the rows to the die edge.
proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Bits of a port bus in index order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    set prefix "$name\["
    if {[string equal -length [string length $prefix] $prefix $bterm_name]} {
      set index [string range $bterm_name [string length $prefix] end-1]
      if {[string is integer -strict $index]} {
        lappend bits [list $index $bterm_name]
      }
    }
  }
  if {$bits eq {}} {
    error "no port named $name"
  }
  set result {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend result [lindex $bit 1]
  }
  return $result
}

proc bus_list {names} {
  set result {}
  foreach name $names {
    lappend result {*}[port_bits $name]
  }
  return $result
}

# True where a track keeps clear of every keep-out band {low high}
proc track_is_free {coordinate keepouts clearance} {
  foreach band $keepouts {
    lassign $band low high
    if {$coordinate > $low - $clearance && $coordinate < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# Free tracks of a layer from a start coordinate, one every `every` tracks,
# in the direction given by sign (1 up or east, -1 down or west)
proc free_tracks {layer_name axis start count every keepouts clearance {sign 1}} {
  set tracks [lsort -real [track_coordinates $layer_name $axis]]
  if {$sign < 0} {
    set tracks [lreverse $tracks]
  }
  set result {}
  set skip 0
  foreach track $tracks {
    if {($sign > 0 && $track < $start - 1e-6) || ($sign < 0 && $track > $start + 1e-6)} {
      continue
    }
    if {$skip > 0} {
      incr skip -1
      continue
    }
    if {![track_is_free $track $keepouts $clearance]} {
      continue
    }
    lappend result $track
    set skip [expr {$every - 1}]
    if {[llength $result] == $count} {
      return $result
    }
  }
  error "only [llength $result] of $count free tracks on $layer_name from $start"
}

# One pin on a die edge, with its centre on the given track
proc place_edge_pin {name layer_name edge track length} {
  set width [microns [[layer $layer_name] getWidth]]
  set die [[block] getDieArea]
  switch $edge {
    bottom {set location [list $track [microns [$die yMin]]]; set size [list $width $length]}
    top {set location [list $track [microns [$die yMax]]]; set size [list $width $length]}
    west {set location [list [microns [$die xMin]] $track]; set size [list $length $width]}
    east {set location [list [microns [$die xMax]] $track]; set size [list $length $width]}
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Bands that a pair of supply straps takes at each pitch across an extent, as
# {low high} in microns. The offset is the centre of the first strap.
proc strap_keepouts {offset width spacing pitch extent} {
  set bands {}
  for {set x $offset} {$x < $extent} {set x [expr {$x + $pitch}]} {
    set low [expr {$x - $width / 2}]
    lappend bands [list $low [expr {$low + 2 * $width + $spacing}]]
  }
  return $bands
}

# Lowest origin at or above y (or highest at or below, with sign -1) that puts
# the M4 pins of a block of the given height on the M4 tracks. Mirrored
# about x, a pin lands on track when origin plus height is 0.024 past a
# multiple of 0.048.
proc track_origin_y {y height orientation {sign 1}} {
  if {$orientation in {MX R180}} {
    set top [expr {$y + $height - 0.024}]
    if {$sign > 0} {
      set top [snap_up $top 0.048]
    } else {
      set top [snap_down $top 0.048]
    }
    return [expr {$top + 0.024 - $height}]
  }
  if {$sign > 0} {
    return [snap_up $y 0.048]
  }
  return [snap_down $y 0.048]
}

# Fence the instances under any of the given hierarchy prefixes
proc fence_instances {name prefixes box} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first "$prefix." $inst_name] == 0 || [string first "$prefix/" $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no instances under $prefixes"
  }
  puts "floorplan: $count instances of $prefixes fenced in $box"
}
