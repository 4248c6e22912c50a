# Twinberry-L0P constraints

source /opt/signoff/sdc.tcl
source [file join $sdc_dir scan_chains.tcl]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set shift [expr {$mode eq "scan_shift"}]
set rate [expr {$mode eq "func_g5" ? "g5" : "g6"}]

# Port clocks
# Periods are kept by name, because OpenSTA gives a generated clock its period only at the
# first timing update, after this file is read. The table is global, since port_budget
# reads it and the flow sources this file inside a procedure.
global periods
set periods [dict create pclk_g6 1000 pclk_g5 2000 apb_clk 5000 scan_clk 10000]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}

# Mux inputs
# Each lane mux gates pclk_g6, pclk_g5 and scan_clk with ICGs and joins them in an OR3.
# Before the tree, and in shift, an input that the mode does not use is excluded by holding
# its gate's enable at 0. After the tree the clock groups below exclude it, since a held
# enable would leave that rate's generated clock without a path from its master. No enable
# is ever held at 1, because OpenSTA passes no edge through such a gate.
set generated [expr {$tree_built && !$shift}]
set idle_inputs [expr {$shift ? {g6 g5} : ($rate eq "g6" ? "g5" : "g6")}]
if {!$generated} {
  foreach side {tx rx} {
    foreach input $idle_inputs {
      set_case_analysis 0 [get_pins u_${side}_clock_mux?u_gate_$input/ENA]
    }
  }
}

# Lane clocks
# Each mux output carries a generated clock of each rate, and each forwarded clock port one
# more with the mux output as master. They are created once the tree is built, because two
# generated clocks on one pin stop the tree builder (CTS-0114). Until then the port clock of
# the rate passes through the muxes. In shift the muxes pass scan_clk alone.
set lane_clocks {pclk_g6 pclk_g5}
set tx_lane_clock pclk_$rate
set rx_lane_clock pclk_$rate
if {$generated} {
  foreach side {tx rx} {
    set join [get_cells -filter "ref_name =~ OR3*" u_${side}_clock_mux?*]
    set root [get_pins -of_objects $join -filter "direction == output"]
    foreach input {g6 g5} {
      create_generated_clock -name ${side}_lclk_$input -source [get_ports pclk_$input] \
        -master_clock pclk_$input -divide_by 1 -add $root
      create_generated_clock -name fl_${side}_clk_$input -source $root \
        -master_clock ${side}_lclk_$input -divide_by 1 -add [get_ports fl_${side}_clk]
      lappend lane_clocks ${side}_lclk_$input
      dict set periods ${side}_lclk_$input [dict get $periods pclk_$input]
      dict set periods fl_${side}_clk_$input [dict get $periods pclk_$input]
    }

    # In the flow scan_clk passes the muxes as a clock of its own too, since a clock created
    # on the mux output stops the others there; the shift paths into the lane registers are
    # then timed, and their hold is repaired
    if {$mode eq "flow"} {
      create_generated_clock -name ${side}_lclk_scan -source [get_ports scan_clk] \
        -master_clock scan_clk -divide_by 1 -add $root
      create_generated_clock -name fl_${side}_clk_scan -source $root \
        -master_clock ${side}_lclk_scan -divide_by 1 -add [get_ports fl_${side}_clk]
      dict set periods ${side}_lclk_scan [dict get $periods scan_clk]
      dict set periods fl_${side}_clk_scan [dict get $periods scan_clk]
    }
  }

  # The two rates never share a mux output, so their clocks are physically exclusive
  set_clock_groups -physically_exclusive \
    -group [get_clocks {tx_lclk_g6 rx_lclk_g6 fl_tx_clk_g6 fl_rx_clk_g6}] \
    -group [get_clocks {tx_lclk_g5 rx_lclk_g5 fl_tx_clk_g5 fl_rx_clk_g5}]
  set tx_lane_clock tx_lclk_$rate
  set rx_lane_clock rx_lclk_$rate
}

