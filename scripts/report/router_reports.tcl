# Router report measurement

set odb_file $::env(ROUTER_REPORTS_ODB)
set report_file $::env(ROUTER_REPORTS_DRC)

proc note {text} {
  puts "router_reports: $text"
}

proc stop {text} {
  puts "router_reports: FAIL, $text"
  exit 1
}

# Read the router's report
# Every line must be one of the router's own, so a changed format stops the script instead
# of dropping violations. The router's writer and drt::check_drc space the bbox differently.
if {![file readable $report_file]} {
  stop "no report $report_file"
}
set file [open $report_file]
set lines [split [read $file] \n]
close $file
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set bbox_pattern "^bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)\$"
set violations {}
set entry {}
set line_number 0
proc close_entry {entry} {
  foreach key {type sources bbox} {
    if {![dict exists $entry $key]} {
      stop "violation at line [dict get $entry line] has no $key"
    }
  }
}
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^violation type:\s*(.+)$} $text -> type]} {
    if {[llength $entry]} {
      close_entry $entry
      lappend violations $entry
    }
    set entry [dict create line $line_number type [string trim $type]]
    continue
  }
  if {![llength $entry]} {
    stop "line $line_number does not parse: $text"
  }
  if {[regexp {^srcs:\s*(.*)$} $text -> sources] && ![dict exists $entry sources]} {
    set parsed {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
        stop "line $line_number names a source that does not parse: $source"
      }
      if {[list $kind $name] ni $parsed} {
        lappend parsed [list $kind $name]
      }
    }
    if {![llength $parsed]} {
      stop "line $line_number names no source"
    }
    dict set entry sources $parsed
  } elseif {[regexp $bbox_pattern $text -> x0 y0 x1 y1 layer] && ![dict exists $entry bbox]} {
    dict set entry bbox [list $x0 $y0 $x1 $y1]
    dict set entry layer $layer
  } elseif {[regexp {^comment:} $text]} {
    continue
  } else {
    stop "line $line_number does not parse: $text"
  }
}
if {[llength $entry]} {
  close_entry $entry
  lappend violations $entry
}
note "report $report_file: [llength $violations] violations"

# Read the database
if {![file readable $odb_file]} {
  stop "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# The report prints microns to three or four places, so a shape may miss the box by a rounding step.
set tolerance [expr {int(ceil($dbu * 0.0005)) + 1}]
note "database $odb_file, $dbu units per micron"

proc nm {value} {
  global dbu
  return [format %.1f [expr {$value * 1000.0 / $dbu}]]
}

# Find a named object, as the report writes its name or with the router's escapes removed
proc find_named {kind name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name]] {
    switch $kind {
      net { set found [$block findNet $candidate] }
      inst { set found [$block findInst $candidate] }
      iterm { set found [$block findITerm $candidate] }
      bterm { set found [$block findBTerm $candidate] }
    }
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Place a master's box in an instance
proc place_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 { set box [list $x0 $y0 $x1 $y1] }
    MX { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    R180 { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    default { stop "instance [$inst getName] has orientation [$inst getOrient], which is not handled" }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
}

# Add a via's boxes at its place
proc via_boxes {via x y kind rule} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] \
      $kind $rule]
  }
  return $shapes
}

# Decode a net's routed and special wires by layer, once per net
# Each shape is a layer, a box, a kind and the rule of the wire path that holds it (the
# non-default rule's name, or 'default' for a path written without one).
set wire_cache [dict create]
proc add_shape {shapes_name shape} {
  upvar $shapes_name shapes
  dict lappend shapes [lindex $shape 0] $shape
}
proc net_wires {net layer} {
  global wire_cache
  set name [$net getName]
  if {![dict exists $wire_cache $name]} {
    set shapes [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        set path_rule [$path cget -rule]
        set rule [expr {$path_rule eq "NULL" ? "default" : [$path_rule getName]}]
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [via_boxes $via $x $y via $rule] {
              add_shape shapes $box
            }
          } else {
            add_shape shapes [list [[$shape getTechLayer] getName] \
              [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] wire $rule]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [via_boxes $via $x $y special default] {
            add_shape shapes $via_box
          }
        } else {
          add_shape shapes [list [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] special default]
        }
      }
    }
    dict set wire_cache $name $shapes
  }
  if {[dict exists $wire_cache $name $layer]} {
    return [dict get $wire_cache $name $layer]
  }
  return {}
}

# Bin the instances by place
set bin_size [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin_size}]} {$i <= [$box xMax] / $bin_size} {incr i} {
    for {set j [expr {[$box yMin] / $bin_size}]} {$j <= [$box yMax] / $bin_size} {incr j} {
      dict lappend bins "$i $j" $inst
    }
  }
}

