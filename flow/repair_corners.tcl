# Timing repair, one corner a session

# With both corners loaded in one session, OpenSTA gives the lane clocks that the constraints
# generate on the mux outputs the slow corner's latency at the fast corner too. The two-corner
# repairs of the third full pass therefore fixed hold ends that sign-off, which times one
# corner a session, does not fail: 865 hold ends at global route, the worst a synchronizer's
# first stage at -134 ps. Each pass below runs flow/repair_corner.tcl in a session that loads
# its corner alone and reads the database that the pass before it wrote. A session that
# fails, or a result line that is missing or does not parse, stops the stage.
set stage $::env(REPAIR_STAGE)
switch $stage {
  cts {
    set input 4_1_cts.odb
    set sdc 4_cts.sdc
    set final 4_cts.odb
  }
  grt {
    file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
    set input 5_1_grt_unrepaired.odb
    set sdc 5_1_grt.sdc
    set final 5_1_grt.odb
  }
  default {
    error "repair_corners: unknown stage '$stage'"
  }
}

# Setup first at the slow corner, then hold at the fast corner, then both again, and end on
# a setup pass, since the fast corner's hold buffers can break setup at the slow corner
set passes {
  slow {design setup}
  fast hold
  slow {setup hold}
  fast hold
  slow setup
  fast report
}

set step 0
set after_hold 0
set all_corners $::env(CORNERS)
set started [clock seconds]
foreach {corner repairs} $passes {
  incr step
  set name ${stage}_repair_$step
  set output [expr {$repairs eq "report" ? "" : "$name.odb"}]
  set result $::env(REPORTS_DIR)/$name.txt
  file delete -force $result
  if {$output ne ""} {
    file delete -force $::env(RESULTS_DIR)/$output
  }
  set ::env(CORNERS) $corner
  set ::env(REPAIR_INPUT) $input
  set ::env(REPAIR_SDC) $sdc
  set ::env(REPAIR_OUTPUT) $output
  set ::env(REPAIR_MOVES) $repairs
  set ::env(REPAIR_RESULT) $result
  set ::env(REPAIR_AFTER_HOLD) $after_hold
  puts "repair_corners: $stage pass $step, $corner corner, $repairs, from $input"
  exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/repair_corner.tcl \
    > $::env(LOG_DIR)/$name.log 2>@1
  set ::env(CORNERS) $all_corners

  set file [open $result]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^corner (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+) tns (-?[0-9.]+) cells ([0-9]+) added (-?[0-9]+)$} \
          $line -> name_read setup hold tns cells added] || $name_read ne $corner} {
    error "repair_corners: $stage pass $step does not parse: '$line'"
  }
  puts "repair_corners: $stage pass $step $line ([expr {[clock seconds] - $started}] s)"
  if {$output ne ""} {
    set input $output
  }
  if {"hold" in $repairs} {
    set after_hold 1
  }
}

file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$final
puts "repair_corners: $final from $input after [expr {[clock seconds] - $started}] s"
