# Top scan chains
# Chains 0 to 7 run through the partitions of one row from east to west, so
# that they leave from pair 0 near the ports. Chains 8 and 9 hold the top's
# clk registers and chain 10 its reg_clk registers, so no chain mixes clocks.

proc partition_by_number {number} {
  foreach inst [insts_of_master dms_partition] {
    if {[regexp "u_partition_${number}\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no partition $number"
}

# Tie cells that held a partition's scan input go with the tie
proc connect_partition_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq $net} {
    return
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    foreach driver [$old_net getITerms] {
      if {[string match TIE* [[[$driver getInst] getMaster] getName]] &&
          [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
  }
  $iterm connect $net
}

set chains {}
foreach row {{6 4 2 0} {7 5 3 1}} base {0 4} {
  for {set j 0} {$j < 4} {incr j} {
    set k [expr {$base + $j}]
    set net [port_net scan_in\[$k\]]
    set order {}
    foreach number $row {
      set inst [partition_by_number $number]
      connect_partition_input $inst scan_in\[$j\] $net
      set net [output_net $inst scan_out\[$j\]]
      lappend order $inst
    }
    drive_port scan_out\[$k\] $net
    lappend chains $order
  }
}

set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend register_flops [[block] findInst [get_full_name $cell]]
}
set core_flops {}
foreach inst [scan_flops] {
  if {$inst ni $register_flops} {
    lappend core_flops $inst
  }
}

set k 8
foreach strip [split_strips $core_flops 2 y] {
  set order [keep_sync_off_end [order_loop $strip west [dbu 2.16]] $::sync_first_stage]
  link_chain $order scan_in\[$k\] scan_out\[$k\]
  lappend chains $order
  incr k
}
set order [keep_sync_off_end [order_loop $register_flops west [dbu 2.16]] $::sync_first_stage]
link_chain $order scan_in\[10\] scan_out\[10\]
lappend chains $order

write_chain_report [file join [stage_dir global] chains.rpt] $chains