proc insts_near {window} {
  global bins bin_size
  lassign $window x0 y0 x1 y1
  set found [dict create]
  for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
    for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
      if {[dict exists $bins "$i $j"]} {
        foreach inst [dict get $bins "$i $j"] {
          dict set found $inst 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc touches {box window} {
  lassign $box a0 b0 a1 b1
  lassign $window x0 y0 x1 y1
  expr {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0}
}

proc iterm_shapes {iterm layer window} {
  set shapes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair tech_layer rect
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[$tech_layer getName] eq $layer && [touches $box $window]} {
      lappend shapes [list $layer $box pin default]
    }
  }
  return $shapes
}

proc bterm_shapes {bterm layer window} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] eq $layer && [touches $corners $window]} {
        lappend shapes [list $layer $corners pin default]
      }
    }
  }
  return $shapes
}

# Find a source's shapes on the layer at the marker
proc source_shapes {kind name layer window} {
  global block
  set shapes {}
  switch $kind {
    net {
      set net [find_named net $name]
      if {$net eq "NULL"} {
        stop "no net $name in the database"
      }
      foreach shape [net_wires $net $layer] {
        if {[touches [lindex $shape 1] $window]} {
          lappend shapes $shape
        }
      }
      foreach inst [insts_near $window] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
            lappend shapes {*}[iterm_shapes $iterm $layer $window]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lappend shapes {*}[bterm_shapes $bterm $layer $window]
      }
    }
    iterm {
      set iterm [find_named iterm $name]
      if {$iterm eq "NULL"} {
        stop "no instance pin $name in the database"
      }
      set shapes [iterm_shapes $iterm $layer $window]
    }
    bterm {
      set bterm [find_named bterm $name]
      if {$bterm eq "NULL"} {
        stop "no block pin $name in the database"
      }
      set shapes [bterm_shapes $bterm $layer $window]
    }
    inst {
      # The router names a cell for its obstructions and for pins that no net connects.
      set inst [find_named inst $name]
      if {$inst eq "NULL"} {
        stop "no instance $name in the database"
      }
      foreach box [[$inst getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer} {
          set placed [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[touches $placed $window]} {
            lappend shapes [list $layer $placed obstruction default]
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
          lappend shapes {*}[iterm_shapes $iterm $layer $window]
        }
      }
    }
    obs {
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq $layer && [touches $corners $window]} {
          lappend shapes [list $layer $corners obstruction default]
        }
      }
    }
  }
  return $shapes
}

# Gap, overlap along each axis and run length of two boxes
proc measure {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  set gap [expr {$dx > 0 && $dy > 0 ? sqrt($dx * $dx + $dy * $dy) : max($dx, $dy)}]
  return [list $gap $dx $dy $overlap_x $overlap_y [expr {max($overlap_x, $overlap_y)}]]
}

# Run length of the merged shapes along the facing edges
# Touching wire and via boxes of one source make one edge, so the run is taken over the
# union of the boxes that share the facing edge.
proc merged_run {shapes_a shapes_b a b axis} {
  set spans {}
  foreach {shapes box} [list $shapes_a $a $shapes_b $b] {
    lassign $box x0 y0 x1 y1
    set other [expr {$box eq $a ? $b : $a}]
    if {$axis eq "x"} {
      set edge [expr {[lindex $other 0] >= $x1 ? $x1 : $x0}]
      set edge_index [expr {[lindex $other 0] >= $x1 ? 2 : 0}]
      set low 1
    } else {
      set edge [expr {[lindex $other 1] >= $y1 ? $y1 : $y0}]
      set edge_index [expr {[lindex $other 1] >= $y1 ? 3 : 1}]
      set low 0
    }
    set intervals {}
    foreach shape $shapes {
      set corners [lindex $shape 1]
      if {[lindex $corners $edge_index] == $edge} {
        lappend intervals [list [lindex $corners $low] [lindex $corners [expr {$low + 2}]]]
      }
    }
    set start [lindex $box $low]
    set end [lindex $box [expr {$low + 2}]]
    set grown 1
    while {$grown} {
      set grown 0
      foreach interval $intervals {
        lassign $interval from to
        if {$from <= $end && $to >= $start && ($from < $start || $to > $end)} {
          set start [expr {min($start, $from)}]
          set end [expr {max($end, $to)}]
          set grown 1
        }
      }
    }
    lappend spans [list $start $end]
  }
  lassign $spans span_a span_b
  return [expr {min([lindex $span_a 1], [lindex $span_b 1]) - max([lindex $span_a 0], [lindex $span_b 0])}]
}

