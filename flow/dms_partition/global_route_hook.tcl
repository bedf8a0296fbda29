# Partition: the strip above the SRAM row
# The 0.3 um strip between the SRAM tops and the die edge holds a few
# horizontal tracks, which the global routes took as a bypass from one pin
# channel's top to the next and overflowed there by a track. The routing
# layer adjustment of a region did not change those edges, so the strip over
# each SRAM is closed on M2 and M4 by an obstruction instead, and the nets go
# down the channels and under the row, where there is room. The SRAM pins are
# reached from the channels at the SRAM sides, which stay open.
set die_top [[[block] getDieArea] yMax]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  foreach layer_name {M2 M4} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create [block] $layer [$box xMin] [$box yMax] [$box xMax] $die_top
  }
}
