# Top floorplan: west block, then four partition pairs along the spine

# Rows stop one row short of the north and south edges, as in the partition
initialize_floorplan -site $::site \
  -die_area [list 0 0 $::die_width $::die_height] \
  -core_area [list 0 $::row_height $::die_width [expr {$::die_height - $::row_height}]]
source [file join $::platform_dir openRoad make_tracks.tcl]

# The partitions reach the north and south edges, past the rows, so the core
# is widened to the whole die. The rows stay where they are.
[block] setCoreArea [[block] getDieArea]

set spine_bottom $::partition_height
set spine_top [expr {$spine_bottom + $::spine_height}]

# Partitions
# Pair p holds u_partition_2p in the north row (R0) and u_partition_2p+1 in
# the south row (MX), so both face the spine. Every origin is a multiple of
# 0.432 in x and of 0.048 in y, which keeps every partition pin on a top track.
set partition_master [[ord::get_db] findMaster dms_partition]
set width [microns [$partition_master getWidth]]
set height [microns [$partition_master getHeight]]
if {abs($width - $::partition_width) > 1e-3 || abs($height - $::partition_height) > 1e-3} {
  error "partition abstract is $width x $height, the top is laid out for $::partition_width x $::partition_height"
}
set pair_x {}
foreach inst [insts_of_master dms_partition] {
  if {![regexp {u_partition_([0-9]+)$} [$inst getName] -> number]} {
    error "partition instance [$inst getName] has no number"
  }
  set pair [expr {$number / 2}]
  set x [expr {$::west_block_width + $::channel_width + $pair * ($::partition_width + $::channel_width)}]
  dict set pair_x $pair $x
  if {$number % 2 == 0} {
    place_block $inst $x $spine_top R0
  } else {
    place_block $inst $x 0 MX
  }
}

# Weight banks
# Two mirrored pairs, north and south of the spine, with their pin sides
# facing a vertical channel that opens onto the spine. Port logic keeps the
# column west of them.
set port_column 24.0
set bank_channel 12.96
set bank [find_macro *u_weight_bank_0*]
set bank_width [microns [[$bank getMaster] getWidth]]
set bank_height [microns [[$bank getMaster] getHeight]]
set west_x [snap_up $port_column $::macro_step]
set east_x [snap_up [expr {$west_x + $bank_width + $bank_channel}] $::macro_step]
set north_y [track_origin_y [expr {$::die_height - $::row_height - $bank_height}] $bank_height R0 -1]
set south_y [track_origin_y $::row_height $bank_height MX]
foreach entry $::bank_orientations x [list $west_x $east_x $west_x $east_x] \
    y [list $north_y $north_y $south_y $south_y] {
  lassign $entry pattern orientation
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set bank_channel_x [expr {$west_x + $bank_width}]
puts "floorplan: bank channel from $bank_channel_x to $east_x"

# Spine stations
# S0 sits at the west end of the spine, east of the bank channel. The pair 0
# and pair 1 stations sit centred on those pairs' spine pin groups, the tile
# pins at the east end included, and S1 in the spine between pairs 2 and 3.
set pin_low 1e9
set pin_high -1e9
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [string match chain_* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  set pin_low [expr {min($pin_low, [microns [$box xMin]])}]
  set pin_high [expr {max($pin_high, [microns [$box xMax]])}]
}
set pin_group [expr {($pin_low + $pin_high) / 2}]
set station_width 24.0
set station_low [expr {$spine_bottom + $::macro_halo}]
set station_high [expr {$spine_top - $::macro_halo}]
set s0_centre [expr {$east_x + $bank_width + $station_width / 2 + 2.0}]
set s1_centre [expr {[dict get $pair_x 3] - $::channel_width / 2}]
foreach {name centre} [list \
  s0 $s0_centre \
  pair_0 [expr {[dict get $pair_x 0] + $pin_group}] \
  pair_1 [expr {[dict get $pair_x 1] + $pin_group}] \
  s1 $s1_centre \
] {
  set box [list [expr {$centre - $station_width / 2}] $station_low \
    [expr {$centre + $station_width / 2}] $station_high]
  fence_instances station_$name u_station_$name $box
}

# Port logic column: both reset synchronizers keep beside the west edge. The
# register port is left to the placer, because its bank data registers feed
# the core with some 260 wires, which overflowed the column's east side when
# it was fenced in too.
set column_east [expr {$port_column - $::macro_halo}]
fence_instances port_column {u_core_reset_sync u_register_reset_sync} \
  [list 0 $::row_height $column_east [expr {$::die_height - $::row_height}]]

# Ports on M4 along the west edge, all of them between the banks, at the
# spine's height: the tile stream to the north, where the raw front end is,
# the output stream to the south, and the register port, clocks, resets and
# test in between. Streams placed further out, beside the banks, had to come
# back to this gap, and their wires and the port logic's overflowed the
# global routes along the port column's east side.
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set middle_ports [bus_list {
  reg_rdata reg_ack reg_wdata reg_addr reg_write reg_req reg_rst_n reg_clk
  scan_out scan_in test_mode scan_en rst_n clk
}]
set tile_ports [bus_list {raw_ready raw_valid raw_first raw_last raw_data}]
set output_ports [bus_list {rgb_data rgb_last rgb_valid rgb_ready}]
set port_pitch 0.096
set middle_start [expr {$spine_centre - [llength $middle_ports] * $port_pitch / 2}]
set middle_end [expr {$middle_start + [llength $middle_ports] * $port_pitch}]
set group_gap 1.0
foreach {ports start} [list \
  $middle_ports $middle_start \
  $tile_ports [expr {$middle_end + $group_gap}] \
  $output_ports [expr {$middle_start - $group_gap - [llength $output_ports] * $port_pitch}] \
] {
  foreach port $ports track [free_tracks M4 y $start [llength $ports] 2 {} 0] {
    place_edge_pin $port M4 west $track 0.192
  }
}
