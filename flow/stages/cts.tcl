source [file join [file dirname [info script]] .. lib common.tcl]
source [design_file eco.tcl]

load_stage place {slow fast}
estimate_parasitics -placement
keep_port_cells

# Clock tree
design_hook cts_tree
clock_tree_synthesis -max_skew $::clock_max_skew -max_slew $::clock_max_slew
spare_hold_flops

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place
set ::clock_tree_built 1
set_timing_context
estimate_parasitics -placement
design_hook cts
report_clocked_timing cts tree

# Setup and hold, the slow and fast corners together
flow_hook repair
repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin \
  -max_utilization $::repair_max_utilization
repair_timing -setup -setup_margin $::setup_margin -max_utilization $::repair_max_utilization
repair_timing -hold -hold_margin $::hold_margin -max_utilization $::repair_max_utilization

detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clocked_timing cts repaired
report_stage_area cts
save_stage cts
