# Partition scan chains: four strips west to east, each up and back down, so
# that both ends sit near the scan pins on the spine edge

set chains {}
set k 0
foreach strip [split_strips [scan_flops] $::scan_chains x] {
  set order [keep_sync_off_end [order_loop $strip south [dbu 2.16]] $::sync_first_stage]
  link_chain $order scan_in\[$k\] scan_out\[$k\]
  lappend chains $order
  incr k
}
write_chain_report [file join [stage_dir global] chains.rpt] $chains
