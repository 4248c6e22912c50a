# Pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Regions from the west edge of the core: sequencer 50 um, RX 90 um, TX the rest
set rx_left [expr {$core_left + 50.0}]
set tx_left [expr {$core_left + 140.0}]

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc pin_group {edge from to names} {
  puts "pins: [llength $names] on $edge from [format %.2f $from] to [format %.2f $to] um, [lindex $names 0] first"
  set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# Lane clocks enter between the PIPE groups, so both muxes sit within a few um of them
pin_group bottom [expr {$tx_left - 2.0}] [expr {$tx_left + 2.0}] {pclk_g6 pclk_g5}

# PIPE receive, lane 0 at the west end
set lane_width [expr {($tx_left - 4.0 - $rx_left) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [bits pipe_rx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend names "pipe_rx_data_valid\[$lane\]" "pipe_rx_start_block\[$lane\]"
  lappend names {*}[bits pipe_rx_sync_header [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend names "pipe_rx_elec_idle\[$lane\]"
  set from [expr {$rx_left + $lane * $lane_width}]
  pin_group bottom $from [expr {$from + $lane_width}] $names
}

# PIPE transmit, rate and PHY status at the west end beside the TX mux
pin_group bottom [expr {$tx_left + 2.0}] [expr {$tx_left + 4.0}] {pipe_rate pipe_phy_status}
set lane_width [expr {($core_right - 2.0 - ($tx_left + 4.0)) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [bits pipe_tx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend names "pipe_tx_data_valid\[$lane\]" "pipe_tx_start_block\[$lane\]"
  lappend names {*}[bits pipe_tx_sync_header [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend names "pipe_tx_elec_idle\[$lane\]"
  lappend names {*}[bits pipe_power_down [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  set from [expr {$tx_left + 4.0 + $lane * $lane_width}]
  pin_group bottom $from [expr {$from + $lane_width}] $names
}

# Flit layer receive over the RX region
set slice_width [expr {($tx_left - 10.0 - $rx_left) / 8.0}]
for {set slice 0} {$slice < 8} {incr slice} {
  set names [bits fl_rx_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
  if {$slice == 7} {
    lappend names fl_rx_valid fl_rx_ready
  }
  set from [expr {$rx_left + $slice * $slice_width}]
  pin_group top $from [expr {$from + $slice_width}] $names
}

# Acknowledgements and forwarded clocks between the RX and TX groups
set names [list fl_rx_clk fl_ack_valid fl_ack_nak {*}[bits fl_ack_seq 0 9] fl_tx_clk]
pin_group top [expr {$tx_left - 10.0}] [expr {$tx_left - 1.0}] $names

# Flit layer transmit: each 128-bit quarter above its replay macro
set names [list fl_tx_valid fl_tx_ready {*}[bits fl_tx_backlog 0 7]]
pin_group top [expr {$tx_left}] [expr {$tx_left + 4.0}] $names
set quarter_width [expr {($core_right - 2.0 - ($tx_left + 4.0)) / 4.0}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set from [expr {$tx_left + 4.0 + $quarter * $quarter_width}]
  for {set half 0} {$half < 2} {incr half} {
    set first [expr {128 * $quarter + 64 * $half}]
    set start [expr {$from + $half * $quarter_width / 2.0}]
    pin_group top $start [expr {$start + $quarter_width / 2.0}] [bits fl_tx_data $first [expr {$first + 63}]]
  }
}

# Scan and test on the west edge, south of the APB
set names [list test_mode scan_en scan_clk]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_group left [expr {$core_bottom + 4.0}] [expr {$core_bottom + 24.0}] $names

# APB and resets on the west edge, below the sequencer macros
set names [list link_rst_n apb_rst_n apb_clk apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_irq]
lappend names {*}[bits apb_paddr 0 15] {*}[bits apb_pwdata 0 31] {*}[bits apb_prdata 0 31]
pin_group left [expr {$core_bottom + 28.0}] [expr {$core_bottom + 76.0}] $names

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}
