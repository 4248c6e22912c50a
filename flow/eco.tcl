# Routed-database ECO

set stage_start [clock seconds]

# Sign-off's modes, each timed from its own constraints, copied beside the database so that
# the flow's loader reads them (they find the shared part through TWINBERRY_SDC_DIR)
set eco_modes {func_g6 func_g5 scan_shift}
foreach mode $eco_modes {
  file copy -force $::env(TWINBERRY_SDC_DIR)/$mode.sdc $::env(RESULTS_DIR)/eco_$mode.sdc
}
set file [open $::env(RESULTS_DIR)/eco_empty.sdc w]
puts $file "# Loaded first: each timing session reads its mode's constraints after the SPEF"
close $file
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

# Run openroad sessions side by side, each with its own corner and settings, and wait for all
# Each job is {script corners log settings}, settings a dict of environment variables. A
# session that exits with an error, or leaves no status, stops the stage.
proc run_sessions {jobs threads} {
  set start [clock seconds]
  set commands {}
  foreach job $jobs {
    lassign $job script corners log settings
    set assignments [list CORNERS=$corners]
    dict for {name value} $settings {
      lappend assignments $name=$value
    }
    set status $::env(LOG_DIR)/$log.status
    file delete -force $status
    lappend commands "( env [join [lmap a $assignments {shell_quote $a}]] [shell_quote $::env(OPENROAD_EXE)]\
      -no_init -no_splash -threads $threads -exit [shell_quote $::env(FLOW_DIR)/$script]\
      > [shell_quote $::env(LOG_DIR)/$log] 2>&1; echo \$? > [shell_quote $status] ) &"
  }
  exec bash -c "[join $commands \n]\nwait" 2>@1
  set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
  foreach job $jobs {
    lassign $job script corners log
    set status $::env(LOG_DIR)/$log.status
    if {![file exists $status]} {
      error "eco: $script ($corners) left no status, see $log"
    }
    set file [open $status]
    set code [string trim [read $file]]
    close $file
    if {$code ne "0"} {
      error "eco: $script ($corners) failed with status $code, see $log"
    }
  }
  puts "eco: [llength $jobs] session(s) of [lindex $jobs 0 0] took $minutes min"
}

proc shell_quote {text} {
  return "'[string map {' '\\''} $text]'"
}

# Extract a routed database and time it in each mode at each corner, one session each
# flow/eco_measure.tcl says why. The first session extracts the wires and writes the SPEF,
# the six timing sessions then run side by side. A result that is missing or does not parse
# stops the stage. The figures of a corner are the worst over the modes.
proc measure {stem label title} {
  file delete -force $::env(RESULTS_DIR)/$stem.spef
  set result $::env(REPORTS_DIR)/${label}_extract.txt
  file delete -force $result
  run_sessions [list [list eco_measure.tcl slow ${label}_extract.log \
    [dict create ECO_MEASURE_STEM $stem ECO_MEASURE_MODE extract ECO_MEASURE_FILE $result]]] \
    $::env(NUM_CORES)
  if {![file exists $::env(RESULTS_DIR)/$stem.spef]} {
    error "eco: the extraction of $stem wrote no SPEF"
  }
  set jobs {}
  foreach corner {slow fast} {
    foreach mode $::eco_modes {
      set result $::env(REPORTS_DIR)/${label}_${corner}_$mode.txt
      file delete -force $result
      lappend jobs [list eco_measure.tcl $corner ${label}_${corner}_$mode.log \
        [dict create ECO_MEASURE_STEM $stem ECO_MEASURE_MODE $mode ECO_MEASURE_FILE $result]]
    }
  }
  run_sessions $jobs 2
  set measured {}
  foreach corner {slow fast} {
    set worst {}
    foreach mode $::eco_modes {
      set result $::env(REPORTS_DIR)/${label}_${corner}_$mode.txt
      if {![file exists $result]} {
        error "eco: the measurement of $stem in $mode at corner $corner wrote no result"
      }
      set file [open $result]
      set line [string trim [read $file]]
      close $file
      if {![regexp {^corner (\S+) mode (\S+) setup_wns (-?[0-9.]+) setup_tns (-?[0-9.]+) hold_wns (-?[0-9.]+) hold_tns (-?[0-9.]+) hold_below_margin ([0-9]+) slew ([0-9]+) cap ([0-9]+)$} \
              $line -> name name_mode setup setup_tns hold hold_tns below slew cap] || $name ne $corner || $name_mode ne $mode} {
        error "eco: the measurement of $stem in $mode at corner $corner does not parse: '$line'"
      }
      puts "eco: $title $line"
      set figures [dict create setup $setup hold $hold below $below slew $slew cap $cap line $line]
      dict set measured $corner modes $mode $figures
      foreach key {setup hold} {
        if {![dict exists $worst $key] || [dict get $figures $key] < [dict get $worst $key]} {
          dict set worst $key [dict get $figures $key]
          dict set worst ${key}_mode $mode
        }
      }
      foreach key {slew cap} {
        dict set worst $key [expr {max([dict get $figures $key], [dict exists $worst $key] ? [dict get $worst $key] : 0)}]
      }
    }
    dict for {key value} $worst {
      dict set measured $corner $key $value
    }
  }
  return $measured
}

