# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and load them in both corners
# The stock final report reads one SPEF for all corners; each corner reads it here, so that
# the fast corner's hold is judged on the extracted wires too.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A routed database with nothing to repair passes unchanged, since a repair means routing
# the whole block again (below). OpenSTA's fanout count crashed on this design (signal 11 in
# CheckFanouts), so only slew and capacitance are counted; sign-off judges fanout.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
  $slew_misses slew and $cap_misses capacitance misses"
# The routed database is copied as a file, not written from this session: extraction drops
# the router's patch wires, and a database written after it broke the minimum-area,
# corner-spacing and via-enclosure rules by the thousand (run full-3, first sign-off).
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Note each cell's master and place before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and fanout, then setup and hold, on the extracted wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Count the nets on a new, resized or moved cell, then destroy every net's wires
# The global router gives guides for every net when it ends its incremental mode, and the
# detailed router then routes every net from them: on the first pass's database, with the
# old wires kept, it ran to a million violations and 31 GB. So the whole block is routed
# again from the guides, which takes about as long as the route stage.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] nets on new, resized or moved cells"
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

puts "eco: after repair, on estimated wires for the new nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