# Judge a pair against the kit's rules for the layer
# Returns the governing rule, its value, the distance it is measured on and the verdict.
# The parallel-edge condition of an end-of-line rule is not evaluated, so the rule is applied
# wherever a line end faces the other shape, which is stricter than the kit. Corner spacing
# and end-of-line keep-out rules are not judged.
proc kit_rule {layer_name a b gap dx dy overlap_x overlap_y prl} {
  global tech
  set layer [$tech findLayer $layer_name]
  set width_a [expr {min([lindex $a 2] - [lindex $a 0], [lindex $a 3] - [lindex $a 1])}]
  set width_b [expr {min([lindex $b 2] - [lindex $b 0], [lindex $b 3] - [lindex $b 1])}]
  set width [expr {max($width_a, $width_b)}]
  set run [expr {max(0, $prl)}]
  set rules [list [list "min spacing" [$layer getSpacing] $gap]]

  # Cut layers
  if {[$layer getType] eq "CUT"} {
    foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
      if {[$rule isDefaultValid]} {
        lappend rules [list "cut spacing table default" [$rule getDefault] $gap]
      }
    }
  }

  # Width-range and spacing tables
  foreach rule [$layer getV54SpacingRules] {
    if {[$rule isUnconditional]} {
      lappend rules [list "spacing" [$rule getSpacing] $gap]
    } elseif {[$rule hasRange] && [$rule getSpacing] > [$layer getSpacing]} {
      # The range of a RANGE rule cannot be read in Tcl; one no wider than the minimum
      # cannot change a verdict, any other can.
      return [list "RANGE rule [nm [$rule getSpacing]], range not readable" [$rule getSpacing] $gap unjudged]
    }
  }
  if {[$layer hasV55SpacingRules]} {
    lappend rules [list "spacing table (width [nm $width], PRL [nm $run])" [$layer findV55Spacing $width $run] $gap]
  }
  if {[$layer hasTwoWidthsSpacingRules]} {
    lappend rules [list "two-widths table ([nm $width_a], [nm $width_b], PRL [nm $run])" \
      [$layer findTwSpacing $width_a $width_b $run] $gap]
  }

  # End of line
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set eol_width [$rule getEolWidth]
    set within [$rule getEolWithin]
    foreach {axis distance lateral} [list x $dx [expr {-$overlap_y}] y $dy [expr {-$overlap_x}]] {
      if {$distance <= 0 || $lateral >= $within} {
        continue
      }
      set edge_a [expr {$axis eq "x" ? [lindex $a 3] - [lindex $a 1] : [lindex $a 2] - [lindex $a 0]}]
      set edge_b [expr {$axis eq "x" ? [lindex $b 3] - [lindex $b 1] : [lindex $b 2] - [lindex $b 0]}]
      if {$edge_a >= $eol_width && $edge_b >= $eol_width} {
        continue
      }
      if {$edge_a < $eol_width && $edge_b < $eol_width && [$rule isEndToEndValid]} {
        lappend rules [list "end-to-end spacing" [$rule getEndToEndSpace] $distance]
      } else {
        lappend rules [list "end-of-line spacing" [$rule getEolSpace] $distance]
      }
    }
  }

  # Pick the rule that fails, or else the largest
  set governing [lindex $rules 0]
  set verdict meets
  foreach rule $rules {
    lassign $rule name value distance
    set fails [expr {$distance < $value}]
    if {$fails && $verdict eq "meets"} {
      set governing $rule
      set verdict violates
    } elseif {$fails == ($verdict eq "violates") && $value > [lindex $governing 1]} {
      set governing $rule
    }
  }
  return [list {*}$governing $verdict]
}

