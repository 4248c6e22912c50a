# Clock tree completion and repair

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CLKBUF* $master]}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the nets of a tree that drive register clock pins, walking down through buffers.
# Clock gates end the walk, so the macros join only ungated branches.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match *DF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

set block [ord::get_db_block]

# Hang each macro clock pin on the leaf net of the nearest register of its own tree
dict for {name root_name} $::macro_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $root_name]] {
    lassign $leaf net registers
    foreach register $registers {
      lassign [pin_centre $register] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for $name"
  }
  $pin connect $best
  puts "cts: $name clk joined to [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um from its nearest register"
}

# Hang the lane mux control registers on their gates' clock pin nets
dict for {name gate} $::mux_register_gates {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $net
}
puts "cts: [dict size $::mux_register_gates] mux control registers joined to their gates' clock nets"

# Drive the forwarded clocks from the mux outputs
# Each port's buffer is moved beside its mux and made strong enough for the wire across the
# block; detailed placement below legalizes it.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {name mux} $::forwarded_buffers {
  set buffer [$block findInst $name]
  set join [$block findInst $mux.u_join]
  $buffer swapMaster $strong
  $buffer setLocation {*}[$join getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$join findITerm Y] getNet]
  puts "cts: $name drives its forwarded clock from beside $mux"
}

# Read the constraints again with the tree built
# The generated lane clocks on the mux outputs are created only now (CTS-0114). The enables
# held at 0 before the tree are released first, since the clock groups exclude the idle rate
# from here on, and a held enable would leave its generated clock without a path.
unset_case_analysis [get_pins {u_tx_clock_mux?u_gate_g5/ENA u_rx_clock_mux?u_gate_g5/ENA}]
set ::clock_tree_built 1
source $::env(TWINBERRY_SDC_DIR)/flow.sdc

# Restate the exclusion of the scan clocks (scan_clk and its copies through the muxes) from
# the functional clocks as false paths
# Once the ports are timed against a reference pin, OpenSTA times scan_en and the other scan
# ports into the generated lane clocks (-4.2 ns at SS) despite the clock group. Both are
# shift-only paths, which the scan clocks time among themselves.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set scan_clocks [lsearch -all -inline $clock_names *scan*]
set functional_clocks [lsearch -all -inline -not $clock_names *scan*]
set_false_path -from [get_clocks $scan_clocks] -to [get_clocks $functional_clocks]
set_false_path -from [get_clocks $functional_clocks] -to [get_clocks $scan_clocks]

# Repair setup and hold on the built tree
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
