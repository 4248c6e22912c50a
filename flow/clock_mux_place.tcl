# Clock mux placement

# Cells of a mux: the kit cells that its wrapper instantiates (gates), or its control flops
proc mux_cells {prefix flops} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$prefix\[./\]*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match {*DFF*} [$master getName]] != $flops || [$master getType] ne "CORE"} continue
    lappend cells [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -index 0 $cells] {lindex $pair 1}]
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "clock muxes: no row at y $y"
}

proc site_taken {row left right} {
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
    if {[$other xMax] <= $left || [$other xMin] >= $right} continue
    return 1
  }
  return 0
}

# Fix each gate on free sites of the row, walking away from x in the given direction
proc place_gates {gates row x direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]
  foreach inst $gates {
    set width [[$inst getMaster] getWidth]
    set left [expr {$direction > 0 ? $x : $x - $width}]
    set left [expr {$origin + (($left - $origin) / $site) * $site}]
    while {[site_taken $row $left [expr {$left + $width}]]} {
      incr left [expr {$direction * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    puts "clock muxes: [$inst getName] ([[$inst getMaster] getName]) at ([expr {$left / double($dbu)}], [expr {$y / double($dbu)}])"
    set x [expr {$direction > 0 ? $left + $width : $left}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Both muxes sit in the third row, within a few um of the pclk pins at the RX and TX boundary:
# the RX mux at the east end of the RX group, the TX mux at the west end of the TX group.
set boundary [expr {[$core xMin] + 140 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row [row_at [expr {[$core yMin] + 2 * $row_height}]]
set rx_gates [mux_cells u_rx_clock_mux 0]
set tx_gates [mux_cells u_tx_clock_mux 0]
if {![llength $rx_gates] || ![llength $tx_gates]} {
  error "clock muxes: gate cells not found ([llength $rx_gates] RX, [llength $tx_gates] TX)"
}
place_gates $rx_gates $row [expr {$boundary - 2 * $dbu}] -1
place_gates $tx_gates $row [expr {$boundary + 2 * $dbu}] 1

# Fix each mux's control flops in the two rows above its gates
# They are clocked from their gates' clock pin nets (cts_repair.tcl). Left to the placer,
# they sat 130 um from the gates, and that wire gave them 140 ps of clock slew at TT.
foreach {mux direction} {u_rx_clock_mux -1 u_tx_clock_mux 1} {
  set flops [mux_cells $mux 1]
  if {![llength $flops]} {
    error "clock muxes: no control flops in $mux"
  }
  set half [expr {([llength $flops] + 1) / 2}]
  set x [expr {$boundary + $direction * 2 * $dbu}]
  place_gates [lrange $flops 0 [expr {$half - 1}]] [row_at [expr {[$core yMin] + 3 * $row_height}]] $x $direction
  place_gates [lrange $flops $half end] [row_at [expr {[$core yMin] + 4 * $row_height}]] $x $direction
}
