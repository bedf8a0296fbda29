source [file join [file dirname [info script]] .. lib common.tcl]

# Timing on the final parasitics, one session a corner as sign-off times it.
# The constraints are read after the parasitics, so that the port budgets'
# reference register is picked on extracted latencies of this corner alone.
set ::clock_tree_built 1
read_platform_views
read_db [stage_db final]
read_spef [file join [stage_dir final] ${::flow_design}_$::corner.spef]
set_timing_context
report_clocked_timing final extracted_$::corner
