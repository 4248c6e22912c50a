# Routed-database ECO

# Measure the extracted routed database at each corner in a session of its own
# (flow/eco_measure.tcl says why); the first session extracts the wires and writes the SPEF.
# A session that fails, or a result that is missing or does not parse, stops the stage.
set spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
file delete -force $spef
set measured {}
foreach corner {slow fast} {
  set result $::env(REPORTS_DIR)/5_3_measure_$corner.txt
  file delete -force $result
  set ::env(ECO_MEASURE_FILE) $result
  set all_corners $::env(CORNERS)
  set ::env(CORNERS) $corner
  exec $::env(OPENROAD_EXE) -no_splash -exit $::env(FLOW_DIR)/eco_measure.tcl \
    > $::env(LOG_DIR)/5_3_measure_$corner.log 2>@1
  set ::env(CORNERS) $all_corners
  set file [open $result]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^corner (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+) tns (-?[0-9.]+) slew ([0-9]+) cap ([0-9]+)$} \
          $line -> name setup hold tns slew cap] || $name ne $corner} {
    error "eco: the measurement of corner $corner does not parse: '$line'"
  }
  puts "eco: $line"
  dict set measured $corner [list $setup $hold $slew $cap]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Load the extracted wires in both corners
# The stock final report reads one SPEF for all corners; each corner reads it here, so that
# the fast corner's hold is judged on the extracted wires too.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "eco: both corners in one session, before repair (for reference)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A routed database with nothing to repair at any corner passes unchanged, since a repair
# means routing the whole block again (below). OpenSTA's fanout count crashed on this design
# (signal 11 in CheckFanouts), so only slew and capacitance are counted; sign-off judges
# fanout.
set clean 1
dict for {corner figures} $measured {
  lassign $figures setup hold slew cap
  if {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0} {
    set clean 0
  }
}
# The routed database is copied as a file, not written from this session: extraction drops
# the router's patch wires, and a database written after it broke the minimum-area,
# corner-spacing and via-enclosure rules by the thousand (run full-3, first sign-off).
if {$clean} {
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
