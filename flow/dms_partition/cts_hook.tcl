# SRAM clock drivers beside a supply strap
# Each SRAM's clock pin sits at the top of its pin edge, and the tree gives it
# a buffer of its own there. In a pin channel the rails are fed by the one
# strap pair inside it, and such a buffer near the channel's side dropped the
# top rail by 0.58%, against the partition's 0.3%. Each buffer that drives
# SRAM clock pins alone moves onto the nearest VDD strap over its own row,
# whose rail that strap feeds, and the stage's legalization puts it on a site.
set strap_centres {}
foreach swire [[[block] findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      lappend strap_centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
set strap_centres [lsort -unique -integer $strap_centres]

foreach inst [macro_insts] {
  set net [[$inst findITerm clk] getNet]
  set driver ""
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      incr other_loads
    }
  }
  if {$driver eq "" || $other_loads > 0} {
    continue
  }
  lassign [inst_centre $driver] x y
  set width [[$driver getMaster] getWidth]
  set nearest ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach centre $strap_centres {
      if {$centre - $width / 2 < [$box xMin] || $centre + $width / 2 > [$box xMax]} {
        continue
      }
      if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
        set nearest $centre
      }
    }
  }
  if {$nearest eq ""} {
    continue
  }
  $driver setLocation [expr {$nearest - $width / 2}] [lindex [$driver getLocation] 1]
  puts "cts: [$driver getName] for [$inst getName] moved to x [microns $nearest]"
}
