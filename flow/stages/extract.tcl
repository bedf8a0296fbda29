# Parasitics of the final layout, read from its DEF as the sign-off command
# reads it, so that the flow's final timing and sign-off's agree. The
# platform has one set of extraction rules, so every corner's file holds the
# same extraction.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The technology LEF holds no via resistance, and the platform's RC file sets
# it in kohm for the timer. Its via values are taken here, as sign-off takes
# them, and its wire values are left to the extraction rules. Without them
# every via counted nothing, and the top read 6.7 ps better than sign-off
# (r15). With them the SPEF equals sign-off's.
proc set_layer_rc {args} {
  if {[dict exists $args -via]} {
    set layer [[ord::get_db_tech] findLayer [dict get $args -via]]
    $layer setResistance [expr {[dict get $args -resistance] * 1000.0}]
  }
}
proc set_wire_rc {args} {}
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
foreach corner {slow typical fast} {
  write_spef [file join $::env(FLOW_OUT) $::env(FLOW_DESIGN)_$corner.spef]
}
