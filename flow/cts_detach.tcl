# Clock sinks kept off the tree builder

# Estimate clock wires on M5
# The platform's clock resistance of 51 ohm/um is that of the lower layers, and the tree is
# routed on M4 to M7, so its insertion would be overestimated.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the macro clock pins off their nets
# The tree builder would otherwise put the seven macros on a tree of their own, clocked well
# before the registers that they talk to. cts_repair.tcl joins them to the register tree.
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  $pin disconnect
  puts "cts: [$inst getName] clk taken off [$net getName]"
}

# Take the lane mux control registers off the PHY clocks
# They talk only to each other and to the enables of their own mux's gates. Left on the
# nets, they were balanced against the lane trees behind the mux with 20 delay buffers,
# which clocked their synchronizers 400 ps late. cts_repair.tcl hangs them on the clock
# pin net of the gate that their own PHY clock drives.
set ::mux_register_gates {}

# Synthesis merges equal registers, so a synchronizer stage of a mux can also serve a reset
# synchronizer of the lane logic. A register whose fanout reaches, through any logic, a
# register beyond the two muxes on its own PHY clock stays on the balanced tree. Loads in
# other domains, such as the APB synchronizers of the mux status, don't count.
proc feeds_own_clock {inst pattern} {
  set clock [[$inst findITerm CLK] getNet]
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 500} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      set name [[$cell getMaster] getName]
      if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
        if {![string match $pattern [$cell getName]] && [[$cell findITerm CLK] getNet] eq $clock} {
          return 1
        }
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

foreach mux {u_tx_clock_mux u_rx_clock_mux} {
  set gates {}
  foreach gate {u_gate_g6 u_gate_g5} {
    set inst [$block findInst $mux.$gate]
    if {$inst eq "NULL"} {
      error "cts: no instance $mux.$gate"
    }
    dict set gates [[[$inst findITerm CLK] getNet] getName] $mux.$gate
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $mux.* [$inst getName]]} continue
    if {![string match *DFF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $gates [$net getName]]} {
      error "cts: [$inst getName] is not clocked like a gate of $mux"
    }
    if {[feeds_own_clock $inst {u_[tr]x_clock_mux.*}]} {
      puts "cts: [$inst getName] also feeds lane logic on its clock and stays on the tree"
      continue
    }
    dict set ::mux_register_gates [$inst getName] [dict get $gates [$net getName]]
    $pin disconnect
    incr count
  }
  if {$count == 0} {
    error "cts: no control registers found in $mux"
  }
  puts "cts: $count control registers of $mux taken off the PHY clocks"
}

# Take the forwarded clocks off the lane trees
# Each port has an output buffer on its mux output net, and the tree builder would clock it
# with the registers, so that the clock left the block at their mean arrival and the flit
# layer's own tree made it late. cts_repair.tcl joins each buffer to the mux output again,
# beside the mux, so that the clock leaves early by the insertion the flit layer needs.
set ::forwarded_buffers {}
foreach {port mux} {fl_tx_clk u_tx_clock_mux fl_rx_clk u_rx_clock_mux} {
  set root [[[$block findInst $mux.u_join] findITerm Y] getNet]
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer findITerm A] getNet] ne $root} {
    error "cts: $port is not driven by a buffer on the $mux output"
  }
  [$buffer findITerm A] disconnect
  dict set ::forwarded_buffers [$buffer getName] $mux
  puts "cts: $port buffer [$buffer getName] taken off [$root getName]"
}
