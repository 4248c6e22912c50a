# Routed-database repair and incremental route

source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set repairs $::env(ECO_REPAIRS)

# Read the extracted wires for each loaded corner
# read_spef leaves the database's wires as they are, unlike extract_parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
puts "eco_repair: round $round, $input.odb, corners $::env(CORNERS), repairs $repairs, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net's pins, with their cells' masters, places and orientations
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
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

# Note the cells and nets before the repair
remove_fillers
set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco_repair: [dict size $cells_before] cells, [dict size $pins_before] signal and clock nets"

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
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Legalize the new and resized cells alone
# Unchanged cells are locked, so that their wires stay valid.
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

# Destroy the wires of every net whose pins changed or moved
# This covers new, resized and moved cells, swapped pins and the nets of removed buffers.
set changed {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed $name
  }
}
set cells_after [llength [$block getInsts]]
puts "eco_repair: [expr {$cells_after - [dict size $cells_before]}] cells added,\
  [llength $changed] nets changed, [destroy_wires $block $changed] of them had wires"

global_route -end_incremental

# Route the changed nets
# On this routed block the router stops with DRT-1231 on pins of nets that the repair did not
# touch. In full-5, destroying each such net's wires and routing again stopped on another
# net three times, ten minutes into each attempt, and routing every net again from the
# global routing guides left 411 violations. A stop therefore fails the round, and the ECO
# stage passes on the database from before it.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
tee -file $::env(LOG_DIR)/5_4_eco_route_$round.log [list detailed_route -output_drc $drc_report -verbose 1]
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}

# Count the violations left by the router
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco_repair: $violations routing violations"
if {$violations > 0} {
  error "eco_repair: detailed routing left $violations violations"
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
