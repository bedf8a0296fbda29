# Parasitics of the final layout, read from its DEF as the sign-off command
# reads it, so that the flow's final timing and sign-off's agree. The
# platform has one set of extraction rules, so every corner's file holds the
# same extraction.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
foreach corner {slow typical fast} {
  write_spef [file join $::env(FLOW_OUT) $::env(FLOW_DESIGN)_$corner.spef]
}
