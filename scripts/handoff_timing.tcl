# Read-back of one level's hand-off netlist, constraints and parasitics in the timer

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL handoff_timing: missing view $path"
    exit 1
  }
  return $path
}

set folder [setting HANDOFF_DIR]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set label "$level $mode $corner"
if {![dict exists {dms_partition 1 dms_top 1} $level] || $mode ni {func shift}} {
  puts "FAIL handoff_timing: level $level, mode $mode"
  exit 1
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts "FAIL handoff_timing: corner $corner, expected slow, typical or fast"
  exit 1
}
set code [dict get {slow SS typical TT fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count 4

# Kit views, as the layout flow picks them
set macros [dict get {dms_partition {fakeram_256x64 fakeram7_256x32} dms_top {fakeram7_256x256}} $level]
read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef]]
foreach flavour {L R SL} {
  read_lef [need_file [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
}
foreach macro $macros {
  read_lef [need_file [file join $platform lef $macro.lef]]
}
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libraries [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_2*.lib*]]]
    if {[llength $libraries] == 0} {
      puts "FAIL handoff_timing: no $group ${flavour}VT library at $corner"
      exit 1
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach macro $macros {
  read_liberty [need_file [file join $platform lib NLDM $macro.lib]]
}

# Hand-off views
if {$level eq "dms_top"} {
  read_lef [need_file [file join $folder dms_partition.lef]]
  read_liberty [need_file [file join $folder dms_partition_$corner.lib]]
}
read_verilog [need_file [file join $folder $level.v]]
link_design $level
read_sdc [need_file [file join $folder ${level}_$mode.sdc]]
read_spef [need_file [file join $folder ${level}_$corner.spef]]

set failed 0

# Every endpoint constrained, every register clocked. Timing is brought up to
# date first, so that its own warnings stay out of the list of gaps.
worst_slack -max
sta::redirect_string_begin
set complete [check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]
set gaps [string trim [sta::redirect_string_end]]
if {!$complete || $gaps ne ""} {
  puts [join [lrange [split $gaps "\n"] 0 19] "\n"]
  puts "FAIL handoff_timing $label: the constraints leave the netlist incompletely timed"
  incr failed
}

# Every driver with a load annotated. A driver whose net has no load needs no
# parasitics: the adders' unused outputs and the SRAMs' unread bits are such
# drivers, and extraction writes no net for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing 0
set counts 0
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line]} {
    incr counts
    set listing 1
    continue
  }
  if {!$listing || $line eq ""} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    puts "FAIL handoff_timing $label: cannot find the unannotated driver $line"
    exit 1
  }
  set loads 0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend unannotated $line
  } else {
    incr dangling
  }
}
if {$counts != 2} {
  puts "FAIL handoff_timing $label: the annotation report could not be read"
  exit 1
}
if {[llength $unannotated] > 0} {
  puts "unannotated: [lrange $unannotated 0 9]"
  puts "FAIL handoff_timing $label: [llength $unannotated] drivers with loads have no parasitics"
  incr failed
}

# Slack, for the record
set figures {}
foreach limit {max min} {
  set slack [worst_slack -$limit]
  if {![string is double -strict $slack]} {
    puts "FAIL handoff_timing $label: no $limit slack reported"
    exit 1
  }
  lappend figures [format "%s %+.1f ps" [dict get {max setup min hold} $limit] $slack]
}
set summary "[llength $unannotated] unannotated, $dangling drivers without loads, [join $figures {, }]"
if {$failed} {
  puts "FAIL handoff_timing $label: $summary"
  exit 1
}
puts "PASS handoff_timing $label: $summary"
exit 0
