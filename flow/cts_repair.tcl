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

# Clock each macro from the net above the leaf of the nearest register of its own tree
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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
  set microns [expr {$best_distance / double([$block getDbUnitsPerMicron])}]

  # Give each macro a clock buffer of its own beside its pin, driven from the net above its
  # leaf. Hung on the leaf itself, the pins of both instruction macros, 39 and 42 um away,
  # slowed that leaf's registers to 78.9 ps of clock slew at TT, and the replay macros were
  # clocked 25 to 35 ps after the mean of the TX registers (third full pass). With the 50 ps
  # hold of every macro input, that cost 6,319 hold buffers, most of them on the write data
  # straight from the fl_tx_data pins. One level up, the replay clock pins are expected 15 to
  # 25 ps before that mean at SS, inside the 50 ps that the port registers keep from it.
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![is_buffer $leaf_driver]} {
    error "cts: the leaf [$best getName] chosen for $name has no buffer driving it"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set stem [string map {\\ {} [ _ ] _} $name]
  set buffer [odb::dbInst_create $block $macro_buffer ${stem}_clkbuf]
  set net [odb::dbNet_create $block ${stem}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clk driven by [$buffer getName] from [$parent getName], beside the pin ($microns um from its nearest register)"
}

# Hang the lane mux control registers on their gates' clock pin nets
dict for {name gate} $::mux_register_gates {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $net
}
puts "cts: [dict size $::mux_register_gates] mux control registers joined to their gates' clock nets"

# Drive the forwarded clocks from the mux outputs
# Each port's buffer is moved beside its mux and made strong enough for the wire across the
# block; detailed placement below legalizes it. The TX buffer is LVT: with SLVT, fl_tx_clk
# left the block 2 ps too early at FF for the flit layer's TX tree target (window from 46.2
# ps against 46 in the closure run, 43.9 with LVT on the same routed block).
set strong [dict create u_tx_clock_mux [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  u_rx_clock_mux [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]]
dict for {name mux} $::forwarded_buffers {
  set buffer [$block findInst $name]
  set join [$block findInst $mux.u_join]
  $buffer swapMaster [dict get $strong $mux]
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

# Legalize the moved and added buffers
# Setup and hold are repaired after this session, one corner a session (flow/cts_timing.tcl).
detailed_placement
check_placement -verbose
