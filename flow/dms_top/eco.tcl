# Top repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
set ::setup_margin 0

# The partitions and banks take 78% of the core, so the bound on utilization
# only keeps repair from filling the rest
set ::repair_max_utilization 95
