# Sorting of the detailed router's violations and stops after an ECO round

# Read the router's report (detailed_route -output_drc) and sort its violations
# A violation counts against the round when one of its sources is a net that the round
# routed; any other lies between wires that the round did not route. Returns the count, the
# list of the round's own violations (a line each) and a dict of the others by type and
# layer. A report that is missing, or a violation that does not parse, is an error.
proc eco_sort_violations {report routed} {
  if {![file exists $report]} {
    error "eco_violations: no report $report"
  }
  set routed_set [dict create]
  foreach name $routed {
    dict set routed_set $name 1
  }
  set file [open $report]
  set text [read $file]
  close $file
  set starts [regexp -all -inline -indices -line {^\s*violation type:.*$} $text]
  set count [llength $starts]
  set rest [string trim [string range $text 0 [expr {$count ? [lindex $starts 0 0] - 1 : [string length $text]}]]]
  if {$rest ne ""} {
    error "eco_violations: $report has text before its first violation: [string range $rest 0 200]"
  }
  set own {}
  set others [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set from [lindex $starts $i 0]
    set to [expr {$i + 1 < $count ? [lindex $starts [expr {$i + 1}] 0] - 1 : [string length $text]}]
    set entry [string range $text $from $to]
    if {![regexp {violation type:\s*([^\n]+)} $entry -> kind]
        || ![regexp {srcs:([^\n]*)} $entry -> sources]
        || ![regexp {bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) - \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) on Layer (\S+)} \
                $entry -> x0 y0 x1 y1 layer]} {
      error "eco_violations: a violation in $report does not parse: [string trim $entry]"
    }
    set kind [string trim $kind]
    set mine 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed_set $name]} {
        set mine 1
      }
    }
    if {$mine} {
      lappend own "$kind on $layer at ($x0, $y0) - ($x1, $y1), sources [string trim $sources]"
    } else {
      dict incr others "$kind on $layer"
    }
  }
  return [list $count $own $others]
}

# Read the pins that a router log names in DRT-1231 stops (a pin without an access point)
# Returns them as the router writes them, with escaped brackets. A missing log is an error.
proc eco_stopped_pins {log} {
  if {![file exists $log]} {
    error "eco_violations: no log $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set pins {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