# Decide the repairs of each corner
# Setup and hold are judged at the corner that shows them, slew and capacitance misses at
# either. Hold is repaired below its margin, since a block's hold reads a few ps worse in
# the chip's flat timing than alone.
proc repairs_of {figures} {
  set repairs {}
  if {[dict get $figures slew] > 0 || [dict get $figures cap] > 0} {
    lappend repairs design
  }
  if {[dict get $figures setup] < $::env(ECO_SETUP_MARGIN)} {
    lappend repairs setup
  }
  if {[dict get $figures hold] < $::env(ECO_HOLD_MARGIN)} {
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
set stem 5_route_pre_eco
set figures [measure $stem 5_3_measure routed]

# Repair, route the changed nets and measure again, at most three rounds
# A round repairs each mode at each corner that misses in a session of its own, in sign-off's
# constraints: the flow's merged constraints time functional and shift paths together and
# repair hold ends that no sign-off mode fails. The fast corner goes first, since it binds
# hold, and setup at the slow corner after it. Each session reads the database that the one
# before it wrote, and the changed nets are routed once at the end of the round. A round
# that would repeat the repairs of the last one stops the loop, since it would find what the
# last one left.
set max_rounds 3
set round 0
set last_repairs ""
while {1} {
  set sessions {}
  foreach corner {fast slow} {
    foreach mode $eco_modes {
      set repairs [repairs_of [dict get $figures $corner modes $mode]]
      if {[llength $repairs]} {
        lappend sessions [list $corner $mode $repairs]
      }
    }
  }
  if {![llength $sessions] || $round == $max_rounds || $sessions eq $last_repairs} {
    break
  }
  set last_repairs $sessions
  incr round
  set snapshot 5_4_eco_${round}_before.txt
  file delete -force $::env(RESULTS_DIR)/$snapshot
  set ::env(ECO_SNAPSHOT) $snapshot
  set ::env(ECO_SPEF) $stem
  set ::env(ECO_SDC) $stem
  set ::env(ECO_ROUND) $round
  set input $stem
  set failed 0
  set step 0
  foreach session $sessions {
    lassign $session corner mode repairs
    incr step
    puts "eco: round $round, repair [join $repairs {, }] in $mode at corner $corner"
    set ::env(ECO_PHASE) repair
    set ::env(ECO_MODE) $mode
    set ::env(ECO_REPAIRS) $repairs
    set ::env(ECO_INPUT) $input
    set ::env(ECO_OUTPUT) 5_4_eco_${round}_$step
    if {[catch {run_session eco_repair.tcl $corner 5_4_eco_repair_${round}_${step}_${corner}_$mode.log} message]} {
      set failed 1
      break
    }
    set input 5_4_eco_${round}_$step
  }

  # Route the changed nets, each attempt in a session of its own, three at most
  # The detailed router keeps its copy of the design between calls in a session and does not
  # read the database again, so a retry there starts from the wires and violations of the
  # attempt before it. An attempt that stops on DRT-1231, or leaves violations on the routed
  # nets, names more nets to route, and the next attempt routes them and the changed nets
  # from the repaired database.
  if {!$failed} {
    set ::env(ECO_PHASE) route
    set ::env(ECO_INPUT) $input
    set ::env(ECO_OUTPUT) 5_4_eco_$round
    set ::env(ECO_REROUTE) {}
    set named $::env(RESULTS_DIR)/5_4_eco_${round}_reroute.txt
    for {set attempt 1} {1} {incr attempt} {
      puts "eco: round $round, route the nets that $step session(s) changed, attempt $attempt"
      set ::env(ECO_ATTEMPT) $attempt
      file delete -force $named
      set failed [catch {run_session eco_repair.tcl slow 5_4_eco_repair_${round}_route_$attempt.log} message]
      if {!$failed || $attempt == 3 || ![file exists $named]} {
        break
      }
      set file [open $named]
      set names [read $file]
      close $file
      puts $message
      puts "eco: round $round, attempt $attempt named [llength $names] more nets to route: [join $names {, }]"
      lappend ::env(ECO_REROUTE) {*}$names
    }
  }
  if {$failed} {
    puts "eco: WARNING $message"
    puts "eco: WARNING round $round failed, so the database before it passes on"
    break
  }
  set stem 5_4_eco_$round
  if {![file exists $::env(RESULTS_DIR)/$stem.odb]} {
    error "eco: round $round wrote no $stem.odb"
  }
  set figures [measure $stem 5_4_measure_$round "round $round"]
}

# Pass on the last database
# A round whose routing fails leaves the database before it, whose misses are then left to
# sign-off. In full-5 the router still left 411 violations (shorts and end-of-line spacing)
# after every wire had been destroyed and routed again from the guides.
# The database is copied as a file, never written from a session that extracted it:
# extraction drops the router's patch wires, and a database written after it broke the
# minimum-area, corner-spacing and via-enclosure rules by the thousand (run full-3, first
# sign-off). The last measurement is then the result's.
if {$round == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
}
file copy -force $::env(RESULTS_DIR)/$stem.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$stem.sdc $::env(RESULTS_DIR)/5_route.sdc
dict for {corner corner_figures} $figures {
  dict for {mode mode_figures} [dict get $corner_figures modes] {
    puts "eco: result [dict get $mode_figures line]"
  }
}
dict for {corner corner_figures} $figures {
  set left [repairs_of $corner_figures]
  if {[llength $left]} {
    puts "eco: WARNING corner $corner still needs [join $left {, }] after $round round(s), left to sign-off"
  }
}
finish $stage_start
