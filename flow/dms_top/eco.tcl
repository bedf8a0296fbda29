# Top repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
# Repair aims 10 ps above zero, as the repair on routed wires does. Aimed at
# zero, it left single trunk bits from S0 to S1 at -12 ps after the global
# routes, with repeaters of BUFx3 and slews of 150 ps.
set ::setup_margin 10

# The partitions and banks take 78% of the core, so the bound on utilization
# only keeps repair from filling the rest
set ::repair_max_utilization 95