# The forwarded clocks carry scan_clk in shift. They are clocks there as in the functional
# modes, so the flit layer's data is timed against them and they have no budget of their own.
if {$shift} {
  foreach side {tx rx} {
    set join [get_cells -filter "ref_name =~ OR3*" u_${side}_clock_mux?*]
    create_generated_clock -name fl_${side}_clk_scan -source [get_pins -of_objects $join -filter "direction == output"] \
      -master_clock scan_clk -divide_by 1 [get_ports fl_${side}_clk]
    dict set periods fl_${side}_clk_scan [dict get $periods scan_clk]
  }
}

# Uncertainty: 3% of the period for setup, 10 ps for hold
dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Test controls
# Sign-off holds them in each mode. The flow leaves them free, so that it also times and
# repairs the shift paths, and the muxes then pass either scan_clk or the functional clocks.
if {$mode eq "flow"} {
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  set_clock_groups -physically_exclusive -group [get_clocks [lsearch -all -inline $clock_names *scan*]] \
    -group [get_clocks [lsearch -all -inline -not $clock_names *scan*]]
} elseif {$shift && [info commands flow_shift_controls] ne ""} {
  # The flow's shift sessions hold the controls' loads instead (flow/shift_controls.tcl says why)
  flow_shift_controls
} else {
  set_case_analysis $shift [get_ports {test_mode scan_en}]
}

