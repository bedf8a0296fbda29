# Spare cells: clusters of unused gates and flip-flops in the base layers, for
# later metal-only changes. A design's setup.tcl gives:
#   ::spare_logic     hierarchy prefixes of the control logic that the spares serve
#   ::spare_gates     master and count of each gate in one cluster
#   ::spare_flops     master and count of the flip-flops in one cluster
#   ::spare_clusters  how many clusters the level gets
#   ::spare_reach     the distance (um, Manhattan, cell centre to cell centre)
#                     within which a control register must find its spares
#   ::spare_need      {gates flops} that a change in reach of one register needs
#   ::spare_cover     the radius (um) that the placement of clusters covers,
#                     below the reach by what legalization may move a cell
#   ::spare_depth     how many clusters each control register should reach;
#                     one for a register inside a keep-out, and every one
#                     must reach one
#   ::spare_spacing   the least distance (um, Manhattan) between two centres
#   spare_keepouts    a proc giving boxes {x1 y1 x2 y2} (um) with no cluster
# Every spare is named spare_*, and so is every net that ties one.

# Pins of the library's cells that take no tie
set ::spare_output_pins {Y QN Q CON SN GCLK H L}

proc spare_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(DFF|SDF)} [$master getName]]}]
}

# Control registers: flip-flops under the design's control logic prefixes
proc spare_control_registers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[spare_is_spare $inst] || ![spare_is_register $inst]} {
      continue
    }
    set name [$inst getName]
    foreach prefix $::spare_logic {
      if {[string first "$prefix." $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CLK)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  error "spares: no clock port behind [$inst getName]"
}

# Boxes that no cluster may overlap: macros and blocks with their halos, the
# fences of other logic, the placement blockages and the design's own
# keep-outs, in microns. A cluster held in a fence that is not its own made
# the legalizer push a merge register 174 um away from it.
proc spare_blocked_boxes {} {
  set boxes {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $::macro_halo}] [expr {[microns [$box yMin]] - $::macro_halo}] \
      [expr {[microns [$box xMax]] + $::macro_halo}] [expr {[microns [$box yMax]] + $::macro_halo}]]
  }
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  lappend boxes {*}[spare_keepouts]
  return $boxes
}

proc spare_point_blocked {x y boxes margin} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 1
    }
  }
  return 0
}

# The candidate of a list that serves most registers of one clock: with bare
# set, the most without a cluster; else the most short of their depth, then
# the most per cluster that reaches them. Only candidates at the spacing from
# every centre count. Returns the candidate and its score.
proc spare_best_candidate {candidates indices covered centres clock bare} {
  set best ""
  set best_score -1
  foreach index $indices {
    lassign [lindex $candidates $index] x y near
    set apart 1
    foreach centre $centres {
      lassign $centre ox oy
      if {abs($ox - $x) + abs($oy - $y) < $::spare_spacing} {
        set apart 0
        break
      }
    }
    if {!$apart} {
      continue
    }
    set without 0
    set short 0
    set shared 0.0
    foreach point $near {
      if {[lindex $::spare_point_clock $point] ne $clock} {
        continue
      }
      set count [lindex $covered $point]
      if {$count == 0} {
        incr without
      }
      if {$count < [lindex $::spare_point_depth $point]} {
        incr short
      }
      set shared [expr {$shared + 1.0 / (1 + $count)}]
    }
    set score [expr {$bare ? $without * 1e5 + $shared : $short * 1e5 + $shared}]
    if {$score > $best_score} {
      set best_score $score
      set best $index
    }
  }
  return [list $best $best_score]
}

# A cluster serves the registers of its own clock in its reach
proc spare_take_candidate {candidate clock centres_name covered_name} {
  upvar $centres_name centres $covered_name covered
  lassign $candidate x y near
  lappend centres [list $x $y $clock]
  foreach point $near {
    if {[lindex $::spare_point_clock $point] eq $clock} {
      lset covered $point [expr {[lindex $covered $point] + 1}]
    }
  }
}