# Measure each violation
set table {}
set summary [dict create]
set unjudged 0
set joined 0
set started [clock milliseconds]
set count 0
foreach violation $violations {
  incr count
  set type [dict get $violation type]
  set layer [dict get $violation layer]
  if {[$tech findLayer $layer] eq "NULL"} {
    stop "violation at line [dict get $violation line] is on $layer, which the database has no layer for"
  }
  lassign [dict get $violation bbox] x0 y0 x1 y1
  set window [list [expr {round($x0 * $dbu) - $tolerance}] [expr {round($y0 * $dbu) - $tolerance}] \
    [expr {round($x1 * $dbu) + $tolerance}] [expr {round($y1 * $dbu) + $tolerance}]]
  set sources [dict get $violation sources]
  set names {}
  set found {}
  foreach source $sources {
    lassign $source kind name
    lappend names "$kind:$name"
    set shapes [source_shapes $kind $name $layer $window]
    if {![llength $shapes]} {
      stop "violation at line [dict get $violation line] ($type on $layer at $x0 $y0 $x1 $y1): no shape of $kind:$name there"
    }
    lappend found $shapes
  }

  # Take the closest pair of shapes from two sources, or within one
  set best {}
  set pairs {}
  if {[llength $found] == 1} {
    set shapes [lindex $found 0]
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lappend pairs [list 0 $i 0 $j]
      }
    }
  } else {
    for {set s 0} {$s < [llength $found]} {incr s} {
      for {set t [expr {$s + 1}]} {$t < [llength $found]} {incr t} {
        for {set i 0} {$i < [llength [lindex $found $s]]} {incr i} {
          for {set j 0} {$j < [llength [lindex $found $t]]} {incr j} {
            lappend pairs [list $s $i $t $j]
          }
        }
      }
    }
  }
  foreach pair $pairs {
    lassign $pair s i t j
    set shape_a [lindex $found $s $i]
    set shape_b [lindex $found $t $j]
    set measured [measure [lindex $shape_a 1] [lindex $shape_b 1]]
    # Within one source only shapes apart from each other count.
    if {[llength $found] == 1 && [lindex $measured 0] == 0} {
      continue
    }
    if {![llength $best] || [lindex $measured 0] < [lindex $best 0 0]
        || ([lindex $measured 0] == [lindex $best 0 0] && [lindex $measured 5] > [lindex $best 0 5])} {
      set best [list $measured $s $shape_a $t $shape_b]
    }
  }
  # List a report on one net whose shapes there all touch as not measured
  # The router reports such places (a notch, or spacing inside one net's joined shapes) with
  # the net as its only source, and the script measures gaps between separate shapes alone.
  if {![llength $best] && [llength $found] == 1} {
    set boxes [lmap shape [lindex $found 0] {
      format "(%s)" [join [lmap value [lindex $shape 1] {format %.3f [expr {double($value) / $dbu}]}] { }]
    }]
    lappend table [list $count $type $layer [join $names ,] "[llength [lindex $found 0]] joined shapes" - - - - \
      "not measured" - - [join $boxes { }]]
    dict incr summary "$layer|$type|kit not measured (one net's joined shapes)|NDR -"
    incr joined
    continue
  }
  if {![llength $best]} {
    stop "violation at line [dict get $violation line] ($type on $layer at $x0 $y0 $x1 $y1): no pair of shapes to measure"
  }
  lassign $best measured s shape_a t shape_b
  lassign $measured gap dx dy overlap_x overlap_y prl
  set box_a [lindex $shape_a 1]
  set box_b [lindex $shape_b 1]
  if {$dx > 0 && $dy == 0} {
    set prl [merged_run [lindex $found $s] [lindex $found $t] $box_a $box_b x]
  } elseif {$dy > 0 && $dx == 0} {
    set prl [merged_run [lindex $found $s] [lindex $found $t] $box_a $box_b y]
  }
  lassign [kit_rule $layer $box_a $box_b $gap $dx $dy $overlap_x $overlap_y $prl] kit_name kit_value kit_distance kit_verdict
  if {$kit_verdict eq "unjudged"} {
    incr unjudged
  }

  # Judge the pair against the non-default rules of the nets named
  set ndr_value 0
  set ndr_name "-"
  foreach source $sources {
    lassign $source kind name
    if {$kind ne "net"} {
      continue
    }
    set rule [[find_named net $name] getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > $ndr_value} {
      set ndr_value [$layer_rule getSpacing]
      set ndr_name [$rule getName]
    }
  }
  if {$ndr_name eq "-"} {
    set ndr_text "-"
    set ndr_verdict "-"
  } else {
    set ndr_text "$ndr_name [nm $ndr_value]"
    set ndr_verdict [expr {$gap < $ndr_value ? "violates" : "meets"}]
  }

  set kinds "[lindex $shape_a 2]:[lindex $shape_a 3]/[lindex $shape_b 2]:[lindex $shape_b 3]"
  set boxes {}
  foreach box [list $box_a $box_b] {
    lappend boxes "([join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] { }])"
  }
  lappend table [list $count $type $layer [join $names ,] $kinds [nm $gap] [nm $prl] $kit_name [nm $kit_value] \
    $kit_verdict $ndr_text $ndr_verdict [join $boxes { }]]
  dict incr summary "$layer|$type|kit $kit_verdict|NDR $ndr_verdict"
}

# Print the table and the summary
set header [list "#" type layer sources "shapes (kind:rule)" "gap nm" "PRL nm" "kit rule" "kit nm" "kit verdict" "NDR nm" "NDR verdict" "boxes um"]
puts [join $header "\t"]
foreach row $table {
  puts [join $row "\t"]
}
note "summary by layer, type and verdict"
foreach key [lsort [dict keys $summary]] {
  lassign [split $key |] layer type kit ndr
  note "  $layer, $type: [dict get $summary $key] with $kit, $ndr"
}
note "[expr {[llength $table] - $joined}] of [llength $violations] violations measured, $joined not measured (one net's joined shapes), in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
if {$unjudged} {
  stop "$unjudged violations could not be judged against the kit's rules"
}
if {[llength $table] != [llength $violations]} {
  stop "[llength $table] of [llength $violations] violations listed"
}
note "DONE"
