# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place_macro moves a macro up or right onto the M4 track grid, by less than one track, so
# a macro meant to touch the north edge is asked for one M4 pitch lower
proc put_macro {name x y orientation} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "macros: %s at (%.3f, %.3f) %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name leaves the core"
  }
}

# Check the macro counts against the plan
set replay [macros_of fakeram_256x128]
set sequencer [macros_of fakeram7_256x32]
if {[llength $replay] != 4 || [llength $sequencer] != 3} {
  error "macros: expected 4 fakeram_256x128 and 3 fakeram7_256x32, found [llength $replay] and [llength $sequencer]"
}

# Replay macros: two facing pairs in the TX region, the east pair flush with the core edge.
# Pins are on the west edge in R0, so MY turns them east. The 15 um channel of each
# pair holds the beat register beside the read pins.
set master [[$block findInst [lindex $replay 0]] getMaster]
set replay_width [expr {[$master getWidth] / double($dbu)}]
set replay_height [expr {[$master getHeight] / double($dbu)}]
set channel 15.012
set pair_gap 10.044
set pair_width [expr {2 * $replay_width + $channel}]

# Leave a 12.15 um band (45 rows) above for the ingress register and the fl_tx_ pins
set replay_bottom [expr {$core_top - 12.15 - $replay_height}]
set east_pair [expr {$core_right - $pair_width}]
set west_pair [expr {$east_pair - $pair_gap - $pair_width}]
foreach {index pair_left} [list 0 $west_pair 2 $east_pair] {
  put_macro [lindex $replay $index] $pair_left $replay_bottom MY
  put_macro [lindex $replay [expr {$index + 1}]] [expr {$pair_left + $replay_width + $channel}] $replay_bottom R0
}

# Sequencer macros in the north-west corner: the two instruction macros face each other
# across a 10 um channel, and the data macro sits back to back with the second, pins east.
set master [[$block findInst [lindex $sequencer 0]] getMaster]
set sequencer_width [expr {[$master getWidth] / double($dbu)}]
set sequencer_height [expr {[$master getHeight] / double($dbu)}]
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set sequencer_bottom [expr {$core_top - $sequencer_height - $m4_pitch}]
set instruction [lsearch -all -inline -not -glob $sequencer *dmem*]
set data [lsearch -all -inline -glob $sequencer *dmem*]
if {[llength $data] != 1} {
  set instruction [lrange $sequencer 0 1]
  set data [lindex $sequencer 2]
}
put_macro [lindex $instruction 0] $core_left $sequencer_bottom MY
set x [expr {$core_left + $sequencer_width + 10.044}]
put_macro [lindex $instruction 1] $x $sequencer_bottom R0
put_macro [lindex $data 0] [expr {$x + $sequencer_width}] $sequencer_bottom MY