# Cluster centres, each with the clock of its flip-flops: first one in reach
# of every control register on its clock, then more where registers reach
# fewer than the depth, then where the most registers share the fewest
# clusters, so that the spread follows the register count. Candidates lie on
# a grid over the core, clear of the blocked boxes by half a cluster.
proc spare_cluster_centres {registers} {
  lassign [list [microns [[[block] getCoreArea] xMin]] [microns [[[block] getCoreArea] yMin]] \
    [microns [[[block] getCoreArea] xMax]] [microns [[[block] getCoreArea] yMax]]] cx1 cy1 cx2 cy2
  set boxes [spare_blocked_boxes]
  # Registers inside a keep-out, in a bank channel say, can only be reached
  # from its mouth, and one cluster is all they get
  set keepouts [spare_keepouts]
  set points {}
  set ::spare_point_depth {}
  set ::spare_point_clock {}
  foreach inst $registers {
    lappend ::spare_point_clock [spare_clock_port $inst]
    lassign [inst_centre $inst] x y
    lappend points [list [microns $x] [microns $y]]
    lappend ::spare_point_depth [expr {[spare_point_blocked [microns $x] [microns $y] $keepouts 0] ? 1 : $::spare_depth}]
  }
  set step 2.0
  set margin 3.0
  set candidates {}
  for {set x [expr {$cx1 + $margin}]} {$x < $cx2 - $margin} {set x [expr {$x + $step}]} {
    for {set y [expr {$cy1 + $margin}]} {$y < $cy2 - $margin} {set y [expr {$y + $step}]} {
      if {[spare_point_blocked $x $y $boxes $margin]} {
        continue
      }
      # Only candidates that reach some register
      set near {}
      set index 0
      foreach point $points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $::spare_cover} {
          lappend near $index
        }
        incr index
      }
      if {[llength $near] > 0} {
        lappend candidates [list $x $y $near]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "spares: no place for a cluster within $::spare_cover um of a control register"
  }
  set covered [lrepeat [llength $points] 0]
  set reach_of [lrepeat [llength $points] {}]
  set index 0
  foreach candidate $candidates {
    foreach point [lindex $candidate 2] {
      lset reach_of $point [concat [lindex $reach_of $point] $index]
    }
    incr index
  }
  set centres {}
  # First every register gets a cluster, those with the fewest places in
  # reach first, each at the place in its reach that serves the most
  # registers still without one
  set order {}
  set index 0
  foreach places $reach_of {
    lappend order [list $index [llength $places]]
    incr index
  }
  foreach entry [lsort -integer -index 1 $order] {
    set point [lindex $entry 0]
    if {[lindex $covered $point] > 0} {
      continue
    }
    set clock [lindex $::spare_point_clock $point]
    lassign [spare_best_candidate $candidates [lindex $reach_of $point] $covered $centres $clock 1] best
    if {$best eq ""} {
      lassign [lindex $points $point] px py
      error "spares: no place in reach of the control register at [format {%.1f %.1f} $px $py] at $::spare_spacing um from the other clusters"
    }
    spare_take_candidate [lindex $candidates $best] $clock centres covered
  }
  puts "spares: [llength $centres] clusters reach every control register"
  if {[llength $centres] > $::spare_clusters} {
    error "spares: the control registers need [llength $centres] clusters, more than the $::spare_clusters set"
  }
  # Then registers short of their depth, then registers per cluster
  set all {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lappend all $index
  }
  set clocks [lsort -unique $::spare_point_clock]
  while {[llength $centres] < $::spare_clusters} {
    set best ""
    set best_score -1
    foreach clock $clocks {
      lassign [spare_best_candidate $candidates $all $covered $centres $clock 0] index score
      if {$index ne "" && $score > $best_score} {
        set best $index
        set best_score $score
        set best_clock $clock
      }
    }
    if {$best eq ""} {
      error "spares: no room for cluster [llength $centres] at $::spare_spacing um from the others"
    }
    spare_take_candidate [lindex $candidates $best] $best_clock centres covered
  }
  set uncovered 0
  set single 0
  foreach count $covered point $points inst $registers depth $::spare_point_depth {
    if {$count == 0} {
      incr uncovered
      puts "spares: [$inst getName] at [format {%.1f %.1f} {*}$point] reaches no cluster"
    } elseif {$count < $depth} {
      incr single
    }
  }
  puts "spares: $single of [llength $points] control registers reach fewer clusters than planned ($::spare_depth, or 1 for the [llength [lsearch -all $::spare_point_depth 1]] in a keep-out)"
  if {$uncovered > 0} {
    error "spares: $::spare_clusters clusters leave $uncovered of [llength $points] control registers without a cluster"
  }
  return $centres
}

