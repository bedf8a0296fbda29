# Worst path from each boundary pin of the partition to every endpoint it reaches, for pin_group_slack.py

proc fail {message} {
  puts "FAIL pin_group_slack: $message"
  exit 1
}

proc slack_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

set level [slack_setting PIN_SLACK_LEVEL]
set signoff_corner [slack_setting PIN_SLACK_CORNER]
set signoff [slack_setting PIN_SLACK_SIGNOFF]
set output_file [slack_setting PIN_SLACK_OUTPUT]
if {$level ni {dms_partition dms_top}} {
  fail "PIN_SLACK_LEVEL is $level, not dms_partition or dms_top"
}
if {![dict exists {SS slow TT typical FF fast} $signoff_corner]} {
  fail "PIN_SLACK_CORNER is $signoff_corner, not SS, TT or FF"
}

# Views of the level at one corner, as the layout flow reads them
set ::env(FLOW_DESIGN) $level
set ::env(FLOW_CORNER) [dict get {SS slow TT typical FF fast} $signoff_corner]
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
read_platform_views

# Sign-off's layout, parasitics and written constraints
read_def [input_file [file join $signoff layout final.def]]
# The written constraints are in ns and fF, the platform's libraries in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [input_file [file join $signoff timing func $signoff_corner effective.sdc]]
# The parasitics are read after the constraints, as sign-off reads them, so
# that the port loads reach every net's reduced model.
read_spef [input_file [file join $signoff parasitics $signoff_corner.spef]]
set_operating_conditions -analysis_type on_chip_variation

# Boundary pins
# In the partition these are its input ports, where a path starts. At the top
# they are the partitions' output pins, which every path out of a partition's
# timing view passes.
if {$level eq "dms_partition"} {
  set boundary [all_inputs -no_clocks]
  set path_option -from
} else {
  set boundary [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
  set path_option -through
}
if {[llength $boundary] == 0} {
  fail "no boundary pins found in $level"
}

# Records, one a line with tab-separated fields, ending with "done"
file mkdir [file dirname $output_file]
set output [open $output_file w]
foreach pin $boundary {
  foreach side {max min} {
    set ends [find_timing_paths $path_option $pin -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      puts $output [join [list path $side [get_full_name $pin] \
        [format %.6f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]] \t]
    }
  }
}
puts $output done
close $output
