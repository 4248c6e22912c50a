# Floorplan and scan check

read_db $::env(CHECK_ODB)
source [file join $::env(PROJECT_DIR) flow scan.tcl]
source [file join $::env(PROJECT_DIR) sdc scan_chains.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin] && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]}]
}

proc result {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: $name: $detail: pass"
  } else {
    incr failed
    puts "check_floorplan: $name: $detail: FAIL"
  }
}

# Utilization: standard cells with taps, without fill, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core; 48%% to 52%%)" \
  $utilization $cell_area $macro_area $core_area]
# The specification holds utilization at placement. On a later database (CHECK_LATER=1) the
# figure is printed and not judged, since the tree, repair and hold buffers add to it.
if {[info exists ::env(CHECK_LATER)] && $::env(CHECK_LATER)} {
  puts "check_floorplan: utilization: $utilization_text: not judged after placement"
} else {
  result utilization [expr {abs($utilization - 50.0) <= 2.0}] $utilization_text
}

# Outline: 2:1, long edges north and south
set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - 2.0) < 0.05}] [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# Macros: orientation and lower-left corner, west to east. The replay macros stand in two
# facing pairs around 15.012 um channels, 10.044 um apart, flush east and 12.15 um below the
# north edge. The sequencer macros stand in the north-west corner, one M4 pitch below the edge,
# the first two facing across 10.044 um. Every macro lies inside the core.
set left [um [$core xMin]]
set right [um [$core xMax]]
set top [um [$core yMax]]
set replay_x [expr {$right - 2 * 16.72 - 15.012}]
set replay_x [list [expr {$replay_x - 10.044 - 2 * 16.72 - 15.012}] $replay_x]
set replay_y [expr {$top - 12.15 - 84.0}]
set sequencer_y [expr {$top - 42.0 - 0.048}]
set expected [dict create]
foreach pair_x $replay_x {
  dict lappend expected fakeram_256x128 [list MY $pair_x $replay_y] [list R0 [expr {$pair_x + 16.72 + 15.012}] $replay_y]
}
dict set expected fakeram7_256x32 [list [list MY $left $sequencer_y] \
  [list R0 [expr {$left + 8.36 + 10.044}] $sequencer_y] [list MY [expr {$left + 2 * 8.36 + 10.044}] $sequencer_y]]
dict for {master_name places} $expected {
  set keyed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
  }
  set found [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  result "macro count $master_name" [expr {[llength $found] == [llength $places]}] "[llength $found] of [llength $places]"
  foreach inst $found place $places {
    if {$inst eq "" || $place eq ""} continue
    lassign $place orientation x y
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orientation && abs([um [$box xMin]] - $x) < 0.1 && abs([um [$box yMin]] - $y) < 0.1}]
    set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER} && [inside $box $core]}]
    result "macro [$inst getName]" $ok [format "%s at (%.3f, %.3f), %s, expected %s at (%.3f, %.3f)" \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus] $orientation $x $y]
  }
}

