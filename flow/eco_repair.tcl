# Routed-database repair and incremental route

# A round runs this script in phase 'repair' once for each mode and corner that misses, each
# session reading the database that the one before it wrote, and then in phase 'route', which
# routes every net that the round changed, once an attempt. The first repair session notes
# the round's cells and nets in a file that the later sessions and the route read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/shift_controls.tcl
set phase $::env(ECO_PHASE)
set input $::env(ECO_INPUT)
set snapshot $::env(RESULTS_DIR)/$::env(ECO_SNAPSHOT)

# Read a repair session's mode with the tree built, as sign-off reads it, after the round's SPEF
# The constraints take their port budgets from the clock arrivals, so the SPEF comes first.
# They run at the global level and set variables of their own, so the settings are read
# again from the environment after them.
if {$phase eq "repair"} {
  load_design $input.odb eco_empty.sdc
  read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/eco_$::env(ECO_MODE).sdc
} else {
  load_design $input.odb $::env(ECO_SDC).sdc
}
set phase $::env(ECO_PHASE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
set snapshot $::env(RESULTS_DIR)/$::env(ECO_SNAPSHOT)
set block [ord::get_db_block]

# Each net's pins, with their cells' masters, places and orientations
# A master is noted without its threshold flavour (L, SL or R), since the kit's flavours of a
# cell share its footprint and pins, so a swap between them leaves the wires valid. In
# full-12b's second round a setup repair swapped one cell to SLVT, and its three nets, which
# had no guides, were then left unrouted.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {_ASAP7_75t} master
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $master \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Each cell's master and place
proc cell_places {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Destroy the wires of the named nets
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Repair one mode at one corner on the round's extracted wires
# read_spef leaves the database's wires as they are, unlike extract_parasitics. Nets that an
# earlier session of the round added have no extracted wires and are estimated by the resizer.
if {$phase eq "repair"} {
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  set mode $::env(ECO_MODE)
  set corner $::env(CORNERS)
  set repairs $::env(ECO_REPAIRS)
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
  if {$mode eq "scan_shift"} {
    puts "eco_repair: [flow_shift_check]"
  }
  puts "eco_repair: round $round, $input.odb, $mode at corner $corner, repairs $repairs, before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Note the round's cells and nets in its first session
  remove_fillers
  if {![file exists $snapshot]} {
    set out [open $snapshot w]
    puts $out [list [net_pins $block] [cell_places $block]]
    close $out
  }
  set file [open $snapshot]
  lassign [read $file] pins_before cells_before
  close $file
  set cells_start [llength [$block getInsts]]

  # Repair
  # The global router notes every net that the repair touches between its two incremental calls.
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  if {"hold" in $repairs} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }

  # Legalize the cells that the round added or changed
  # Cells unchanged since the round began are locked, so that their wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  puts "eco_repair: $mode at corner $corner, after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "eco_repair: [expr {[llength [$block getInsts]] - $cells_start}] cells added in $mode at corner $corner"
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  exit
}

# Destroy the wires of every net whose pins changed or moved in the round
# This covers new, resized and moved cells, swapped pins and the nets of removed buffers.
set file [open $snapshot]
lassign [read $file] pins_before cells_before
close $file
set changed {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed $name
  }
}
set cells_after [llength [$block getInsts]]
puts "eco_repair: round $round, [expr {$cells_after - [dict size $cells_before]}] cells added,\
  [llength $changed] nets changed, [destroy_wires $block $changed] of them had wires"

# Route every signal net left without wires as well
# A buffer that one session inserts and a later one removes leaves its net with the pins it
# had, but without the wires that the insertion destroyed (full-15: the replay address[7]).
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $changed} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  puts "eco_repair: [llength $bare] more nets without wires: [join $bare {, }]"
  lappend changed {*}$bare
}

# Destroy the wires of the nets that earlier attempts of the round named, and route them too
set attempt $::env(ECO_ATTEMPT)
set named {}
foreach name $::env(ECO_REROUTE) {
  if {$name ni $changed && $name ni $named} {
    lappend named $name
  }
}
if {[llength $named]} {
  puts "eco_repair: attempt $attempt also routes [llength $named] nets that earlier attempts named,\
    [destroy_wires $block $named] of them had wires"
  lappend changed {*}$named
}

