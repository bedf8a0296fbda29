# Partition settings

set ::top_module dms_partition
set ::netlist_file [flow_setting FLOW_NETLIST [file join $::flow_root build dms_partition synth dms_partition.v]]
set ::sdc_file [flow_setting FLOW_SDC [file join $::flow_root constraints dms_partition.sdc]]

# Libraries
set ::cell_flavours {L R SL}
set ::macro_masters {fakeram_256x64 fakeram7_256x32}
set ::extra_lefs {}
set ::extra_libs {}

# The platform's list without its bar on scan flops and clock gates. DFFHQx4
# has no scan twin, so it stays barred.
set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL*}
set ::tap_cell TAPCELL_ASAP7_75t_L

# Outline: 3160 sites wide and 324 rows high, of which 322 hold cells, for
# 53% utilization after the tree and repair
set ::die_width 170.64
set ::die_height 87.48
set ::site asap7sc7p5t
set ::row_height 0.27

# Macro keep-out on every side, and the pitch of macro origins, which is
# common to the site (0.054) and the M5 tracks (0.048)
set ::macro_halo 1.08
set ::macro_step 0.432

# SRAM row along the north edge, west to east: each entry is the instance,
# its orientation and the space before it. Pairs face each other (MY, then
# R0) across a pin channel and stand back to back with only their halos
# between them. The output buffer faces the west edge, where the result hop
# register sits.
set ::pin_channel 10.368
set ::sram_row [list \
  [list *u_output_buffer* R0 $::pin_channel] \
  [list *u_skip_buffer_1* MY [expr {2 * $::macro_halo}]] \
  [list *u_skip_buffer_2* R0 $::pin_channel] \
  [list *u_activation_buffer_0* MY [expr {2 * $::macro_halo}]] \
  [list *u_activation_buffer_1* R0 $::pin_channel] \
  [list *u_input_buffer_0* MY [expr {2 * $::macro_halo}]] \
  [list *u_input_buffer_1* R0 $::pin_channel] \
]

# Pins: spine buses, reset, number, clock and scan on the south edge, the
# result chain in at the east edge and out at the west edge
set ::pin_rules {
  {chain_in_* east M4}
  {chain_out_* west M4}
  {* bottom M5}
}

# Supply straps on M5, which are also the partition's supply pins. At a pitch
# of 5.4 um a pin channel can hold one strap of a net, 4.7 um from its far
# side, and a clock buffer there dropped 0.97% along its M1 and M2 rails. The
# pitch of 2.16 um is five steps of 0.432 um and leaves the last pair 1.4 um
# from the east edge, clear of the chain inputs, where a pitch of 2.7 um put
# a strap on the edge. The straps take a fifth of the M5 tracks, which the
# routes used to 9%.
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 2.16
set ::strap_offset 0.3
set ::layer_resistance {}

# Routing
set ::signal_layers M2-M5
set ::clock_layers M4-M5

# Share of each layer's tracks that global routing leaves to detailed
# routing. Cell pins are reached from M2 and M3 alone, so M4 and M5 keep less
# in hand; with the stock 0.25 on all four, single M4 edges beside the strap
# vias stayed over.
set ::route_adjustments {M2-M3 0.25 M4-M5 0.15}

# Placement, and the band that the placed utilization (cells and macros over
# the core) must keep to
set ::place_density 0.55
set ::place_routability 1
set ::utilization_range {0.40 0.65}

# Band under each pin channel's mouth, where the SRAM wires fan out, kept
# clear of logic: its depth, and how far it reaches past the channel's sides
set ::mouth_depth 10.0
set ::mouth_margin 8.0

# Scan
set ::scan_chains 4
set ::sync_first_stage *stage_1*

# Picture
set ::image_density_map 0

# Spare cells (the specification's spare cell plan)
# The partition's control logic: the partition control with its lane, read
# and write sequencers, the SRAM requests and the read port. A cluster holds
# what a change of about 10 gates and 2 flip-flops needs, in the proportions
# of that logic's cones (scripts/spare_mix.py).
set ::spare_logic {u_control u_read_port}
set ::spare_gates {
  INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
# The flip-flops are the scan flop that scan insertion uses, on RVT: with no
# path through them, the top's repair moved LVT ones to RVT anyway, and an
# idle flip-flop leaks least there.
set ::spare_flops {SDFHx1_ASAP7_75t_R 2}
set ::spare_tie TIELOx1_ASAP7_75t_L
set ::spare_need {10 2}
set ::spare_reach 40.0
set ::spare_cover 32.0
set ::spare_clusters 6
set ::spare_depth 2
set ::spare_spacing 6.0

# No cluster over the spine pin group on the south edge; the SRAM band and
# the channels' mouths are placement blockages already
proc spare_keepouts {} {
  set low 1e9
  set high -1e9
  foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == 0} {
        set low [expr {min($low, [microns [$box xMin]])}]
        set high [expr {max($high, [microns [$box xMax]])}]
      }
    }
  }
  return [list [list [expr {$low - 2.0}] 0 [expr {$high + 2.0}] 8.0]]
}
