# Clock tree report

set project [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CLOCK_REPORT_ODB)
set work $::env(CLOCK_REPORT_WORK)
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set step [expr {[info exists ::env(CLOCK_REPORT_STEP)] ? $::env(CLOCK_REPORT_STEP) : "report"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc note {text} {
  puts "clock_report: $text"
}

proc stop {text} {
  puts "clock_report: ERROR: $text"
  exit 2
}

# Read the database
if {![file exists $odb]} {
  stop "no database $odb"
}
suppress_message STA 1212
read_db $odb
set block [ord::get_db_block]

# Find out whether the database is routed
proc detail_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extract a routed database with the kit's rules
# The kit has one set of rules, so every corner reads the same SPEF. The extractor leaves a
# capacitance file in the working folder, so it runs in the report's own folder.
proc extract {spef} {
  global platform work
  cd $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Extract once for all sessions of the report
if {$step eq "extract"} {
  if {![detail_routed $block]} {
    note "[file tail $odb] has no detailed routing, nothing to extract"
    exit 0
  }
  extract $spef
  note "extracted [file tail $odb] to $spef"
  exit 0
}

set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set rate [dict get {func_g6 g6 func_g5 g5} $mode]

# Read the flow's Liberty for one corner
# A session holds one corner only, because OpenSTA mixes the corners' latencies in the
# source latency of a generated clock when several are loaded.
set tag [dict get {slow SS fast FF typ TT} $corner]
if {![info exists ::env(CLOCK_REPORT_LIBS)] || ![llength $::env(CLOCK_REPORT_LIBS)]} {
  stop "no Liberty files given for the $corner corner"
}
foreach library $::env(CLOCK_REPORT_LIBS) {
  if {![file exists $library]} {
    stop "no Liberty file $library"
  }
  read_liberty $library
}

# Check that every cell with signal pins has a timing model
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
  set signals [lsearch -all -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
  if {[llength $signals] && ![llength [get_lib_cells -quiet */$name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "no $corner Liberty for [join $missing {, }]"
}

# Check that the clock tree is built
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  stop "[file tail $odb] has no clock tree buffers"
}
note "[file tail $odb], $corner corner ($tag), mode $mode, $tree_buffers clock tree buffers"

# Read the mode's constraints with the tree built
# The constraints come before the parasitics, so that the port loads are in place when the
# SPEF is read.
set ::clock_tree_built 1
read_sdc $project/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {[detail_routed $block]} {
  set spef $work/[file rootname [file tail $odb]].spef
  extract $spef
  read_spef $spef
  set parasitics "extracted to [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
note "parasitics $parasitics"
sta::find_timing -full_update

# Early and late arrival in ps of a clock's active edge at a pin, empty where the clock has
# no propagated arrival. The time of the clock edge itself is taken off.
proc clock_arrival {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set offset [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name path_mark]} continue
      if {$name ne $clock || $path_mark ne $mark} continue
      set time [expr {[$path arrival] * 1e12 - $offset}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list $early $late]
}

# Arrival of a clock at every register and macro clock pin that it reaches
# The value of a sink is midway between the early and the late arrival, which takes the
# constraints' 5% derate back off a path that has no reconvergence.
proc clock_sinks {clock} {
  set sinks {}
  set unmeasured 0
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -${edge}_clock [get_clocks $clock] -clock_pins] {
      set arrival [clock_arrival $pin $clock $edge]
      if {![llength $arrival]} {
        incr unmeasured
        continue
      }
      dict set sinks [get_full_name [$pin instance]] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    }
  }
  return [list $sinks $unmeasured]
}

# Record a figure against its limits and print it
# A figure without a value could not be measured, and stops the report as an error.
set failures 0
set unmeasured_figures 0
set limits {}
if {[info exists ::env(CLOCK_REPORT_LIMITS)]} {
  foreach setting $::env(CLOCK_REPORT_LIMITS) {
    if {![regexp {^(\w+)=(.+)$} $setting -> name value]} {
      stop "limit $setting is not NAME=LIMIT or NAME=LOW..HIGH"
    }
    set bounds [split [string map {.. |} $value] |]
    foreach bound $bounds {
      if {![string is double -strict $bound]} {
        stop "limit $setting is not NAME=LIMIT or NAME=LOW..HIGH"
      }
    }
    dict set limits $name $bounds
  }
}

# A limit given as one number replaces the figure's upper bound, or its lower bound where it
# has no upper one
proc figure {name value low high {detail ""}} {
  global corner mode failures unmeasured_figures limits
  if {[dict exists $limits $name]} {
    set bounds [dict get $limits $name]
    if {[llength $bounds] == 2} {
      lassign $bounds low high
    } elseif {$high ne "" || $low eq ""} {
      set high [lindex $bounds 0]
    } else {
      set low [lindex $bounds 0]
    }
    dict unset limits $name
  }
  if {$low ne "" && $high ne ""} {
    set limit [format "%.1f to %.1f" $low $high]
  } elseif {$high ne ""} {
    set limit [format "max %.1f" $high]
  } elseif {$low ne ""} {
    set limit [format "min %.1f" $low]
  } else {
    set limit "-"
  }
  if {$value eq ""} {
    set result FAIL
    set shown "unmeasured"
    incr unmeasured_figures
  } else {
    set shown [format "%.1f" $value]
    if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} {
      set result FAIL
    } elseif {$low eq "" && $high eq ""} {
      set result INFO
    } else {
      set result PASS
    }
  }
  if {$result eq "FAIL" && $value ne ""} {
    incr failures
  }
  puts [string trimright [format "FIGURE %-5s %-8s %-28s %10s  %-16s %-4s %s" $corner $mode $name $shown $limit $result $detail]]
}

proc spread {times} {
  if {![llength $times]} {
    return {"" "" ""}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {$high - $low}]]
}

proc mean {times} {
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers on the paths of some ports, by instance name: the capturing registers of inputs
# and the launching registers of outputs
proc port_registers {inputs outputs} {
  set names {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
  }
  return [lsort -unique $names]
}

proc others_named {names} {
  return [expr {[llength $names] ? " ([join $names {, }])" : ""}]
}

# Limits in ps
# Skew and insertion are the specification's clock-tree targets. The forwarded-clock windows
# are those of the clocking document for the corner: for each pin the window of its early and
# late arrival and the flit layer's tree, which must lie inside the window that the flit
# ports leave it, and the difference between the two pins. Hold is signed off at SS and FF
# only, so the typical corner prints them without limits.
set skew_limit 80
set insertion_limit 350
set forwarded [dict get {
  slow {tx {121 196 68} rx {112 184 87} difference 20}
  fast {tx {85 119 46} rx {79 112 58} difference 15}
  typ {tx {"" "" ""} rx {"" "" ""} difference ""}
} $corner]
set difference_limit [dict get $forwarded difference]

# Flit layer's port paths, ps
# The flit layer is taken to be built like the block: a DFFHQNx1_ASAP7_75t_L behind a
# BUFx4_ASAP7_75t_L into 5 fF at each input of the block, and a BUFx4_ASAP7_75t_L in front of
# the capturing DFFHQNx1_ASAP7_75t_L at each output, with no hold delay. Values are the
# kit's Liberty at 15 ps input and 20 ps clock slew.
set flit_paths [dict get {
  slow {launch_min 86.8 launch_max 91.0 capture_min 29.3 capture_max 29.3 hold 18.4 setup 11.3}
  fast {launch_min 46.8 launch_max 49.0 capture_min 17.0 capture_max 17.0 hold 11.0 setup 3.6}
  typ {launch_min 62.3 launch_max 64.0 capture_min 21.5 capture_max 21.5 hold 13.5 setup 6.5}
} $corner]

# Sign-off judges clock-pin slew at the typical corner only
set slew_limit [dict get {slow "" fast "" typ 60} $corner]

# PIPE RX hold bound on the port registers' clock arrival
# RX data is valid from 30% of the period after the pin edge. With the data early by 5%, the
# clock late by 5%, 10 ps of hold uncertainty, about 10 ps from the pin to D and a hold time
# of about -5 ps (SDFHx1 at SS), the arrival L must meet 1.05 L <= 0.3 T + 9.5 + 5 - 10, which
# is 290 ps at Gen6 and 576 ps at Gen5. The PHY's window does not scale with the corner, so
# the same bound applies at FF.
foreach clock [list tx_lclk_$rate rx_lclk_$rate apb_clk] {
  if {[sta::find_clock $clock] eq "NULL"} {
    stop "the constraints of $mode define no clock $clock"
  }
}
set rx_period [expr {[[sta::find_clock rx_lclk_$rate] period] * 1e12}]
set rx_hold_limit [expr {(0.3 * $rx_period + 0.95 * 10 + 5 - 10) / 1.05}]

# Measure the lane trees behind both muxes
set lane_times {}
set lane_unmeasured 0
set sinks_of {}
foreach side {tx rx} {
  set clock ${side}_lclk_$rate
  lassign [clock_sinks $clock] sinks unmeasured
  dict set sinks_of $side $sinks
  note "$clock reaches [dict size $sinks] register and macro clock pins, $unmeasured without a propagated arrival"
  lappend lane_times {*}[dict values $sinks]
  incr lane_unmeasured $unmeasured
  lassign [spread [dict values $sinks]] low high
  if {$unmeasured} {
    lassign {"" ""} low high
  }
  figure ${side}_insertion_min_ps $low "" ""
  figure ${side}_insertion_max_ps $high "" $insertion_limit
}

# Take the skew over both trees together
lassign [spread $lane_times] low high skew
if {$lane_unmeasured} {
  lassign {"" "" ""} low high skew
}
figure lane_arrival_min_ps $low "" ""
figure lane_arrival_max_ps $high "" ""
figure lane_skew_ps $skew "" $skew_limit

# Measure the APB tree
lassign [clock_sinks apb_clk] sinks unmeasured
note "apb_clk reaches [dict size $sinks] register and macro clock pins, $unmeasured without a propagated arrival"
lassign [spread [dict values $sinks]] low high
if {$unmeasured} {
  lassign {"" ""} low high
}
figure apb_insertion_min_ps $low "" ""
figure apb_insertion_max_ps $high "" $insertion_limit

# Find the worst slew at register and macro clock pins
# The slew is the larger of the rising and falling edge at the pin, over every clock.
# Sign-off's clock slew bar covers the registers only. The macros' clock pins are printed
# beside them and left to the macros' own Liberty limit.
if {[dict exists $limits clock_slew_max_ps]} {
  set slew_limit [lindex [dict get $limits clock_slew_max_ps] end]
}
set worst {register {"" ""} macro {"" ""}}
set counts {register 0 macro 0}
set over 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
  dict incr counts $kind
  if {$kind eq "register" && $slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
  if {[lindex [dict get $worst $kind] 0] eq "" || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $pin]
  }
}
note "clock pins: [dict get $counts register] on registers, [dict get $counts macro] on macros"
foreach {kind name} {register clock_slew_max_ps macro clock_slew_macro_max_ps} {
  lassign [dict get $worst $kind] slew pin
  set detail ""
  if {$pin ne ""} {
    set detail "[get_full_name $pin] on [get_full_name [$pin net]]"
    if {$kind eq "register" && $slew_limit ne ""} {
      append detail ", $over of [dict get $counts register] pins over"
    }
  }
  figure $name $slew "" [expr {$kind eq "register" ? $slew_limit : ""}] $detail
}

# Find the latest PIPE RX port register
set rx_sinks [dict get $sinks_of rx]
set worst ""
set worst_time ""
set captured 0
set others {}
foreach name [port_registers pipe_rx_* {}] {
  if {![dict exists $rx_sinks $name]} {
    lappend others $name
    continue
  }
  incr captured
  set time [dict get $rx_sinks $name]
  if {$worst_time eq "" || $time > $worst_time} {
    set worst $name
    set worst_time $time
  }
}
note "pipe_rx_* ports are captured by $captured registers on rx_lclk_$rate, [llength $others] on other clocks[others_named $others]"
figure rx_port_arrival_max_ps $worst_time "" $rx_hold_limit $worst

# Trace each forwarded clock back to its mux
foreach side {tx rx} {
  set port fl_${side}_clk
  set net [[$block findBTerm $port] getNet]
  set stages {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    lappend stages "[$inst getName] [[$inst getMaster] getName] ($loads [expr {$loads == 1 ? "load" : "loads"}])"
    if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} break
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  note "$port is driven by [join $stages {, from }]"
}

# Measure the forwarded clocks at their pins
# Each pin carries a generated clock of its own, whose arrival at the pin is the master's
# arrival there. Where the constraints define none, the lane clock itself is taken.
set nominal {}
set pin_arrivals {}
foreach side {tx rx} {
  lassign [dict get $forwarded $side] arrival_low arrival_high
  set port fl_${side}_clk
  set pin [sta::find_pin $port]
  set arrival {}
  foreach clock [list fl_${side}_clk_$rate ${side}_lclk_$rate] {
    if {[sta::find_clock $clock] eq "NULL"} continue
    set arrival [clock_arrival $pin $clock rise]
    if {[llength $arrival]} {
      note "$port arrival taken from clock $clock"
      break
    }
  }
  if {[llength $arrival]} {
    lassign $arrival early late
    dict set nominal $side [expr {($early + $late) / 2}]
    dict set pin_arrivals $side $arrival
  } else {
    lassign {"" ""} early late
  }
  figure ${port}_arrival_min_ps $early $arrival_low ""
  figure ${port}_arrival_max_ps $late "" $arrival_high
}
if {[dict size $nominal] == 2} {
  set difference [expr {abs([dict get $nominal tx] - [dict get $nominal rx])}]
} else {
  set difference ""
}
figure fl_clk_difference_ps $difference "" $difference_limit

# Take the mean arrival at the flit-layer port registers of each direction
set flit_ports {
  tx {{fl_tx_data* fl_tx_valid fl_tx_backlog*} {fl_tx_ready}}
  rx {{fl_rx_ready fl_ack_*} {fl_rx_data* fl_rx_valid}}
}
foreach side {tx rx} {
  set sinks [dict get $sinks_of $side]
  lassign [dict get $flit_ports $side] inputs outputs
  set times {}
  set others {}
  foreach name [port_registers $inputs $outputs] {
    if {[dict exists $sinks $name]} {
      lappend times [dict get $sinks $name]
    } else {
      lappend others $name
    }
  }
  note "fl_${side}_ ports have [llength $times] registers on ${side}_lclk_$rate, [llength $others] on other clocks[others_named $others]"
  set average [mean $times]
  figure fl_${side}_port_mean_ps $average "" ""

  # Take the insertion that would put the flit layer's registers at the same mean
  if {$average ne "" && [dict exists $nominal $side]} {
    set insertion [expr {$average - [dict get $nominal $side]}]
  } else {
    set insertion ""
  }
  figure fl_${side}_flit_insertion_ps $insertion "" ""

  # Bound the flit layer's tree by the flit ports' budgets
  # The budgets let data into the block change from M to M + 0.4 T, and promise data out of
  # it from M to M + 0.6 T, where M is the mean above. The flit layer's clock is early or
  # late by the pin's arrival and 5% of its own tree, its data paths 5% either way, and its
  # captures carry 10 ps of hold and 3% of setup uncertainty.
  set target [lindex [dict get $forwarded $side] 2]
  if {$average ne "" && [dict exists $pin_arrivals $side]} {
    lassign [dict get $pin_arrivals $side] early late
    set period [expr {[[sta::find_clock ${side}_lclk_$rate] period] * 1e12}]
    set budget [expr {0.4 * $period}]
    dict with flit_paths {
      set bounds_low [list \
        [expr {($average - $early) / 0.95 - $launch_min}] "hold into the block" \
        [expr {($average - $budget + 1.05 * $capture_max + $setup + 0.03 * $period - $early) / 0.95}] "setup in the flit layer"]
      set bounds_high [list \
        [expr {($average + 0.95 * $capture_min - $hold - 10 - $late) / 1.05}] "hold in the flit layer" \
        [expr {($average + $budget - $late) / 1.05 - $launch_max}] "setup into the block"]
    }
    lassign [lrange [lsort -real -stride 2 -decreasing $bounds_low] 0 1] tree_low low_reason
    lassign [lrange [lsort -real -stride 2 -increasing $bounds_high] 0 1] tree_high high_reason
  } else {
    lassign {"" "" "" ""} tree_low low_reason tree_high high_reason
  }
  figure fl_${side}_flit_tree_min_ps $tree_low "" $target $low_reason
  figure fl_${side}_flit_tree_max_ps $tree_high $target "" $high_reason
}

# Refuse a limit given for a figure that does not exist
if {[dict size $limits]} {
  stop "no figure named [join [dict keys $limits] {, }]"
}

note "$corner $mode: $failures figures failed, $unmeasured_figures unmeasured"
if {$unmeasured_figures} {
  exit 2
}
exit [expr {$failures ? 1 : 0}]
