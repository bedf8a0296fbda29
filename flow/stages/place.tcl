source [file join [file dirname [info script]] .. lib common.tcl]

load_stage repair
detailed_placement
optimize_mirroring
spare_hold_places
check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_stage_timing place placed
report_stage_area place
save_stage place
