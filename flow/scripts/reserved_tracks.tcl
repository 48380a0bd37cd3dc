# every third M7 track from the die's first one belongs to the chip network, so each is blocked
# over the whole die height before placement. The grid, built just before, keeps its M7 straps
# on the free tracks, since pdngen would drop a strap at the blockages' spacing
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr { [$m7 getWidth] / 2 }]
for { set i 0 } { $i < [llength $tracks] } { incr i 3 } {
  set x [lindex $tracks $i]
  odb::dbObstruction_create $block $m7 [expr { $x - $half_width }] [$die yMin] \
    [expr { $x + $half_width }] [$die yMax]
}
puts "reserved: [expr { ([llength $tracks] + 2) / 3 }] M7 tracks blocked"
