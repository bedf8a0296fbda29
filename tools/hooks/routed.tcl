# Setup and hold on the routed, extracted wires. Each round routes and
# extracts again, and a round that makes timing worse is undone. Only ends
# under the hold margin are padded: with its default the repair also pads ends
# that already meet it, which once took 650 buffers for 4 ps.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file [file join $::platform_dir rcx_patterns.rules]] \
  -route_args [list -output_drc $::drc_file]