# On-chip variation: 5% on cells and nets, 10% on the macros, whose kit view is typical only
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
foreach macro {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets in percent of the clock period. PIPE ports count from the edge at the pins,
# the others from the mean clock arrival at their registers. A budget on a second clock of
# the same port is added to the first.
proc port_budget {direction clock against min_pct max_pct ports {add 0}} {
  set period [dict get $::periods $clock]
  set reference [expr {$against eq "pin" ? [list -clock $clock] : [at_mean_arrival $clock]}]
  if {$add} {
    lappend reference -add_delay
  }
  set_${direction}_delay {*}$reference -min [expr {$min_pct * $period / 100.0}] $ports
  set_${direction}_delay {*}$reference -max [expr {$max_pct * $period / 100.0}] $ports
}

if {!$shift} {
  # Flit layer
  port_budget input $tx_lane_clock mean 0 40 [get_ports {fl_tx_data* fl_tx_valid fl_tx_backlog*}]
  port_budget output $tx_lane_clock mean 0 40 [get_ports fl_tx_ready]
  port_budget input $rx_lane_clock mean 0 40 [get_ports {fl_rx_ready fl_ack_*}]
  port_budget output $rx_lane_clock mean 0 40 [get_ports {fl_rx_data* fl_rx_valid}]

  # PIPE: RX data valid 30% to 45% after the edge, TX data due 40% before it
  # The PHY's window is at the lane-clock edge at the block's pins, so both directions count
  # from the PHY clock of the rate at its port, not from the generated clock at the mux
  # output, which is the pin buffer and the mux (about 98 ps at SS) later.
  set pipe_inputs [get_ports pipe_rx_*]
  set pipe_outputs [get_ports {pipe_tx_* pipe_rate pipe_power_down*}]
  port_budget input pclk_$rate pin 30 45 $pipe_inputs
  port_budget output pclk_$rate pin 0 40 $pipe_outputs

  # The lane registers also carry the generated clocks of the other rate, which this mode's
  # mux select never lets run. Against this rate's PHY clock their edges would be timed as a
  # synchronous crossing (at Gen5, a 900 ps input delay against a 1 ns Gen6 capture), so
  # paths between the two are held to one Gen5 period, as a crossing, with no hold check.
  # Every such path is timed as a synchronous one in the other mode. OpenSTA times these
  # paths through a logically exclusive clock group (a Gen6 register to a pipe_tx_ output
  # read -340 ps at SS in func_g5 on full-11's global routes), a false path leaves them
  # without the bound that a crossing needs, and one that named the 1,100 PIPE ports made
  # each later mean-arrival budget about seven times slower to compute.
  if {$generated} {
    set idle_lane_clocks [get_clocks "tx_lclk_$idle_inputs rx_lclk_$idle_inputs"]
    set rate_clock [get_clocks pclk_$rate]
    set_max_delay [dict get $periods pclk_g5] -ignore_clock_latency -from $rate_clock -to $idle_lane_clocks
    set_max_delay [dict get $periods pclk_g5] -ignore_clock_latency -from $idle_lane_clocks -to $rate_clock
    set_false_path -hold -from $rate_clock -to $idle_lane_clocks
    set_false_path -hold -from $idle_lane_clocks -to $rate_clock
  }

  # pipe_phy_status is caught on pclk_g6 at either rate, by a register on the lane tree. The
  # register stays on pclk_g6 in shift as well and is on no scan chain.
  port_budget input pclk_g6 pin 30 45 [get_ports pipe_phy_status]

  # APB
  port_budget input apb_clk mean 0 40 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
  port_budget output apb_clk mean 0 40 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
}
if {$shift} {
  # Shift: every data port at 40% of the scan period, on the tester's side.
  # The flow takes these from other references (below). Taken from scan_clk's own mean in the
  # flow, they found 11,078 hold ends at its tree, and after 35 minutes the worst (-197 ps, a
  # pipe_rx_ input) had not moved in 400 iterations.
  port_budget input scan_clk mean 0 40 [get_ports {fl_tx_data* fl_tx_valid fl_tx_backlog* fl_rx_ready fl_ack_*}]
  port_budget input scan_clk mean 0 40 [get_ports {pipe_rx_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
  port_budget output scan_clk mean 0 40 [get_ports {fl_tx_ready fl_rx_data* fl_rx_valid}]
  port_budget output scan_clk mean 0 40 [get_ports {pipe_tx_* pipe_rate pipe_power_down*}]
  port_budget output scan_clk mean 0 40 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

  # pclk_g6 reaches its registers at two arrivals, the mux handshake flops by the root and
  # the catch register with the lane registers, so no register lies near the mean to serve
  # as the reference pin: this budget counts from the mean's value instead
  set phy_status_mean [mean_clock_arrival pclk_g6]
  set_input_delay -clock pclk_g6 -min $phy_status_mean [get_ports pipe_phy_status]
  set_input_delay -clock pclk_g6 -max [expr {$phy_status_mean + 0.4 * [dict get $periods pclk_g6]}] \
    [get_ports pipe_phy_status]
}

# Shift budgets in the flow
# In shift the data ports count from the mean scan_clk arrival over every register. In the
# flow, after its tree, the lane registers hang on the generated scan clocks of the muxes and
# scan_clk clocks only the sequencer, so the flow finds that mean over all three clocks and
# counts from the register nearest it, as shift does. Offsets from each group's own mean
# missed it in full-5: the RX lane registers lay 43 ps after it at SS, not the 25 ps
# allowed, and 7 scan inputs failed shift hold by up to 27.0 ps.
proc shift_reference {} {
  ::clock_arrival::measure scan_clk
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  foreach clock {scan_clk rx_lclk_scan tx_lclk_scan} {
    if {![dict exists $latencies $clock]} {
      error "shift_reference: $clock reaches no register"
    }
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # Take the rising register nearest the mean at every corner
  set best ""
  foreach clock {scan_clk rx_lclk_scan tx_lclk_scan} {
    dict for {pin corners} [dict get $latencies $clock] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} {
        continue
      }
      set off 0
      dict for {corner time} [dict get $rising $clock] {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      if {$best eq "" || $off < $best_off} {
        set best [list -clock $clock -reference_pin $pin]
        set best_off $off
      }
    }
  }
  if {$best eq ""} {
    error "shift_reference: no register rises near the mean scan clock arrival"
  }
  puts "shift_reference: [sta::get_full_name [lindex $best 3]] on [lindex $best 1],\
    [format %.1f [sta::time_sta_ui $best_off]] ps from the mean"
  return $best
}

# Apply a shift budget from the reference with an offset in ps
proc shift_budget {direction reference offset ports} {
  set period [dict get $::periods scan_clk]
  set_${direction}_delay {*}$reference -add_delay -min $offset $ports
  set_${direction}_delay {*}$reference -add_delay -max [expr {$offset + 0.4 * $period}] $ports
}

if {$mode eq "flow" && $tree_built} {
  set shift_from [shift_reference]
  shift_budget input $shift_from 0 [get_ports {pipe_rx_* fl_rx_ready fl_ack_*}]
  shift_budget input $shift_from 0 [get_ports {fl_tx_data* fl_tx_valid fl_tx_backlog*}]
  port_budget output scan_clk mean -1 40 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}] 1

  # Shift counts pipe_phy_status from pclk_g6's mean arrival, which lies by the root with the
  # mux handshake flops, while its catch register hangs with the lane registers 199 ps later
  # at SS (third full pass). The flow therefore counts it from the catch register's own clock
  # pin, from 200 ps before it to 200 ps after it, so that hold repair puts that delay on the
  # path. OpenSTA keeps one input delay a clock edge on a port, so the reference pin takes
  # both bounds and replaces the functional budget, which both bounds cover at SS.
  set phy_status_catch [get_pins -of_objects [get_cells u_link_ctrl.u_phy_status_catch.seen*] \
    -filter "direction == input && is_clock"]
  set_input_delay -clock pclk_g6 -reference_pin $phy_status_catch -min -200 [get_ports pipe_phy_status]
  set_input_delay -clock pclk_g6 -reference_pin $phy_status_catch -max 200 [get_ports pipe_phy_status]
}

# Scan ports
# In the functional modes a chain's ports carry its first and last flop, so they are timed on
# the clock of the chain's domain (sdc/scan_chains.tcl). Elsewhere they are on scan_clk.
# The flow takes both, so that it repairs the hold of either.
if {$mode in {func_g6 func_g5 flow}} {
  set domain_clocks [dict create apb apb_clk tx $tx_lane_clock rx $rx_lane_clock]
  for {set chain 0} {$chain < [llength $scan_chain_domains]} {incr chain} {
    set clock [dict get $domain_clocks [lindex $scan_chain_domains $chain]]
    port_budget input $clock mean 0 40 [get_ports "scan_in\[$chain\]"]
    port_budget output $clock mean 0 40 [get_ports "scan_out\[$chain\]"]
  }
}
if {$mode ni {func_g6 func_g5}} {
  set add [expr {$mode eq "flow"}]
  if {$mode eq "flow" && $tree_built} {
    # The scan inputs of the lane chains count from the shift reference too, 25 ps early.
    # Their hold fell by up to 20 ps from the global routes to the routed wires in full-5,
    # against the 10 ps of the repair margin. The sequencer's chains keep scan_clk's own
    # mean, 59 to 90 ps before the reference.
    for {set chain 0} {$chain < [llength $scan_chain_domains]} {incr chain} {
      set port [get_ports "scan_in\[$chain\]"]
      if {[lindex $scan_chain_domains $chain] eq "apb"} {
        port_budget input scan_clk mean 0 40 $port 1
      } else {
        shift_budget input $shift_from -25 $port
      }
    }
  } else {
    port_budget input scan_clk mean 0 40 [get_ports scan_in*] $add
  }
  port_budget output scan_clk mean [expr {$add ? -1 : 0}] 40 [get_ports scan_out*] $add
}
if {$mode eq "flow"} {
  port_budget input scan_clk mean 0 40 [get_ports {scan_en test_mode}]
}

# Crossings
set sequencer_clock [get_clocks [expr {$shift ? "scan_clk" : "apb_clk"}]]

# Every crossing between the sequencer and the lane clocks passes a synchronizer, or a bus held
# stable while its toggle is synchronized, so it is bounded to one Gen6 lane period
set_max_delay 1000 -ignore_clock_latency -from $sequencer_clock -to [get_clocks $lane_clocks]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $lane_clocks] -to $sequencer_clock

# A synchronizer has no hold relation between its clocks
set_false_path -hold -from $sequencer_clock -to [get_clocks $lane_clocks]
set_false_path -hold -from [get_clocks $lane_clocks] -to $sequencer_clock

# The resets are asynchronous and synchronized in every domain, so they get the same bound to
# the registers. In shift they also reach outputs through the scan bypass, which is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n apb_rst_n}] -to [all_registers -data_pins]

# A reset synchronizer has no hold relation with the outside
set_false_path -hold -from [get_ports {link_rst_n apb_rst_n}]
