# Scan flop swap and chain stitching, done on the database because the
# platform's scan flops have QN only and no scan command handles them

proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_$flavour"
  }
  return ""
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Replace every plain flop by its scan twin, with SE on the scan enable
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set enable_net [port_net $scan_enable_port]
  set flops {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[scan_master_name $master_name] ne ""} {
      lappend flops $inst
    } elseif {[string match DFF* $master_name]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set new_master [$db findMaster [scan_master_name [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $new_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  global_connect
  puts "scan: [llength $flops] flops swapped"
  return [llength $flops]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops out along one half and back along the other, so
# that both ends of the chain lie near the scan ports: at the south edge
# (toward south, walking up the west half and down the east half) or at the
# west edge (toward west, walking east along the south half and back along
# the north half). Within a half, bands of the given height alternate.
proc order_loop {flops toward band} {
  if {$toward eq "south"} {
    set across 1
    set along 2
  } else {
    set across 2
    set along 1
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_centre $inst]]
  }
  set points [lsort -integer -index $across $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
      direction {out back} {
    set rows {}
    foreach point $part {
      dict lappend rows [expr {[lindex $point $along] / $band}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "back"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index $across [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Split flops into strips of equal count, west to east (axis x) or south to
# north (axis y)
proc split_strips {flops count axis} {
  set index [expr {$axis eq "x" ? 1 : 2}]
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_centre $inst]]
  }
  set points [lsort -integer -index $index $points]
  set strips {}
  set total [llength $points]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip {}
    foreach point [lrange $points $first $last] {
      lappend strip [lindex $point 0]
    }
    lappend strips $strip
  }
  return $strips
}

# A chain must not end on a synchronizer's first stage: move such a flop
# one place up the chain
proc keep_sync_off_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $pattern [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i == $last} {
    return $order
  }
  set keeper [lindex $order $i]
  set order [lreplace $order $i $i]
  return [linsert $order end $keeper]
}

# Drive an output port from a flop's QN, removing the tie cell that held it
proc drive_port {port_name net} {
  set bterm [[block] findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net eq $net} {
    return
  }
  if {$old_net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Link one ordered chain from an input port to an output port
proc link_chain {order scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  drive_port $scan_out $previous
}

# Scan flops of the design; spare flip-flops stay off the chains
proc scan_flops {} {
  set found {}
  foreach inst [insts_of_master SDFH*] {
    if {![string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc write_chain_report {file chains} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  set k 0
  foreach order $chains {
    puts $channel "chain $k [llength $order] flops first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr k
  }
  close $channel
}