# One cluster: its cells packed in rows around the centre, ties among them.
# Gates and ties are held from optimization; the flip-flops are not, since a
# held flip-flop stops the clock tree builder, but nothing times through them.
proc spare_make_cluster {number centre clock_net} {
  set db [ord::get_db]
  lassign $centre cx cy
  set prefix [format "spare_c%02d" $number]
  set cells {}
  foreach {master_name count} [concat $::spare_gates $::spare_flops] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [string tolower [regsub {_ASAP7.*} $master_name ""]]
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [odb::dbInst_create [block] $master "${prefix}_${kind}_$k"]
    }
  }
  # Inputs: one tie cell for every dozen pins, each beside its pins
  set tie_master [$db findMaster $::spare_tie]
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || $pin in $::spare_output_pins} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend pins $iterm
      }
    }
  }
  set ties {}
  set tie_nets {}
  for {set start 0} {$start < [llength $pins]} {incr start 12} {
    set tie [odb::dbInst_create [block] $tie_master "${prefix}_tie_[llength $ties]"]
    set net [odb::dbNet_create [block] "${prefix}_low_[llength $ties]"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $pins $start [expr {$start + 11}]] {
      $iterm connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
  }
  # Rows of about 4 um around the centre, ties spread among the gates
  set ordered {}
  set per_tie [expr {int(ceil(double([llength $cells]) / [llength $ties]))}]
  foreach inst $cells {
    if {[llength $ordered] % ($per_tie + 1) == 0 && [llength $ties] > 0} {
      lappend ordered [lindex $ties 0]
      set ties [lrange $ties 1 end]
    }
    lappend ordered $inst
  }
  lappend ordered {*}$ties
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_width [dbu 4.0]
  set total 0
  foreach inst $ordered {
    incr total [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  set rows [expr {int(ceil(double($total) / $row_width))}]
  set x0 [expr {[dbu $cx] - $row_width / 2}]
  set y0 [expr {[dbu $cy] - $rows * [dbu $::row_height] / 2}]
  set core_y [[[block] getCoreArea] yMin]
  set row_pitch [dbu $::row_height]
  set y0 [expr {$core_y + round(double($y0 - $core_y) / $row_pitch) * $row_pitch}]
  set x $x0
  set y $y0
  foreach inst $ordered {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_pitch
    }
    set sx [expr {round(double($x) / $site_width) * $site_width}]
    $inst setLocation $sx $y
    $inst setPlacementStatus PLACED
    incr x [expr {$width + $site_width}]
  }
  foreach inst $ordered {
    if {![spare_is_register $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return $ordered
}

# Every cluster, its flip-flops on the clock of the registers that it serves
proc spare_insert {} {
  set registers [spare_control_registers]
  if {[llength $registers] == 0} {
    error "spares: no control register under $::spare_logic"
  }
  set centres [spare_cluster_centres $registers]
  set made 0
  set number 0
  foreach centre $centres {
    lassign $centre cx cy port
    set clock_net [[[block] findBTerm $port] getNet]
    set cells [spare_make_cluster $number $centre $clock_net]
    incr made [llength $cells]
    puts "spares: cluster $number at [format {%.1f %.1f} $cx $cy], [llength $cells] cells, flip-flops on $port"
    incr number
  }
  global_connect
  puts "spares: $made cells in $number clusters for [llength $registers] control registers"
}

# Once legalized, the spares keep their places, and once the clock tree has
# its sinks, the flip-flops are held from optimization too
proc spare_hold_places {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[spare_is_spare $inst]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells held in place"
}

proc spare_hold_flops {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[spare_is_spare $inst] && [spare_is_register $inst]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count flip-flops held from optimization"
}
