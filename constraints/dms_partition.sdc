# dms_partition constraints, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set period 4000
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have one timing view for every corner, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan shift
if {$mode eq "shift"} {
  # Shift holds the scan enable high, so every flip-flop loads from its scan input.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without the driving cell, which would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set spine_inputs [get_ports {weight_* tile_* command_* rst_n}]
set chain_inputs [get_ports chain_in_*]
set chain_outputs [get_ports chain_out_*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 2000 [concat $spine_inputs $chain_inputs $scan_inputs]
  set_input_delay {*}$core -min 0 [concat $spine_inputs $chain_inputs $scan_inputs]
  set_output_delay {*}$core -max 2000 [concat $chain_outputs $scan_outputs]
  set_output_delay {*}$core -min 0 [concat $chain_outputs $scan_outputs]
} else {
  # Spine buses and the partition reset
  set_input_delay {*}$core -max 500 $spine_inputs
  set_input_delay {*}$core -min 0 $spine_inputs

  # Result chain, from the east neighbour and to the west one
  set_input_delay {*}$core -max 200 $chain_inputs
  set_input_delay {*}$core -min 0 $chain_inputs
  set_output_delay {*}$core -max 700 $chain_outputs
  set_output_delay {*}$core -min 0 $chain_outputs

  # Scan ports at speed
  set_input_delay {*}$core -max 400 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 400 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
}

# Partition number
# partition_id is tied at the top and never changes, so it has no budget of its own.
# One core period still bounds its paths to the input registers.
set_max_delay 889 -ignore_clock_latency -from [get_ports partition_id*]
# Tied pins have no hold requirement.
set_false_path -hold -from [get_ports partition_id*]
