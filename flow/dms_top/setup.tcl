# Top settings

set ::top_module dms_top
set ::netlist_file [flow_setting FLOW_NETLIST [file join $::flow_root build dms_top synth dms_top.v]]
set ::sdc_file [flow_setting FLOW_SDC [file join $::flow_root constraints dms_top.sdc]]

# Libraries, with the partition's abstract from its own layout
set ::cell_flavours {L R SL}
set ::macro_masters {fakeram7_256x256}
set ::partition_views [flow_setting FLOW_PARTITION_VIEWS [file join $::flow_root build dms_partition views]]
set ::extra_lefs [list [file join $::partition_views dms_partition.lef]]
set ::extra_libs [list [file join $::partition_views dms_partition_$::corner.lib]]
# Each corner of a session takes the partition's view of that corner
set ::corner_extra_libs [dict create]
foreach view_corner {slow typical fast} {
  dict set ::corner_extra_libs $view_corner [list [file join $::partition_views dms_partition_$view_corner.lib]]
}

set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL*}
set ::tap_cell TAPCELL_ASAP7_75t_L

# Outline: the west block, a channel, four partition pairs with channels
# between them, and a margin at the east edge. The spine takes what a 4:1
# outline leaves between the rows, in steps of 2.16 um, which keep the north
# row's origin on the M4 tracks and on the rows, as the south row's already is.
# The east margin leaves the router room to reach the chain inputs of
# partitions 6 and 7 for their ties. It is five steps of 0.432 um, taken from
# the west block, so every partition origin stays on that grid.
set ::site asap7sc7p5t
set ::row_height 0.27
set ::west_block_width 108.0
set ::channel_width 9.936
set ::east_margin 2.16
set ::spine_height 33.48
set ::partition_width 170.64
set ::partition_height 87.48
set ::die_width [expr {$::west_block_width + 4 * ($::channel_width + $::partition_width) + $::east_margin}]
set ::die_height [expr {2 * $::partition_height + $::spine_height}]

set ::macro_halo 1.08
set ::macro_step 0.432

# Weight banks: two mirrored pairs with their pin sides facing the bank
# channel, banks 0 and 1 north of the spine and 2 and 3 south of it
set ::bank_orientations {
  {*u_weight_bank_0* MY}
  {*u_weight_bank_1* R0}
  {*u_weight_bank_2* R180}
  {*u_weight_bank_3* MX}
}

# Every port on the west edge
set ::pin_rules {
  {* west M4}
}

# Supply: rails, M5 and M6 for the top's own cells and the partitions' M5
# straps, M7, then the M8 and M9 mesh that the 40 um bump array feeds
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 0.3
set ::bump_pitch 40.0

# The platform gives M8 and M9 no resistance, which any drop analysis of the
# mesh needs. These are the extraction rules' values.
set ::layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Routing
set ::signal_layers M2-M7
set ::clock_layers M4-M7
# The global routes keep a quarter of each layer's tracks in reserve for the
# detailed router, but only a tenth on M6 and M7. In the spine those layers
# carry the trunk and long wires with no pin to reach, and the one row of
# gcells at the spine's south edge over pair 0, where the trunk, the merge
# FIFOs' gated clocks and the station's wires pass together, overflowed by
# one track on some thirty M6 edges with the quarter kept back (2.0's first
# runs; 1.2 had one such edge).
set ::route_adjustments {M2-M5 0.25 M6-M7 0.10}

# Placement, and the band that the placed utilization (cells and macros over
# the core) must keep to. The top's cells fill a tenth of the room that the
# blocks leave, and at a density of 0.65 the register port and the merge FIFOs
# piled up to 70 or 80% against their fences, where the global routes overflowed.
set ::place_density 0.5
set ::utilization_range {0.60 0.90}

# The merge FIFOs stand in the spine at pair 0, where the global routes are
# tightest, so placement also looks at the routes
set ::place_routability 1

# Scan
set ::scan_chains 11
set ::sync_first_stage *stage_1*

# Picture: the top's cells are too small to see at its size, so it shows
# their density
set ::image_density_map 1

# Spans in x of the partitions' spine-side pin groups, in database units, with
# 0.2 um on either side. The power stage takes the spine's M5 straps off them,
# so the rails there are fed only from the straps on either side, and the
# clock tree's stage keeps its buffers off them.
proc pin_group_spans {} {
  set partition_master [[ord::get_db] findMaster dms_partition]
  set pin_low 1e9
  set pin_high -1e9
  foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [string match chain_* [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set pin_low [expr {min($pin_low, [$box xMin])}]
    set pin_high [expr {max($pin_high, [$box xMax])}]
  }
  set groups {}
  foreach inst [insts_of_master dms_partition] {
    if {[$inst getOrient] eq "R0"} {
      set x [lindex [$inst getOrigin] 0]
      lappend groups [list [expr {$x + $pin_low - [dbu 0.2]}] [expr {$x + $pin_high + [dbu 0.2]}]]
    }
  }
  return $groups
}

# Spare cells (the specification's spare cell plan)
# The top's own control logic: register port, core registers, command
# arbiter, dispatcher, sequencer and merge. A cluster holds what a change of
# about 20 gates and 4 flip-flops needs, in the proportions of that logic's
# cones (scripts/spare_mix.py): inverters, NAND and NOR, buffers, AOI and
# OAI, AO22 as the 2:1 multiplexer that the library lacks, OA21 and XOR.
set ::spare_logic {u_register_port u_core_registers u_command_arbiter u_dispatcher u_sequencer u_merge}
set ::spare_gates {
  INVx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
}
# The flip-flops are the scan flop that scan insertion uses, on RVT: with no
# path through them, the top's repair moved LVT ones to RVT anyway, and an
# idle flip-flop leaks least there.
set ::spare_flops {SDFHx1_ASAP7_75t_R 4}
set ::spare_tie TIELOx1_ASAP7_75t_L
set ::spare_need {20 4}
set ::spare_reach 40.0
set ::spare_cover 35.0
set ::spare_clusters 20
set ::spare_depth 2
set ::spare_spacing 6.0

# No cluster in the spine's trunk columns, across the partitions' pin groups
# or in the weight banks' channel
proc spare_keepouts {} {
  set spine_low $::partition_height
  set spine_high [expr {$::partition_height + $::spine_height}]
  set boxes {}
  foreach span [pin_group_spans] {
    lassign $span x1 x2
    lappend boxes [list [microns $x1] $spine_low [microns $x2] $spine_high]
  }
  foreach pair {{0 1} {2 3}} {
    set west [[find_macro *u_weight_bank_[lindex $pair 0]*] getBBox]
    set east [[find_macro *u_weight_bank_[lindex $pair 1]*] getBBox]
    lappend boxes [list [microns [$west xMax]] [microns [$west yMin]] [microns [$east xMin]] [microns [$west yMax]]]
  }
  set columns {}
  foreach inst [[block] getInsts] {
    if {[string match trunk_repeater* [$inst getName]]} {
      lappend columns [microns [lindex [$inst getLocation] 0]]
    }
  }
  set columns [lsort -real $columns]
  set start ""
  set last ""
  foreach x [concat $columns 1e9] {
    if {$start ne "" && $x - $last > 10.0} {
      lappend boxes [list [expr {$start - 2.0}] $spine_low [expr {$last + 3.0}] $spine_high]
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    set last $x
  }
  return $boxes
}
