# Port timing of the top at one corner, from its routed netlist or from its
# hand-off timing model, for the comparison of the two

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_ports: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL handoff_ports: missing view $path"
    exit 1
  }
  return $path
}

set folder [setting HANDOFF_DIR]
set subject [setting HANDOFF_SUBJECT]
set corner [setting HANDOFF_CORNER]
set sdc [need_file [setting HANDOFF_SDC]]
set ports [setting HANDOFF_PORTS]
set output [setting HANDOFF_OUTPUT]
if {$subject ni {routed model}} {
  puts "FAIL handoff_ports: HANDOFF_SUBJECT must be routed or model, not $subject"
  exit 1
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts "FAIL handoff_ports: corner $corner, expected slow, typical or fast"
  exit 1
}
set code [dict get {slow SS typical TT fast FF} $corner]
# The model of the mode being compared
set model_file dms_top_$corner.lib
if {[info exists ::env(HANDOFF_MODEL_FILE)] && $::env(HANDOFF_MODEL_FILE) ne ""} {
  set model_file $::env(HANDOFF_MODEL_FILE)
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count 4

# Ports and widths of the top, from its netlist's declarations
set channel [open [need_file [file join $folder dms_top.v]]]
set text [read $channel]
close $channel
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend declarations [list $direction [string trim $range] $name]
}
if {[llength $declarations] == 0} {
  puts "FAIL handoff_ports: no port declarations in the top netlist"
  exit 1
}

read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef]]
if {$subject eq "routed"} {
  foreach flavour {L R SL} {
    read_lef [need_file [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
  }
  read_lef [need_file [file join $platform lef fakeram7_256x256.lef]]
  foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set libraries [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_2*.lib*]]]
      if {[llength $libraries] == 0} {
        puts "FAIL handoff_ports: no $group ${flavour}VT library at $corner"
        exit 1
      }
      read_liberty [lindex $libraries 0]
    }
  }
  read_liberty [need_file [file join $platform lib NLDM fakeram7_256x256.lib]]
  read_lef [need_file [file join $folder dms_partition.lef]]
  read_liberty [need_file [file join $folder dms_partition_$corner.lib]]
  read_verilog [file join $folder dms_top.v]
  link_design dms_top
  read_spef [need_file [file join $folder dms_top_$corner.spef]]
  read_sdc $sdc
} else {
  # The model as a user times it: one instance of the model's cell in a
  # shell with the top's ports
  read_lef [need_file [file join $folder dms_top.lef]]
  read_liberty [need_file [file join $folder $model_file]]
  set shell [file join [file dirname $output] dms_top_model_$corner.v]
  set channel [open $shell w]
  puts $channel "module dms_top_model ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $channel "  $direction [string trim "$range $name"];"
  }
  puts $channel "  dms_top u_model ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design dms_top_model

  # Clocks, loads and derates of the constraints; the model holds the rest
  set channel [open $sdc]
  set constraints [read $channel]
  close $channel
  set command {}
  foreach line [split $constraints "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
      continue
    }
    regexp {^\s*(\S*)} $command -> name
    if {$name in {create_clock set_load set_propagated_clock}
        || ($name eq "set_timing_derate" && ![string match *get_lib_cells* $command])} {
      eval $command
    }
    set command {}
  }
}

# Each port is timed against its own clock with no budget and no
# uncertainty. A check then reads as the model's arc (setup and hold at an
# input, the latest and earliest clock to output at an output).
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set measured {}
foreach entry $ports {
  lassign [split $entry :] clock name
  set port [get_ports -quiet $name]
  set clock_object [get_clocks -quiet $clock]
  if {[llength $port] != 1 || [llength $clock_object] != 1} {
    puts "FAIL handoff_ports $subject $corner: no port $name or no clock $clock"
    exit 1
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    if {$subject eq "routed"} {
      unset_input_delay -clock $clock_object $port
    }
    set_input_delay 0 -clock $clock_object $port
  } else {
    if {$subject eq "routed"} {
      unset_output_delay -clock $clock_object $port
    }
    set_output_delay 0 -clock $clock_object $port
  }
  lappend measured [list $name $direction $clock $port $clock_object]
}

set channel [open $output w]
puts $channel "port\tdirection\tclock\tarc\tps"
foreach entry $measured {
  lassign $entry name direction clock port clock_object
  set period [get_property $clock_object period]
  foreach limit {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -to $clock_object -path_delay $limit -sort_by_slack -group_path_count 1]
      set arc [dict get {max setup min hold} $limit]
    } else {
      set ends [find_timing_paths -from $clock_object -to $port -path_delay $limit -sort_by_slack -group_path_count 1]
      set arc [dict get {max clock_to_output_max min clock_to_output_min} $limit]
    }
    set value none
    if {[llength $ends] > 0} {
      set slack [get_property [lindex $ends 0] slack]
      if {$direction eq "input"} {
        set value [expr {$limit eq "max" ? $period - $slack : -$slack}]
      } else {
        set value [expr {$limit eq "max" ? $period - $slack : $slack}]
      }
      set value [format %.2f $value]
    }
    puts $channel "$name\t$direction\t$clock\t$arc\t$value"
  }
}
close $channel
puts "PASS handoff_ports $subject $corner: [llength $measured] ports in $output"
exit 0
