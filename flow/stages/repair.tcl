source [file join [file dirname [info script]] .. lib common.tcl]
source [design_file eco.tcl]

# A session of its own, so that the repair starts from estimates that the
# database alone gives, as every later stage will see them
load_stage spares
estimate_parasitics -placement
report_stage_timing repair before

flow_hook repair
repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin \
  -max_utilization $::repair_max_utilization
repair_timing -setup -setup_margin $::setup_margin -max_utilization $::repair_max_utilization

# Repair rebuilds cones of logic and takes some port buffers into them, and
# sign-off wants a buffer between every port and its logic, so the ports that
# lost theirs get one again
buffer_ports

save_stage repair
