# Read-back of one level's hand-off netlist with supply pins: it links, holds
# every instance of the timing netlist, and ties every supply pin to its rail

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_supply: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL handoff_supply: missing view $path"
    exit 1
  }
  return $path
}

set folder [setting HANDOFF_DIR]
set level [setting HANDOFF_LEVEL]
if {![dict exists {dms_partition 1 dms_top 1} $level]} {
  puts "FAIL handoff_supply: level $level"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count 4

set macros [dict get {dms_partition {fakeram_256x64 fakeram7_256x32} dms_top {fakeram7_256x256}} $level]
read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef]]
foreach flavour {L R SL} {
  read_lef [need_file [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
}
foreach macro $macros {
  read_lef [need_file [file join $platform lef $macro.lef]]
}
if {$level eq "dms_top"} {
  read_lef [need_file [file join $folder dms_partition.lef]]
}
read_verilog [need_file [file join $folder ${level}_pg.v]]
link_design $level

# Instances of the timing netlist, counted from its text
set channel [open [need_file [file join $folder $level.v]]]
set timing_instances [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s*\(} [read $channel]]
close $channel

set block [ord::get_db_block]
set instances 0
set physical_only 0
set open {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr physical_only
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set rail [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set summary "$instances instances, $physical_only fill, tap and decap cells, $timing_instances in the timing netlist"
set failed 0
if {[llength $open] > 0} {
  puts "not on their rail: [lrange $open 0 9]"
  puts "FAIL handoff_supply $level: [llength $open] supply pins off their rail"
  set failed 1
}
if {$instances - $physical_only != $timing_instances} {
  puts "FAIL handoff_supply $level: the two netlists differ in instances beyond fill, taps and decaps"
  set failed 1
}
if {$failed} {
  puts "FAIL handoff_supply $level: $summary"
  exit 1
}
puts "PASS handoff_supply $level: $summary"
exit 0
