# Top repair settings

set ::repair_slew_margin 20
set ::repair_cap_margin 20
set ::setup_margin 0

# The partitions and banks take 78% of the core, so the bound on utilization
# only keeps repair from filling the rest
set ::repair_max_utilization 95

# Hold aims 22 ps above zero. The stages time both corners in one session,
# and there the result chains' hops into the merge read up to 13 ps better
# at FF than in a session of the fast corner alone, as the final timing and
# sign-off read them (r16).
set ::hold_margin 22
