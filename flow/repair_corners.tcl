# Timing repair, one mode and corner a session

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
    set final 4_cts.odb
  }
  grt {
    file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
    set input 5_1_grt_unrepaired.odb
    set final 5_1_grt.odb
  }
  default {
    error "repair_corners: unknown stage '$stage'"
  }
}

# Copy sign-off's modes beside the database, where the loader reads them
# The flow's merged constraints leave test_mode and scan_en free and time the shift and
# functional paths together, so they repair hold on paths that no sign-off mode times (in
# full-10 the PIPE RX inputs' functional paths under the shift budgets, among 8,810 buffers
# at the tree). Each pass therefore judges one of sign-off's modes.
set modes {func_g6 func_g5 scan_shift}
foreach mode $modes {
  file copy -force $::env(TWINBERRY_SDC_DIR)/$mode.sdc $::env(RESULTS_DIR)/repair_$mode.sdc
}
set file [open $::env(RESULTS_DIR)/repair_empty.sdc w]
puts $file "# Loaded first: each repair session reads its mode's constraints once the wires are estimated"
close $file

# Setup first in the Gen6 mode at the slow corner, then hold in each mode at the fast corner,
# which binds hold, then setup and hold in each mode at the slow corner, since the hold
# buffers can break setup there. A mode's buffers are seen by the modes after it.
set passes {
  slow func_g6 {design setup}
  fast func_g6 hold
  fast func_g5 hold
  fast scan_shift hold
  slow func_g6 {setup hold}
  slow func_g5 {setup hold}
  slow scan_shift {setup hold}
}

# Run one pass and read its result line
proc run_pass {name corner mode repairs input output after_hold} {
  set result $::env(REPORTS_DIR)/$name.txt
  file delete -force $result
  if {$output ne ""} {
    file delete -force $::env(RESULTS_DIR)/$output
  }
  set settings [dict create CORNERS $corner REPAIR_INPUT $input REPAIR_SDC repair_$mode.sdc \
    REPAIR_MODE $mode REPAIR_OUTPUT $output REPAIR_MOVES $repairs REPAIR_RESULT $result \
    REPAIR_AFTER_HOLD $after_hold]
  set assignments [lmap {key value} $settings {string cat $key = $value}]
  set start [clock seconds]
  exec env {*}$assignments $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/repair_corner.tcl > $::env(LOG_DIR)/$name.log 2>@1
  return [list [read_result $name $corner $mode] [expr {[clock seconds] - $start}]]
}

proc read_result {name corner mode} {
  set file [open $::env(REPORTS_DIR)/$name.txt]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^corner (\S+) mode (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+) tns (-?[0-9.]+) cells ([0-9]+) added (-?[0-9]+)( registers [0-9]+ clocked [0-9]+ scan [0-9]+ mean -?[0-9.]+)?$} \
          $line -> name_read mode_read setup hold tns cells added shift] || $name_read ne $corner || $mode_read ne $mode
      || ($mode eq "scan_shift") != ($shift ne "")} {
    error "repair_corners: $name does not parse: '$line'"
  }
  return $line
}

set step 0
set after_hold 0
set started [clock seconds]
foreach {corner mode repairs} $passes {
  incr step
  set name ${stage}_repair_$step
  puts "repair_corners: $stage pass $step, $corner corner, $mode, $repairs, from $input"
  lassign [run_pass $name $corner $mode $repairs $input $name.odb $after_hold] line seconds
  puts "repair_corners: $stage pass $step $line ($seconds s, [expr {[clock seconds] - $started}] s in all)"
  set input $name.odb
  if {"hold" in $repairs} {
    set after_hold 1
  }
}

# Report every mode at the fast corner once more, three sessions side by side
set jobs {}
foreach mode $modes {
  set name ${stage}_repair_report_$mode
  file delete -force $::env(REPORTS_DIR)/$name.txt
  lappend jobs "env CORNERS=fast REPAIR_INPUT=$input REPAIR_SDC=repair_$mode.sdc REPAIR_MODE=$mode\
    REPAIR_OUTPUT= REPAIR_MOVES=report REPAIR_RESULT=$::env(REPORTS_DIR)/$name.txt REPAIR_AFTER_HOLD=1\
    $::env(OPENROAD_EXE) -no_splash -threads 2 -exit $::env(FLOW_DIR)/repair_corner.tcl\
    > $::env(LOG_DIR)/$name.log 2>&1 &"
}
exec bash -c "[join $jobs \n]\nwait" 2>@1
foreach mode $modes {
  set name ${stage}_repair_report_$mode
  if {![file exists $::env(REPORTS_DIR)/$name.txt]} {
    error "repair_corners: the fast report in $mode wrote no result, see $name.log"
  }
  puts "repair_corners: $stage report [read_result $name fast $mode]"
}

file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$final
puts "repair_corners: $final from $input after [expr {[clock seconds] - $started}] s"
