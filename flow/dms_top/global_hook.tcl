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
