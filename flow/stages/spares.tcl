source [file join [file dirname [info script]] .. lib common.tcl]

# Spare cells, placed by where the control logic has been placed, before the
# repair and the detailed placement that legalize them with everything else
load_stage global
spare_insert
save_stage spares
