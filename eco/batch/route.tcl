# Routing of a metal-only ECO in a scratch copy of the released top. The plan's pin edits are
# made on the released DEF, and every net whose wires stay is held as special wiring, which the
# router treats as fixed, so that only the rerouted nets are routed and only up to the highest
# layer that the ECO may change. The routed nets are then spliced into the released DEF.
source [file join $::env(FLOW_ROOT) flow lib common.tcl]

set released_def $::env(ECO_RELEASED_DEF)
set edits_file $::env(ECO_EDITS)
set out_dir $::env(ECO_OUT)
set low_layer [flow_setting ECO_LOW_LAYER M2]
set high_layer [flow_setting ECO_HIGH_LAYER M5]

read_physical_views
read_def $released_def

# Pin edits
set rerouted {}
set stream [open $edits_file]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    create {
      set net [odb::dbNet_create [block] [lindex $words 1]]
      $net setSigType SIGNAL
    }
    connect {
      lassign [lrange $words 1 3] inst_name pin net_name
      set inst [[block] findInst $inst_name]
      set net [[block] findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no cell $inst_name or no net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    reroute {
      set rerouted [lrange $words 1 end]
    }
    default {
      error "eco: unknown edit: $line"
    }
  }
}
close $stream
puts "eco: [llength $rerouted] nets to route"

# Held wiring
# Each shape of a held net becomes a special box of the same layer and size, and each via a
# special via at the same origin.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[lsearch -exact -sorted $rerouted [$net getName]] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held, $boxes shapes"

# Route the rest
set_routing_layers -signal $low_layer-$high_layer
global_route -verbose
detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer -output_drc [file join $out_dir route_drc.rpt] -no_timing
write_def [file join $out_dir scratch.def]
