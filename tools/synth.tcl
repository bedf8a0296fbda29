# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl TOP OUT SDC RTL..
# SYNTH_LIBS, SYNTH_DONT_USE and SYNTH_BLACKBOXES come from the environment.

lassign $argv top out sdc
set sources [lrange $argv 3 end]

# Four threads
set_thread_count 4

# Slow corner cells, then the macros
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Register names and polarity
# The equivalence check and the rtl check pair flip-flops by name, so every register of the
# RTL stays, under its own name and never as its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$sources

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so ports are timed against
# ideal clocks, as the constraints mean them after the clock tree is built.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# Cell counts by kind, with the SLVT share
set kinds [dict create blocks 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0]
set slvt 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match fakeram* $master]} {
    dict incr kinds macros
  } elseif {![string match *_ASAP7_75t_* $master]} {
    dict incr kinds blocks
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr kinds flops
  } elseif {[string match ICG* $master]} {
    dict incr kinds clock_gates
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr kinds buffers
  } elseif {[string match TIE* $master]} {
    dict incr kinds ties
  } else {
    dict incr kinds logic
  }
}
set counts [open $out/counts.txt w]
dict for {kind number} $kinds {
  puts $counts [format "%-12s %7d" $kind $number]
}
puts $counts [format "%-12s %7d" total $total]
puts $counts [format "%-12s %7d  %.1f%%" slvt $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $counts

# Netlist and register record
write_netlist $out/$top.v
write_register_record $out/registers.tsv
