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
# M5 strap pins, M7 gathers M6, and M8 and M9 spread the bumps' current, at a
# pitch of 10 um and 6 um. The strip draws some 0.65 A through 50 bumps a
# net, and with one pair of 1.6 um straps under each row and column of bumps
# the drop reached 5.6%, most of it in M9. The deck allows no M8 or M9 wider
# than 2 um, so the mesh has many straps of that width instead. Cut pitches
# above M6 keep the via arrays at the deck's spacing. The M8 and M9 straps are
# cut at the die edge, which they would otherwise overhang by 9 nm.
set mesh_width 2.0
set mesh_spacing 1.0
set m8_pitch 10.0
set m9_pitch 6.0
set m9_offset 1.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
  -pitch $::strap_pitch -offset $::strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset [expr {$m8_pitch - ($mesh_width + $mesh_spacing) / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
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

# M5 straps clear of the pin groups
# A station register drives the pins of both partitions of its pair through
# one vertical M5 wire across the spine, on the pins' own track. Straps of the
# top's M5 grid that stand over a pin group block those tracks, and the
# detours around them overflowed the global routes beside the stations. Over
# each pin group's width the spine's M5 straps go, with the via stacks under
# them, and the rails there are fed from the straps on either side.
set groups [pin_group_spans]
set spine_low [dbu $::partition_height]
set spine_high [dbu [expr {$::partition_height + $::spine_height}]]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        continue
      }
      set over_pins 0
      foreach group $groups {
        lassign $group low high
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
          set over_pins 1
        }
      }
      if {!$over_pins} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer_name [[$via getTopLayer] getName]
      } else {
        set layer_name [[$box getTechLayer] getName]
      }
      if {$layer_name in {M3 M4 M5 M6}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "power: $removed shapes of M5 straps and their vias taken off the pin groups"

# Feed points for drop analysis
# Each bump of the 40 um array, the nets in a checkerboard, lands on the M9
# straps of its net under a pad of 16 um. It is given as three points along
# each such strap, at the pad's middle and its two ends.
set bump_offset [expr {$::bump_pitch / 2}]
set pad 16.0
file mkdir [stage_dir power]
set feeds [open [file join [stage_dir power] bumps.txt] w]
for {set column 0} {$column * $::bump_pitch + $bump_offset < $::die_width} {incr column} {
  for {set row 0} {$row * $::bump_pitch + $bump_offset < $::die_height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$column * $::bump_pitch + $bump_offset}]
    set bump_y [expr {$row * $::bump_pitch + $bump_offset}]
    set strap_x [expr {$m9_offset + ($net eq "VDD" ? $mesh_width + $mesh_spacing : 0)}]
    for {} {$strap_x < $bump_x + $pad / 2} {set strap_x [expr {$strap_x + $m9_pitch}]} {
      if {$strap_x < $bump_x - $pad / 2} {
        continue
      }
      foreach dy [list [expr {-$pad / 2}] 0 [expr {$pad / 2}]] {
        puts $feeds [format "%s M9 %.3f %.3f" $net $strap_x [expr {$bump_y + $dy}]]
      }
    }
  }
}
close $feeds
