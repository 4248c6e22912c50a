# Routed-database ECO

set stage_start [clock seconds]
puts "eco: stage started [clock format $stage_start -gmt 1 -format {%Y-%m-%d %H:%M:%S UTC}]"

# Run one openroad session with the given corners loaded
# A session that exits with an error stops the stage.
proc run_session {script corners log} {
  set all_corners $::env(CORNERS)
  set ::env(CORNERS) $corners
  set start [clock seconds]
  set failed [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::env(FLOW_DIR)/$script > $::env(LOG_DIR)/$log 2>@1
  } message]
  set ::env(CORNERS) $all_corners
  set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
  if {$failed} {
    error "eco: $script ($corners) failed after $minutes min, see $log: $message"
  }
  puts "eco: $script ($corners) took $minutes min"
}

# Extract a routed database and time it at each corner, one session a corner
# flow/eco_measure.tcl says why. The first session extracts the wires and writes the SPEF,
# the second reads it. A result that is missing or does not parse stops the stage.
proc measure {stem label title} {
  file delete -force $::env(RESULTS_DIR)/$stem.spef
  set ::env(ECO_MEASURE_STEM) $stem
  set measured {}
  foreach corner {slow fast} {
    set result $::env(REPORTS_DIR)/${label}_$corner.txt
    file delete -force $result
    set ::env(ECO_MEASURE_FILE) $result
    run_session eco_measure.tcl $corner ${label}_$corner.log
    set file [open $result]
    set line [string trim [read $file]]
    close $file
    if {![regexp {^corner (\S+) setup_wns (-?[0-9.]+) setup_tns (-?[0-9.]+) hold_wns (-?[0-9.]+) hold_tns (-?[0-9.]+) slew ([0-9]+) cap ([0-9]+)$} \
            $line -> name setup setup_tns hold hold_tns slew cap] || $name ne $corner} {
      error "eco: the measurement of $stem at corner $corner does not parse: '$line'"
    }
    puts "eco: $title mode flow $line"
    dict set measured $corner [dict create setup $setup hold $hold slew $slew cap $cap line $line]
  }
  return $measured
}

# Decide the repairs of each corner
# Setup and hold misses are judged at the corner that shows them, slew and capacitance
# misses at either.
proc repairs_of {figures} {
  set repairs {}
  if {[dict get $figures slew] > 0 || [dict get $figures cap] > 0} {
    lappend repairs design
  }
  if {[dict get $figures setup] < 0} {
    lappend repairs setup
  }
  if {[dict get $figures hold] < 0} {
    lappend repairs hold
  }
  return $repairs
}

proc finish {start} {
  set end [clock seconds]
  puts "eco: stage ended [clock format $end -gmt 1 -format {%Y-%m-%d %H:%M:%S UTC}],\
    [format %.1f [expr {($end - $start) / 60.0}]] min"
}

file delete -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.sdc

# Measure the routed database
set before [measure 5_route_pre_eco 5_3_measure routed]

set repair_corners {}
set repairs {}
dict for {corner figures} $before {
  set corner_repairs [repairs_of $figures]
  if {[llength $corner_repairs]} {
    lappend repair_corners $corner
    foreach repair $corner_repairs {
      if {$repair ni $repairs} {
        lappend repairs $repair
      }
    }
  }
}

# Pass a clean routed database unchanged
# The database is copied as a file, never written from a session that extracted it:
# extraction drops the router's patch wires, and a database written after it broke the
# minimum-area, corner-spacing and via-enclosure rules by the thousand (run full-3, first
# sign-off). The measurement above is then the result's.
if {![llength $repairs]} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
  dict for {corner figures} $before {
    puts "eco: result mode flow [dict get $figures line]"
  }
  finish $stage_start
  exit
}

# Repair and route the changed nets
# The session loads only the corners that miss. With both loaded, the lane clocks that
# the constraints generate on the mux outputs get the slow corner's latency at the fast
# corner too, so a fast-only hold repair sees the hold that sign-off sees.
puts "eco: repair [join $repairs {, }] with corners $repair_corners loaded"
set ::env(ECO_REPAIRS) $repairs
run_session eco_repair.tcl $repair_corners 5_4_eco_repair.log
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  error "eco: the repair session wrote no 5_route.odb"
}

# Measure the result
# A corner that met everything before and misses now was broken by a repair that did not
# load it, so the stage stops.
set after [measure 5_route 5_4_measure result]
set broken {}
dict for {corner figures} $after {
  if {$corner ni $repair_corners && [llength [repairs_of $figures]]} {
    lappend broken $corner
  }
}
finish $stage_start
if {[llength $broken]} {
  error "eco: the repair broke corner(s) $broken, which its session did not load"
}
