# Top taps and supply grid

# Taps and end caps on every row; rows are cut at the banks and partitions
tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# Supply nets, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh
# Rails and M5 straps serve the top's own cells. M6 crosses the partitions'
# M5 strap pins, M7 gathers M6, and the M8 and M9 pairs run under each row
# and column of the 40 um bump array, where the strip is fed. Cut pitches
# above M6 keep the via arrays at the deck's spacing.
set bump_offset [expr {$::bump_pitch / 2}]
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_offset [expr {$bump_offset - ($mesh_width + $mesh_spacing) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
  -pitch $::strap_pitch -offset $::strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $::bump_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $::bump_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions join at their M5 strap pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells dms_partition \
  -halo [lrepeat 4 $::macro_halo]
add_pdn_connect -grid partition -layers {M5 M6}

# Banks join at their M4 supply bars
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::macro_masters \
  -halo [lrepeat 4 $::macro_halo]
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# Feed points for drop analysis: each bump on its M9 strap, the nets in a
# checkerboard
file mkdir [stage_dir power]
set feeds [open [file join [stage_dir power] bumps.txt] w]
for {set column 0} {$column * $::bump_pitch + $bump_offset < $::die_width} {incr column} {
  for {set row 0} {$row * $::bump_pitch + $bump_offset < $::die_height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$column * $::bump_pitch + $mesh_offset}]
    if {$net eq "VDD"} {
      set x [expr {$x + $mesh_width + $mesh_spacing}]
    }
    puts $feeds [format "%s M9 %.3f %.3f" $net $x [expr {$row * $::bump_pitch + $bump_offset}]]
  }
}
close $feeds
