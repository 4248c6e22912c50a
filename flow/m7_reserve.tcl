# M7 reservation

# Block every third M7 track over the whole block for the SoC's fabric routes.
# Tracks 0 and 1 of each three stay free, which is where pdn.tcl puts the M7 via landings.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
for {set index 2} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
puts "m7 reservation: [expr {[llength $tracks] / 3}] of [llength $tracks] tracks blocked"
