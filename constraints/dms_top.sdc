# dms_top constraints, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core and register port clocks
if {$mode eq "shift"} {
  set core_period 4000
  set register_period 4000
} else {
  set core_period 889
  set register_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The weight banks have one timing view for every corner, so they take 10% each way.
set bank_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $bank_cells
set_timing_derate -late -cell_delay 1.10 $bank_cells

# Test mode
if {$mode eq "shift"} {
  # Shift: the reset synchronizers are bypassed and every flip-flop loads from its scan input.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode: test_mode is tied low, so the reset synchronizers drive their domains.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is held low in functional mode, so every flip-flop loads its functional input
  # and the scan inputs drive nothing. The scan paths are timed in shift.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
# Flat timing of the strip names the registers that the top's own timing
# counts from, since its mean would take in the partitions' registers too.
if {[info exists ::port_reference_pins]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
  set register [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference_pins reg_clk]]]
}

set tile_inputs [get_ports {raw_valid raw_data* raw_first raw_last}]
set tile_outputs [get_ports raw_ready]
set output_inputs [get_ports rgb_ready]
set output_outputs [get_ports {rgb_valid rgb_data* rgb_last}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Chains 0 to 9 hold clk registers and chain 10 the reg_clk ones
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set register_scan_inputs [get_ports {scan_in[10]}]
set register_scan_outputs [get_ports {scan_out[10]}]

if {$mode eq "shift"} {
  set core_inputs [concat $tile_inputs $output_inputs $core_scan_inputs]
  set core_outputs [concat $tile_outputs $output_outputs $core_scan_outputs]
  set register_side_inputs [concat $register_inputs $register_scan_inputs]
  set register_side_outputs [concat $register_outputs $register_scan_outputs]

  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs

  set_input_delay {*}$register -max 2000 $register_side_inputs
  set_input_delay {*}$register -min 0 $register_side_inputs
  set_output_delay {*}$register -max 2000 $register_side_outputs
  set_output_delay {*}$register -min 0 $register_side_outputs

  # Through the bypass a reset pin reaches the handshake outputs with no register between. The
  # tester compares only the scan outputs in shift, so these port to port paths are not timed.
  set_false_path -from [get_ports rst_n] -to [get_ports {raw_ready rgb_valid}]
  # The same for the register port reset and its acknowledge.
  set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
  # The reset pins are asynchronous here too. In shift every flip-flop loads its scan input, since
  # scan_en is held at 1 and every scan enable is on scan_en (the floorplan check's scan_enable item
  # counts them), and every clock gate is held open by its test enable. The reset pins therefore reach
  # no input that a register loads. The bound keeps their wires short.
  set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay 889 -ignore_clock_latency -from [get_ports reg_rst_n]
  # No hold requirement on an asynchronous pin.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
  # Tile stream
  set_input_delay {*}$core -max 355 $tile_inputs
  set_input_delay {*}$core -min 0 $tile_inputs
  set_output_delay {*}$core -max 355 $tile_outputs
  set_output_delay {*}$core -min 0 $tile_outputs

  # Output stream
  set_input_delay {*}$core -max 400 $output_inputs
  set_input_delay {*}$core -min 0 $output_inputs
  set_output_delay {*}$core -max 400 $output_outputs
  set_output_delay {*}$core -min 0 $output_outputs

  # Register port
  set_input_delay {*}$register -max 2500 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set_output_delay {*}$register -max 2500 $register_outputs
  set_output_delay {*}$register -min 0 $register_outputs

  # Scan ports at speed
  set_input_delay {*}$core -max 400 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
  set_output_delay {*}$core -max 400 $core_scan_outputs
  set_output_delay {*}$core -min 0 $core_scan_outputs
  set_input_delay {*}$register -max 400 $register_scan_inputs
  set_input_delay {*}$register -min 0 $register_scan_inputs
  set_output_delay {*}$register -max 400 $register_scan_outputs
  set_output_delay {*}$register -min 0 $register_scan_outputs

  # Scan through the partitions
  # The partitions' views time their scan flops' scan inputs, which carry nothing here. scan_en is
  # held at 0 in this mode and every scan flop's scan enable is on scan_en (the floorplan check's
  # scan_enable item counts them), so no scan input reaches a register. Shift times these paths at 4 ns.
  # In flat timing the partitions are modules, whose pins no path ends at, so
  # the same paths are named through them there.
  if {[get_property [get_cells u_partition_0] is_hierarchical]} {
    set_false_path -setup -through [get_pins u_partition_*/scan_in*]
  } else {
    set_false_path -setup -to [get_pins u_partition_*/scan_in*]
  }
  # Each partition's scan outputs drive only the next partition's scan inputs or the scan_out ports,
  # which the tester reads in shift alone, so the paths out of them carry nothing here either.
  set_false_path -setup -through [get_pins u_partition_*/scan_out*]

  # Resets
  # rst_n may change at any time and enters only the first stage of the core reset synchronizer.
  # The bound keeps the wire to that stage short.
  set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
  # No hold requirement on an asynchronous pin.
  set_false_path -hold -from [get_ports rst_n]
  # reg_rst_n may change at any time and enters only the first stage of the register port's synchronizer.
  set_max_delay 889 -ignore_clock_latency -from [get_ports reg_rst_n]
  # No hold requirement on an asynchronous pin.
  set_false_path -hold -from [get_ports reg_rst_n]
}

# Crossings between clk and reg_clk
# The clocks are asynchronous. Each path between them ends at a synchronizer or at a register that
# loads held data under a synchronized request, so one core period bounds it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound from the register port into the core.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
