# Run the ECO violation sorting on reports with known results (tests/eco/README.rst)
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow eco_violations.tcl]
set failed 0
proc expect {name routed want} {
  global failed here
  if {[catch {eco_sort_violations [file join $here $name] $routed} got]} {
    set got "error: [lindex [split $got \n] 0]"
  }
  if {![string match $want $got]} {
    puts "eco_violations: $name gave '$got', expected '$want'"
    set failed 1
  } else {
    puts "eco_violations: $name: $got"
  }
}
expect clean.rpt {hold1 hold2} {2 {} {{Metal Spacing on M2} 1 {Metal Spacing on M1} 1}}
expect own.rpt {hold1 hold2} {2 {{Short on M3 at (55.0, 20.0) - (55.1, 20.1), sources net:hold1 net:_013130_}} {{Metal Spacing on M2} 1}}
expect broken.rpt {hold1 hold2} {error: eco_violations: a violation in * does not parse: *}
expect missing.rpt {hold1 hold2} {error: eco_violations: no report *}
proc expect_pins {name want} {
  global failed here
  if {[catch {eco_stopped_pins [file join $here $name]} got]} {
    set got "error: [lindex [split $got \n] 0]"
  }
  if {$got ne $want && ![string match $want $got]} {
    puts "eco_violations: $name gave '$got', expected '$want'"
    set failed 1
  } else {
    puts "eco_violations: $name: $got"
  }
}
expect_pins stopped_excerpt.txt {{u_sequencer.u_apb_regs.cfg_runway\[7\]$_SDFFE_PN0P_/SE}}
expect_pins clean.rpt {}
expect_pins missing.log {error: eco_violations: no log *}
if {$failed} {
  puts "eco_violations: FAIL"
  exit 1
}
puts "eco_violations: PASS"
