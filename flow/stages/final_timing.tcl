source [file join [file dirname [info script]] .. lib common.tcl]

# Timing on the final parasitics. The constraints are read after them, so
# that the port budgets' reference register is picked on extracted latencies
# as sign-off picks it; with the one picked on estimates, hold at the tile
# inputs read 5 ps better than sign-off's.
set ::clock_tree_built 1
read_corner_views {slow fast}
read_db [stage_db final]
foreach corner {slow fast} {
  read_spef -corner $corner [file join [stage_dir final] ${::flow_design}_$corner.spef]
}
set_timing_context
report_clocked_timing final extracted
