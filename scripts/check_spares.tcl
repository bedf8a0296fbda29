# Spare cell check of a level's DEF: the plan's count of each kind, tied
# inputs and open outputs, and within reach of every control register what a
# change needs. The floorplan check sources it; alone it reads the final DEF
# (FLOW_DESIGN, or FLOW_DEF).

if {![info exists ::failures]} {
  source [file join [file dirname [info script]] .. flow lib common.tcl]
  read_physical_views
  set def_file [flow_setting FLOW_DEF [file join [stage_dir final] $::flow_design.def]]
  read_def $def_file
  puts "check: spares of $::flow_design from $def_file"
  set ::standalone 1
  set ::failures 0
  proc verdict {name ok detail} {
    if {$ok} {
      puts "PASS $name: $detail"
    } else {
      puts "FAIL $name: $detail"
      incr ::failures
    }
  }
  proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# After a metal-only ECO, SPARES_USED names a file of the spares that it connected. Those must
# be connected in full, and only the others count as tied and within reach.
set used {}
set used_file [flow_setting SPARES_USED ""]
if {$used_file ne ""} {
  set stream [open $used_file]
  set used [lsort [split [string trim [read $stream]]]]
  close $stream
  if {[llength $used] == 0} {
    error "check: $used_file names no spare"
  }
}
set used_found {}
set used_open {}

set plan [dict create]
foreach {master count} [concat $::spare_gates $::spare_flops] {
  dict incr plan $master [expr {$count * $::spare_clusters}]
}
set found [dict create]
set spare_gate_centres {}
set spare_flop_centres {}
set untied {}
set driving {}
set ties 0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {$master eq $::spare_tie} {
    incr ties
    continue
  }
  dict incr found $master
  if {[lsearch -exact -sorted $used [$inst getName]] >= 0} {
    lappend used_found [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend used_open "[$inst getName]/$pin"
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie} {
          if {!([string match SDF* $master] && $pin in {SE SI})} {
            lappend used_open "[$inst getName]/$pin"
          }
        }
      }
    }
    continue
  }
  if {[string match SDF* $master]} {
    lappend spare_flop_centres [concat $centre [spare_clock_port $inst]]
  } else {
    lappend spare_gate_centres $centre
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend driving "[$inst getName]/$pin"
      }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL" || [llength [$net getBTerms]] + [llength [$net getITerms]] < 2} {
        lappend untied "[$inst getName]/$pin"
      }
    } else {
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    }
  }
}
set wrong {}
dict for {master count} $plan {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    lappend wrong "$master $have of $count"
  }
}
dict for {master count} $found {
  if {![dict exists $plan $master]} {
    lappend wrong "$master $count not planned"
  }
}
set total 0
dict for {master count} $found {
  incr total $count
}
verdict spare_count [expr {[llength $wrong] == 0 && $total > 0 && $ties > 0}] \
  "$total spares of [dict size $found] kinds and $ties ties in $::spare_clusters clusters, off the plan: [lrange $wrong 0 4]"
verdict spare_ties [expr {[llength $untied] == 0 && [llength $driving] == 0 && $total > 0}] \
  "[llength $untied] inputs not tied or clocked [lrange $untied 0 2], [llength $driving] outputs connected [lrange $driving 0 2]"

if {$used_file ne ""} {
  set missing [llength [lmap name $used {expr {$name in $used_found ? [continue] : $name}}]]
  verdict spare_used [expr {$missing == 0 && [llength $used_open] == 0}] \
    "[llength $used_found] of [llength $used] used spares found, [llength $used_open] of their pins tied or open [lrange $used_open 0 2]; the scan pins of a used flip-flop stay tied"
}

lassign $::spare_need need_gates need_flops
set registers [spare_control_registers]

# SPARES_REACH_CSV names a table of what each control register finds within reach
set reach_file [flow_setting SPARES_REACH_CSV ""]
set reach_rows {}

set worst_gates 1e9
set worst_flops 1e9
set short {}
foreach inst $registers {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set gates 0
  foreach centre $spare_gate_centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $::spare_reach} {
      incr gates
    }
  }
  set flops 0
  set clock [spare_clock_port $inst]
  foreach centre $spare_flop_centres {
    if {[lindex $centre 2] eq $clock && abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $::spare_reach} {
      incr flops
    }
  }
  lappend reach_rows [list [string map {\\ {}} [$inst getName]] $clock [format %.3f $x] [format %.3f $y] $gates $flops]
  set worst_gates [expr {min($worst_gates, $gates)}]
  set worst_flops [expr {min($worst_flops, $flops)}]
  if {$gates < $need_gates || $flops < $need_flops} {
    lappend short "[$inst getName] ($gates, $flops)"
  }
}
verdict spare_reach [expr {[llength $registers] > 0 && [llength $short] == 0}] \
  "[llength $registers] control registers, the least served finds $worst_gates gates and $worst_flops flip-flops of its clock within $::spare_reach um (needs $need_gates and $need_flops), [llength $short] short [lrange $short 0 2]"

if {$reach_file ne ""} {
  set stream [open $reach_file w]
  set after [expr {$used_file ne "" ? ", after the [llength $used] spares of [file tail $used_file] were used" : ""}]
  puts $stream "# Generated by scripts/check_spares.tcl: free spares within $::spare_reach um of each control register, gates and flip-flops on its clock$after"
  puts $stream "register,clock,x,y,gates,flip_flops"
  foreach row [lsort -index 0 $reach_rows] {
    puts $stream [join [lmap field $row {expr {[string first , $field] >= 0 ? "\"$field\"" : $field}}] ,]
  }
  close $stream
}

if {[info exists ::standalone]} {
  if {$::failures > 0} {
    puts "check: $::failures failed"
    exit 1
  }
  puts "check: all passed"
}
