# The 0.3 um strip between the SRAM tops and the die edge holds a few
# horizontal tracks, which global routing took as a bypass from one channel's
# top to the next and overflowed. Closing it over each SRAM sends those nets
# down the channels and under the row, where there is room. The region
# reaches a micron into the SRAM, whose M2 and M4 are blocked anyway, so that
# it covers whole gcells. An adjustment of exactly 1 was seen to change
# nothing, hence 0.99.
set die_top [microns [[[block] getDieArea] yMax]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set region [list [microns [$box xMin]] [expr {[microns [$box yMax]] - 1.0}] [microns [$box xMax]] $die_top]
  foreach layer_name {M2 M4} {
    set_global_routing_region_adjustment $region -layer $layer_name -adjustment 0.99
  }
}
