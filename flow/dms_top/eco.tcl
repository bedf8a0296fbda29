# Top repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
set ::setup_margin 0

# The partitions and banks take 78% of the core, so the bound on utilization
# only keeps repair from filling the rest
set ::repair_max_utilization 95

# Hold keeps the common margin of 10 ps. The routed repair reads the top's
# hold about 13 ps better than sign-off's extraction does, on the long clock
# branches, and the final_repair stage mends on sign-off's parasitics the ends
# that then miss the margin (r17). Aiming the routed repair at 22 ps instead,
# as r16 did, took 6,844 hold buffers against 3,811 now.
