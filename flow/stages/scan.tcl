source [file join [file dirname [info script]] .. lib common.tcl]

load_stage power
swap_scan_flops scan_en

report_stage_area scan
save_stage scan
