# Flat timing of the strip for one mode and one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL flat_timing: missing input $path"
    exit 1
  }
  return $path
}

set root [setting FLAT_ROOT]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set partition_netlist [need_file [setting FLAT_PARTITION_NETLIST]]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set parasitics [setting FLAT_PARASITICS]
# The top view reads the partitions as their timing views, as the top's own
# sign-off does, and only prints the registers that the port budgets count
# from. The flat run then takes the same ones, so that both views time the
# strip's ports alike.
set view [setting FLAT_VIEW]
if {$view ni {top flat}} {
  puts "FAIL flat_timing: FLAT_VIEW must be top or flat, not $view"
  exit 1
}
set clocks [setting FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  puts "FAIL flat_timing: FLAT_CLOCKS must be propagated or ideal, not $clocks"
  exit 1
}
if {$parasitics eq "extracted"} {
  set partition_spef [need_file [setting FLAT_PARTITION_SPEF]]
  set top_spef [need_file [setting FLAT_TOP_SPEF]]
} elseif {$parasitics ne "none"} {
  puts "FAIL flat_timing: FLAT_PARASITICS must be extracted or none, not $parasitics"
  exit 1
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL flat_timing: corner $corner, expected slow or fast"
  exit 1
}
set code [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]

# Views
# Linking goes through the layout database, so the LEF views are read as well.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_lef [file join $platform lef $macro.lef]
}
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libraries [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_2*.lib*]]]
    if {[llength $libraries] == 0} {
      puts "FAIL flat_timing: no $group ${flavour}VT library at $corner"
      exit 1
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty [need_file [file join $platform lib NLDM $macro.lib]]
}

if {$view eq "top"} {
  read_lef [need_file [setting FLAT_PARTITION_LEF]]
  read_liberty [need_file [setting FLAT_PARTITION_LIBERTY]]
  read_verilog $top_netlist
  link_design dms_top
  if {$parasitics eq "extracted"} {
    read_spef $top_spef
  }
  set ::env(SIGNOFF_MODE) $mode
  cd $root
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc constraints/dms_top.sdc
  foreach clock {clk reg_clk} {
    set reference [at_mean_arrival $clock]
    if {[lindex $reference end-1] ne "-reference_pin"} {
      puts "FAIL flat_timing: no reference register for $clock in the top view"
      exit 1
    }
    puts "reference $clock [get_full_name [lindex $reference end]]"
  }
  exit 0
}

# Netlists, the partition first so that the top links to its gates. The
# hierarchy is kept, so that each partition's parasitics can be read at its
# instance.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier dms_top
set partitions {}
for {set number 0} {$number < 8} {incr number} {
  if {[sta::find_instance u_partition_$number] eq "NULL"} {
    puts "FAIL flat_timing: no instance u_partition_$number after linking"
    exit 1
  }
  lappend partitions u_partition_$number
}

# Parasitics of both levels
if {$parasitics eq "extracted"} {
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
  read_spef $top_spef
}

# Constraints of the top in this mode, with the clock trees as built, or
# ideal clocks for a netlist that has no tree yet
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once they are told that the trees are built.
set ::env(SIGNOFF_MODE) $mode
cd $root
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::port_reference_pins [setting FLAT_REFERENCES]
if {[llength $::port_reference_pins] != 4} {
  puts "FAIL flat_timing: FLAT_REFERENCES must name the reference register of clk and of reg_clk"
  exit 1
}
read_sdc constraints/dms_top.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Every loaded net must carry extracted parasitics
set failed 0
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts [join [lrange [split $annotation "\n"] 0 24] "\n"]
  # A driver whose net has no load needs no parasitics: the adders' unused
  # outputs are such drivers, and extraction writes no net for them
  set unannotated 0
  set dangling 0
  set counts 0
  set listing 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
      incr counts
      set listing 1
      continue
    }
    if {!$listing || $line eq ""} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] != 1} {
      puts "FAIL flat_timing: cannot find the unannotated driver $line"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] == 1} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr dangling
    }
  }
  puts "flat_timing: $dangling unannotated drivers without loads, $unannotated with loads"
  if {$counts != 2} {
    puts "FAIL flat_timing: the annotation report could not be read"
    exit 1
  }
  if {$unannotated > 0} {
    puts "FAIL flat_timing $mode $corner: $unannotated drivers without parasitics"
    incr failed
  }
}

# Results
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set label "[expr {$parasitics eq {none} ? {no parasitics} : {parasitics from SPEF}}], $clocks clocks"
foreach check {setup hold} limit {max min} {
  set wns [worst_slack -$limit]
  set tns [total_negative_slack -$limit]
  if {$wns eq "" || ![string is double -strict $wns] || ![string is double -strict $tns]} {
    puts "FAIL flat_timing $mode $corner $check: no slack reported"
    exit 1
  }
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s flat_timing %s %s %s: WNS %.1f %s, TNS %.1f %s (%s)" $verdict $mode $corner $check \
    $wns $unit $tns $unit $label]
  report_checks -path_delay $limit -group_path_count 3 -format full_clock_expanded -digits 1
}
exit [expr {$failed > 0}]
