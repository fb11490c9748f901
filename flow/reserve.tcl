# Reserved M7 tracks: every third track from the die's west edge, starting
# with the first, carries the SoC's buses. Besides having no track grid, each
# gets a routing blockage as wide as an M7 wire, so that the router also keeps
# its spacing to it.
proc reserve_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set first [ord::microns_to_dbu 0.016]
  set period [ord::microns_to_dbu 0.192]
  set half_width [expr {[$layer getWidth] / 2}]
  set count 0
  for {set x [expr {[$die xMin] + $first}]} {$x < [$die xMax]} {incr x $period} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr count
  }
  utl::info FLW 920 "Reserved $count M7 tracks for the SoC's buses."
}
