# Partition floorplan: SRAM row on the north edge, spine pins on the south

# Rows stop one row short of the north and south edges, so that no rail
# crosses the outline where the partitions meet the strip's edge and the spine
initialize_floorplan -site $::site \
  -die_area [list 0 0 $::die_width $::die_height] \
  -core_area [list 0 $::row_height $::die_width [expr {$::die_height - $::row_height}]]
source [file join $::platform_dir openRoad make_tracks.tcl]

# SRAM row, with origins on the M4 tracks so that every SRAM pin is on track
set macro_height 42.0
set macro_y [snap_down [expr {$::die_height - $::row_height - $macro_height}] 0.048]
set row_end [place_macro_row $::sram_row 0 $macro_y $::macro_step]
puts "floorplan: SRAM row at y $macro_y, east end at $row_end"

# Placement keep-outs
# Global placement keeps out of the SRAM row's band, channels and strips
# included, and out of a band under each pin channel's mouth. Logic placed
# up in the band was wired from strip to strip over the row's top edge, and
# logic at a mouth crowded the wires that fan out there, both overflowing
# the global routes. The blockages are soft, so hold and repair buffers can
# still stand beside the SRAM pins.
set core_top [expr {$::die_height - $::row_height}]
create_blockage -soft -region [list 0 $macro_y $::die_width $core_top]

set edges {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set edges [lsort -real -index 0 $edges]
set channels [list [list 0 [expr {[lindex $edges 0 0] - $::macro_halo}]]]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  lappend channels [list [expr {[lindex $west 1] + $::macro_halo}] [expr {[lindex $east 0] - $::macro_halo}]]
}
foreach channel $channels {
  lassign $channel low high
  if {$high - $low > 2 * $::macro_halo} {
    create_blockage -soft -region [list [expr {max(0, $low - $::mouth_margin)}] \
      [expr {$macro_y - $::mouth_depth}] [expr {$high + $::mouth_margin}] $macro_y]
  }
}

# Keep-outs that the M5 pins must clear: the supply straps to come
set strap_bands [strap_keepouts $::strap_offset $::strap_width $::strap_spacing $::strap_pitch $::die_width]

# Spine pins on M5 along the south edge, on every other track, centred on the
# die. The clock sits in the middle of the weight bus.
set spine_pins [bus_list {
  scan_out scan_in scan_en partition_id rst_n
  command_target command_code command_valid weight_kind weight_valid
}]
set weight_bits [port_bits weight_data]
lappend spine_pins {*}[lrange $weight_bits 0 63] clk {*}[lrange $weight_bits 64 end]
lappend spine_pins {*}[bus_list {tile_valid tile_target tile_data}]
set spine_span [expr {[llength $spine_pins] * 0.096 * 1.1}]
set spine_start [expr {($::die_width - $spine_span) / 2}]
set tracks [free_tracks M5 x $spine_start [llength $spine_pins] 2 $strap_bands 0.06]
foreach pin $spine_pins track $tracks {
  place_edge_pin $pin M5 bottom $track 0.192
}

# Result chain on M4, in at the east edge and out at the west edge, each
# output on the track of its input so that neighbours in a row line up
set chain_in [bus_list {chain_in_valid chain_in_data}]
set chain_out [bus_list {chain_out_valid chain_out_data}]
set tracks [free_tracks M4 y 24.0 [llength $chain_in] 2 {} 0]
foreach in_pin $chain_in out_pin $chain_out track $tracks {
  place_edge_pin $in_pin M4 east $track 0.192
  place_edge_pin $out_pin M4 west $track 0.192
}
