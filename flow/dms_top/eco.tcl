# Top repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
# Repair aims 30 ps above zero, and 50 ps on the routed wires. The trunk from
# S0 to S1 is the top's worst path, and sign-off's extraction read its bits
# 35 ps slower than the flow's: at a routed margin of 10 ps the flow read
# +11.9 ps and sign-off -23.0 ps.
set ::setup_margin 30
set ::routed_setup_margin 50

# The partitions and banks take 78% of the core, so the bound on utilization
# only keeps repair from filling the rest
set ::repair_max_utilization 95