# Keep-outs: no standard cell within 2 um of a macro
set keep_out [expr {2.0 * $dbu - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keep_out && [$box xMin] < [$halo xMax] + $keep_out &&
        [$box yMax] > [$halo yMin] - $keep_out && [$box yMin] < [$halo yMax] + $keep_out} {
      lappend intruders [$inst getName]
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 2]"

# Pin sides and spans, in um along the edge: the sequencer takes 50 um of the core from
# the west, RX the next 90 um, TX the rest, and the pclk pins sit at the RX and TX boundary
set bottom [um [$core yMin]]
set rx [expr {$left + 50.0}]
set tx [expr {$left + 140.0}]
set pin_rules [list \
  {fl_ack_* fl_rx_clk fl_tx_clk} top [expr {$tx - 10.0}] [expr {$tx - 1.0}] \
  {fl_rx_*} top $rx [expr {$tx - 10.0}] \
  {fl_tx_valid fl_tx_ready fl_tx_backlog*} top $tx [expr {$tx + 4.0}] \
  {fl_tx_data*} top [expr {$tx + 4.0}] [expr {$right - 2.0}] \
  {pipe_rx_*} bottom $rx [expr {$tx - 4.0}] \
  {pclk_g6 pclk_g5} bottom [expr {$tx - 2.0}] [expr {$tx + 2.0}] \
  {pipe_rate pipe_phy_status} bottom [expr {$tx + 2.0}] [expr {$tx + 4.0}] \
  {pipe_tx_* pipe_power_down*} bottom [expr {$tx + 4.0}] [expr {$right - 2.0}] \
  {scan_* test_mode} left [expr {$bottom + 4.0}] [expr {$bottom + 24.0}] \
  {apb_* link_rst_n} left [expr {$bottom + 28.0}] [expr {$bottom + 76.0}]]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns edge low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $rule eq ""} {
        set rule [list $edge $low $high]
      }
    }
  }
  lassign $rule edge low high
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    top {set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}]}
    bottom {set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}]}
    left {set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}]}
    default {set ok 0}
  }
  incr checked
  if {!$ok} {
    lappend misplaced [format "%s (%.2f, %.2f)" $name $x $y]
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $checked pins off their edge or span [lrange $misplaced 0 2]"

# Clock muxes: gate cells fixed in the third row beside the pclk pins
set loose {}
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_[tr]x_clock_mux?u_*} [$inst getName]]} continue
  if {[string match *DFF* [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  incr count
  set box [$inst getBBox]
  set near [expr {abs([um [$box xMin]] - $tx) < 15.0 && [um [$box yMin]] < $bottom + 1.0}]
  if {[$inst getPlacementStatus] ne "FIRM" || !$near} {
    lappend loose [$inst getName]
  }
}
result "clock muxes" [expr {$count == 8 && [llength $loose] == 0}] "$count gate cells, [llength $loose] loose or away from the pclk pins [lrange $loose 0 2]"

# Routing layers: the flow's settings, and nothing but supply on M8 and M9
set settings [read [open [file join $::env(PROJECT_DIR) flow config.mk]]]
set layers_ok [expr {[regexp {MIN_ROUTING_LAYER = M2\n} $settings] && [regexp {MAX_ROUTING_LAYER = M7\n} $settings]}]
result "routing layers" $layers_ok "signals M2 to M7 in flow/config.mk"
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend upper [$net getName]
        }
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result "upper layers" [expr {[llength $upper] == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "[llength $upper] signal shapes on M8 or M9, supply on [lsort [dict keys $supply_layers]]"

# M7 reservation: every third track blocked over the whole die, and no supply shape on one
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
set extra [dict size $blocked]
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set reserved [expr {$index % 3 == 2}]
  set x [lindex $tracks $index]
  if {$reserved && ![dict exists $blocked $x]} {
    incr missing
  }
  if {$reserved && [dict exists $blocked $x]} {
    incr extra -1
  }
}
set clash 0
set half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved_x {}
for {set index 2} {$index < [llength $tracks]} {incr index 3} {
  lappend reserved_x [lindex $tracks $index]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            lappend spans [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
      foreach span $spans {
        lassign $span low high
        foreach x $reserved_x {
          if {$low < $x + $half && $high > $x - $half} {
            incr clash
          }
        }
      }
    }
  }
}
result "m7 reservation" [expr {$missing == 0 && $extra == 0 && $clash == 0}] \
  "[dict size $blocked] of [llength $tracks] tracks blocked, $missing reserved tracks open, $extra others blocked, $clash supply shapes on or beside them"

# Scan chains: 16 chains from scan_in to scan_out, each in one clock domain, flops only once.
# Repair may have put buffers or the kit's hold cells (HB*, pins A and Y) on any scan net, so
# nets are followed through both.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffered_ports {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend ports {*}[buffered_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}

proc source_port {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set on_chain [dict create]
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < [llength $scan_chain_domains]} {incr chain} {
  set domain [lindex $scan_chain_domains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && "scan_out\[$chain\]" ni [buffered_ports $net]} {
    set next ""
    foreach iterm [buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      lappend chain_errors "chain $chain breaks after $length flops"
      break
    }
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      lappend chain_errors "$name twice"
      break
    }
    dict set on_chain $name $chain
    if {[clock_domain [$next findITerm CLK]] ne $domain} {
      lappend chain_errors "$name in chain $chain is outside the $domain domain"
    }
    if {[source_port [[$next findITerm SE] getNet]] ne "scan_en"} {
      lappend chain_errors "$name has SE off scan_en"
    }
    if {[string match *sync_first* $name] || [string match {u_[tr]x_clock_mux?*} $name]} {
      lappend chain_errors "$name must stay off the chains"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set orphans 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr orphans
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
result "scan chains" [expr {[llength $chain_errors] == 0 && $orphans == 0 && $shortest > 0}] \
  "[llength $lengths] chains, [dict size $on_chain] flops, $orphans scan flops on none [lrange $chain_errors 0 2]"

# Find the least longest chain that the chain count allows
# No chain leaves its clock domain, so the bound is the least length L for which the
# domains need no more chains in all, at ceil(flops / L) chains each, than there are.
set domain_flops [dict create]
foreach domain $scan_chain_domains length $lengths {
  dict incr domain_flops $domain $length
}
set bound [expr {max(1, int(ceil([tcl::mathop::+ {*}$lengths] / double([llength $lengths]))))}]
while {[tcl::mathop::+ {*}[lmap {domain flops} $domain_flops {expr {($flops + $bound - 1) / $bound}}]] > [llength $lengths]} {
  incr bound
}
result "scan balance" [expr {$shortest > 0 && $longest <= $bound}] \
  [format "lengths %d to %d, mean %.1f, longest at most %d (the least that %d chains within the domains allow)" \
     $shortest $longest $mean $bound [llength $lengths]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