# Keep the guides of the nets to route, and clear the others
# The routed database keeps every net's global-routing guides, and the detailed router
# routes each net that has guides again: with all of them kept, a round on full-9's database
# read 716,440 guides and started to route the whole block. Routing the neighbours of the
# new cells again too (nets with a pin or an M1 to M3 guide within 1 um) made it worse in a
# trial on that database: 452 violations after the first pass and 156 after the second,
# against 127 and 122 with the changed nets alone.
set to_route $changed
set route_set [dict create]
foreach name $to_route {
  dict set route_set $name 1
}
# The cleared guides are kept here and go back on before the database is written.
set cleared 0
set saved_guides [dict create]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![dict exists $route_set [$net getName]] && [llength $guides]} {
    set saved {}
    foreach guide $guides {
      set via_layer [$guide getViaLayer]
      lappend saved [list [$guide getLayer] $via_layer [[$guide getBox] ll] [[$guide getBox] ur] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved_guides [$net getName] $saved
    $net clearGuides
    incr cleared
  }
}

set guided 0
foreach name $to_route {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco_repair: guides kept on $guided of [llength $to_route] nets to route, cleared on $cleared others"

# Take the tree's non-default rule off the nets that the round does not route
# The route stage writes a clock net's pin-access vias without the rule, and the router,
# reading the database back, holds them to the rule's 36 nm spacing instead of the kit's
# 18 nm: it reported 122 such places between untouched wires in full-10's round and 124 in
# full-12's, and from its third iteration rips up wires around them. The rules go back on
# before the database is written.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $route_set [$net getName]]} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "eco_repair: non-default rule taken off [llength $ruled] nets that the round does not route"

# Route the changed nets
# The router's first two iterations pass over the whole block, about 8 minutes each; the later
# ones work only around their violations and take seconds, and it stops at the first that
# leaves none. On full-9's routed database, from the third iteration on it ripped up wires
# around the reports above and then stopped with DRT-1231 (a pin without an access point) on
# pins of nets without guides; with the rules off those reports are gone. Full-13's round left
# one M2 short at a NOR2's pins after three iterations, and the fourth cleared it, so the
# router may run 21 (ECO_DROUTE_END_ITER = 20: the iterations count from 0).
# A session routes once and, if that fails, names more nets for the next attempt, which
# flow/eco.tcl starts in a new session from the repaired database. A DRT-1231 stop names the
# nets of the pins, which then route from their guides. A violation on a routed net names its
# other nets and every net on a cell under it, since a net without guides keeps its wires: in
# full-12's first round a changed net shorted on M2 at a cell's pins with the cell's other two
# nets, and rerouting those two alone left both shorts.
proc pin_net {block pin} {
  foreach name [list $pin [string map {\\ ""} $pin]] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Note the nets that the next attempt routes too, and stop the session
proc name_for_next_attempt {names reason} {
  set file [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_reroute.txt w]
  puts $file $names
  close $file
  error "eco_repair: $reason; the next attempt routes the nets [join $names {, }] too"
}

source $::env(FLOW_DIR)/eco_violations.tcl
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_${round}_$attempt.rpt
set log $::env(LOG_DIR)/5_4_eco_route_${round}_$attempt.log
file delete -force $drc_report
set start [clock seconds]
set failed [catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1 \
  -droute_end_iter $::env(ECO_DROUTE_END_ITER)]} message]
set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

# Find the nets of a DRT-1231 stop
if {$failed} {
  puts "eco_repair: detailed route attempt $attempt failed after $minutes min: $message"
  set stopped {}
  foreach pin [eco_stopped_pins $log] {
    set name [pin_net $block $pin]
    if {$name eq ""} {
      error "eco_repair: DRT-1231 names $pin, which is no connected pin of this block"
    }
    if {$name ni $stopped} {
      lappend stopped $name
    }
  }
  if {![llength $stopped]} {
    error "eco_repair: detailed routing failed in attempt $attempt"
  }
  name_for_next_attempt $stopped "DRT-1231 on the nets [join $stopped {, }]"
}
puts "eco_repair: detailed route attempt $attempt took $minutes min"
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}

# Sort the router's violations into those on the routed nets and those between other wires
# flow/eco_violations.tcl says how. Sign-off's drc check judges the layout in the end.
lassign [eco_sort_violations $drc_report $to_route] count own other_kinds
puts "eco_repair: $count routing violations, [llength $own] on the [llength $to_route] routed nets,\
  [expr {$count - [llength $own]}] between other wires"
foreach line $own {
  puts "eco_repair:   on a routed net: $line"
}
dict for {kind number} $other_kinds {
  puts "eco_repair:   between other wires: $number $kind"
}

# Name the other nets of the routed nets' violations, and the nets of the cells under them
if {[llength $own]} {
  set neighbours {}
  foreach line $own {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    if {[regexp {at \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
      foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] <= [lindex $box 2] && [$bbox xMax] >= [lindex $box 0]
            && [$bbox yMin] <= [lindex $box 3] && [$bbox yMax] >= [lindex $box 1]} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              lappend names [$net getName]
            }
          }
        }
      }
    }
    foreach name $names {
      if {![dict exists $route_set $name] && $name ni $neighbours} {
        lappend neighbours $name
      }
    }
  }
  if {![llength $neighbours]} {
    error "eco_repair: detailed routing left [llength $own] violations among the routed nets alone"
  }
  name_for_next_attempt $neighbours "detailed routing left [llength $own] violations on the routed nets"
}

# Put the non-default rules and the cleared guides back
# A later round finds the guides of the nets that it changes only if they are kept here.
foreach entry $ruled {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
set restored 0
dict for {name saved_net} $saved_guides {
  set net [$block findNet $name]
  foreach saved $saved_net {
    lassign $saved layer via_layer ll ur congested jumper connected
    set box [odb::Rect]
    $box init {*}$ll {*}$ur
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  incr restored
}
puts "eco_repair: guides restored on $restored nets"

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
