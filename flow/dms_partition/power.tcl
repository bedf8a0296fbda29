# Partition taps and supply grid

# Taps and end caps on every row; rows are cut at the SRAM halos
tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that reach the edges and serve as pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
  -pitch $::strap_pitch -offset $::strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across their width, met by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::macro_masters \
  -halo [lrepeat 4 $::macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
