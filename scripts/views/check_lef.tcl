# Abstract read back

set lef $::env(VIEWS_LEF)
lassign $::env(VIEWS_DIE) die_width die_height
set failures 0

proc fail {text} {
  puts "check_lef: FAIL $text"
  incr ::failures
}

# Read the abstract on the kit's technology
read_lef $::env(VIEWS_TECH_LEF)
read_lef $lef
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster twinberry_l0p]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "check_lef: FAIL no macro twinberry_l0p in $lef"
  exit 1
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Compare the outline with the die
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts "check_lef: outline $width x $height um, die $die_width x $die_height um"
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "outline differs from the die"
}

# Read the netlist's ports
set ports {}
set file [open $::env(VIEWS_VERILOG)]
set netlist [read $file]
close $file
set header [string range $netlist [string first "module twinberry_l0p" $netlist] [string first "endmodule" $netlist]]
foreach {-> direction msb lsb names} [regexp -all -inline -line {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $header] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
puts "check_lef: [dict size $ports] ports in [file tail $::env(VIEWS_VERILOG)]"

# Expected edge of each port group, from the floorplan
proc expected_edge {name} {
  switch -glob -- $name {
    fl_* { return north }
    pipe_* - pclk_* { return south }
    default { return west }
  }
}

# Compare the pins with the ports, and find the edge that each one touches
set pins {}
set edges [dict create north 0 south 0 west 0 east 0]
set supply_layers {}
set signal_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supply_layers "$name [[$box getTechLayer] getName]"
    }
    continue
  }
  dict set pins $name [string tolower [$mterm getIoType]]
  set touched {}
  foreach box $boxes {
    dict incr signal_layers [[$box getTechLayer] getName]
    if {[$box xMin] == 0} { lappend touched west }
    if {[$box xMax] == [$master getWidth]} { lappend touched east }
    if {[$box yMin] == 0} { lappend touched south }
    if {[$box yMax] == [$master getHeight]} { lappend touched north }
  }
  set touched [lsort -unique $touched]
  if {[llength $touched] != 1} {
    fail "$name touches [expr {[llength $touched] ? [join $touched {, }] : {no edge}}]"
    continue
  }
  dict incr edges $touched
  if {$touched ne [expected_edge $name]} {
    fail "$name is on the $touched edge, expected [expected_edge $name]"
  }
}
puts "check_lef: [dict size $pins] signal pins, by edge: [join [lmap {edge count} $edges {list $edge $count}] {, }]"
puts "check_lef: signal pin layers: [join [lmap {layer count} $signal_layers {list $layer $count}] {, }]"
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fail "port $name has no pin"
  } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
    fail "pin $name is [dict get $pins $name], the port [dict get $ports $name]"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
  }
}

# Check the supply pins
puts "check_lef: supply pin shapes: [join [lmap {key count} $supply_layers {list $key $count}] {, }]"
foreach net {VDD VSS} {
  if {![dict exists $supply_layers "$net M9"]} {
    fail "$net has no pin on M9"
  }
}
dict for {key count} $supply_layers {
  if {[lindex $key 1] ne "M9"} {
    fail "supply pin [lindex $key 0] on [lindex $key 1]"
  }
}

# Sum the obstructions on each routing layer
set obstructed {}
set m7_boxes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set obstructed $layer [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : 0.0}]
  dict set obstructed $layer [expr {[dict get $obstructed $layer] + [um [$box getDX]] * [um [$box getDY]]}]
  if {$layer eq "M7"} {
    lappend m7_boxes [list [$box xMin] [$box xMax]]
  }
}
set die_area [expr {$width * $height}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set share [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] / $die_area : 0.0}]
  puts [format "check_lef: %s obstructed over %.1f%% of the die" $layer [expr {100 * $share}]]
  if {$layer ni {M7 M9} && $share < 0.99} {
    fail "$layer is open over more than 1% of the die"
  }
}

# Check that each reserved M7 track is open with its spacing on both sides
# The tracks are those of the floorplan, at x = 0.144 + 0.192n um. A wire on one needs its
# half width (0.016 um) and the spacing (0.032 um) clear of any obstruction.
set m7 [$tech findLayer M7]
set clear [expr {round(([$m7 getWidth] / 2.0 + [$m7 getSpacing]))}]
set pitch [expr {round(0.192 * $dbu)}]
set first [expr {round(0.144 * $dbu)}]
set reserved 0
set blocked 0
set sorted [lsort -integer -index 0 $m7_boxes]
for {set x $first} {$x + $clear <= [$master getWidth]} {incr x $pitch} {
  incr reserved
  foreach box $sorted {
    lassign $box left right
    if {$left >= $x + $clear} break
    if {$right > $x - $clear} {
      incr blocked
      if {$blocked <= 5} {
        fail "reserved M7 track at x = [um $x] um is obstructed from [um $left] to [um $right] um"
      }
      break
    }
  }
}
set open_share [expr {$reserved * 2.0 * [um $clear] / $width}]
set m7_share [expr {[dict exists $obstructed M7] ? [dict get $obstructed M7] / $die_area : 0.0}]
puts [format "check_lef: %d reserved M7 tracks, %d of them obstructed, and M7 beside them %.1f%% covered" \
  $reserved $blocked [expr {min(100.0, 100 * $m7_share / (1 - $open_share))}]]
if {$blocked > 5} {
  fail "[expr {$blocked - 5}] more reserved M7 tracks are obstructed"
}
if {$m7_share < 0.99 * (1 - $open_share)} {
  fail "M7 is open beyond the reserved tracks"
}

if {$failures} {
  puts "check_lef: FAIL ($failures findings)"
  exit 1
}
puts "check_lef: PASS"
