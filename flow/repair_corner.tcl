# Timing repair at one corner in one mode

# Load the database without constraints
# The mode's constraints take their port budgets from the clock arrivals, so they are read
# only once the wires are estimated (below).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/shift_controls.tcl
load_design $::env(REPAIR_INPUT) repair_empty.sdc
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(REPAIR_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "repair_corner: CORNERS must name one corner, not '$corner'"
}
set global_routed [expr {$::env(REPAIR_STAGE) eq "grt"}]
set repairs $::env(REPAIR_MOVES)
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Estimate the wires: placed clock wires on M5 as the tree was built (flow/cts_detach.tcl),
# or the global routes
proc estimate {} {
  if {$::global_routed} {
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Read the mode's constraints with the tree built, as sign-off reads them
# At the tree they are read on the placement estimate: read before any wire was estimated,
# scan_shift's hold at FF on full-10's routed database read -2.9 ps against sign-off's
# +3.2 ps, because the budgets take their reference from the clock arrivals. On the global
# routes they are read first, because the router finds the clock nets, and routes them on
# their own layers and rules, only once the clocks exist (in full-11's first global-route
# passes, read after the routes, it found 0 clock nets against 795). The constraints run at
# the global level and set variables of their own, so the settings are read from the
# environment after them, and the wires are estimated again so that the ports' loads count.
proc read_mode {} {
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/$::env(REPAIR_SDC)
  set_propagated_clock [all_clocks]
  set ::mode $::env(REPAIR_MODE)
  set ::corner $::env(CORNERS)
  set ::repairs $::env(REPAIR_MOVES)
}
if {$global_routed} {
  read_mode
}

# Route the whole block again at the start of a global-route pass
# The global router's incremental mode stopped with GRT-0183 (heap underflow) on a new hold
# buffer's net in a session that had read its routes from the database. Routed afresh in
# the session, the block takes under a minute, and the repair below is judged on the routes
# that it keeps, as the stock global-route stage does.
if {$global_routed && $repairs ne "report"} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_[file rootname $::env(REPAIR_OUTPUT)].rpt
}
estimate
if {!$global_routed} {
  read_mode
  estimate
}

# Check the shift session's clocks against sign-off's before any repair
set shift_figures ""
if {$mode eq "scan_shift"} {
  set shift_figures " [flow_shift_check]"
}

# Take the tree stage's own hold margin
# The tree stage repairs on placement estimates, which read shift paths worse than the routes
# do. In the third full pass 2,529 shift paths kept a single hold buffer from the tree stage and
# had 20 to 25 ps of hold slack once routed. The global-route stage repairs to the full margin.
if {$::env(REPAIR_STAGE) eq "cts" && [info exists ::env(CTS_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
}

# Repair what this pass names
if {"design" in $repairs} {
  repair_design_helper
}
# Setup repair after a hold pass keeps every buffer, so that it undoes no hold repair
if {"setup" in $repairs} {
  if {$::env(REPAIR_AFTER_HOLD)} {
    repair_timing_helper -setup -skip_buffer_removal
  } else {
    repair_timing_helper -setup
  }
}
# Free the kit's hold cells for hold repair alone
# HB1xp67 to HB4xp67 sit under the platform's *xp* dont-use pattern. On full-10's tree
# database the fast corner's hold pass took 3,037 HB4xp67 in place of 8,802 BUFx2 (310
# against 642 um2). Setup repair keeps them barred, because they are slow.
if {"hold" in $repairs} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

# Legalize the new and resized cells, and route the nets that changed
if {$repairs ne "report"} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {$global_routed} {
    global_route -start_incremental
  }
  detailed_placement
  check_placement -verbose
  if {$global_routed} {
    global_route -end_incremental -congestion_report_file \
      $::env(REPORTS_DIR)/congestion_[file rootname $::env(REPAIR_OUTPUT)]_repaired.rpt
  }
  estimate
}

puts "repair_corner: $corner corner, $mode, after $repairs"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap input_pins}
report_checks -path_delay max -digits 1 -fields {slew cap input_pins}

set out [open $::env(REPAIR_RESULT) w]
puts $out [format "corner %s mode %s setup %.1f hold %.1f tns %.1f cells %d added %d%s" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [llength [$block getInsts]] [expr {[llength [$block getInsts]] - $before}] $shift_figures]
close $out

if {$::env(REPAIR_OUTPUT) ne ""} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
}
