# Shift mode test controls in flow sessions

# Find the loads of a net, walking down through buffers
proc flow_control_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[flow_control_loads [get_nets -of_objects $output]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Hold the loads of test_mode and scan_en, all but the clock gates' enables
# sdc/twinberry_l0p.tcl calls this in shift instead of holding the two ports at 1, because
# OpenSTA with the kit's ICG view passes no edge through a gate whose ENA or SE is held at 1.
# With the ports held, the lane and macro registers lost their clock and scan_clk's mean
# became the sequencer's, 59 to 90 ps early. Sign-off mends the ICG view instead, so both
# time the same shift paths: the scan flops' SE pins and test_mode's other loads (reset
# bypass, scan clock muxes, mux requests) are held at 1 here as the ports would hold them.
proc flow_shift_controls {} {
  set held {}
  set free {}
  foreach port {test_mode scan_en} {
    foreach pin [flow_control_loads [get_nets $port]] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] in {ENA SE}} {
        lappend free $pin
      } else {
        lappend held $pin
      }
    }
  }
  if {![llength $held] || ![llength $free]} {
    error "flow_shift_controls: test_mode and scan_en reach [llength $held] pins to hold and [llength $free] clock gate enables"
  }
  set_case_analysis 1 $held
  set ::flow_shift_held $held
  puts "flow_shift_controls: [llength $held] loads of test_mode and scan_en held at 1, [llength $free] clock gate enables left free"
}

# Count the clocked registers and take scan_clk's mean as sign-off's helpers do
proc flow_shift_figures {} {
  set macros [::clock_arrival::macros]
  set registers 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
      incr registers
    }
  }
  set clocked [dict create]
  dict for {clock pins} [::clock_arrival::latencies $macros] {
    dict for {pin corners} $pins {
      dict set clocked $pin 1
    }
  }
  set scan [llength [dict keys [lindex [::clock_arrival::measure scan_clk] 1]]]
  return [list $registers [dict size $clocked] $scan [mean_clock_arrival scan_clk]]
}

# Compare the shift session's clocks with sign-off's
# Sign-off's scan_shift timing of full-10 clocks every register of the design (11,455 sinks,
# 11,421 of them on scan_clk, the mux control registers on pclk_g6 and pclk_g5), and takes
# the scan_clk mean over all of them (302.0 ps at SS, 194.8 ps at FF on the routed wires).
# The flow's databases have no sign-off run of their own, so a session compares with the
# same figures of its own database: every register clocked, and the scan_clk count and
# mean that sign-off's helpers give with both controls left free, where every clock gate
# passes the edge as in sign-off's mended view. A difference stops the session.
proc flow_shift_check {} {
  lassign [flow_shift_figures] registers clocked scan mean
  unset_case_analysis $::flow_shift_held
  lassign [flow_shift_figures] - - free_scan free_mean
  set_case_analysis 1 $::flow_shift_held
  puts [format "flow_shift_check: %d of %d registers clocked, %d on scan_clk, scan_clk mean %.1f ps;\
    with the controls free %d on scan_clk, mean %.1f ps" $clocked $registers $scan $mean $free_scan $free_mean]
  if {$clocked != $registers || $scan != $free_scan || abs($mean - $free_mean) > 0.5} {
    error "flow_shift_check: the shift session's clocks differ from sign-off's"
  }
  return [format "registers %d clocked %d scan %d mean %.1f" $registers $clocked $scan $mean]
}
