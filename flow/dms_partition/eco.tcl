# Partition repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
set ::setup_margin 20
set ::repair_max_utilization 80
