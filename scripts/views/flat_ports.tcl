# Flat port timing of the routed netlist

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# Read one corner, the netlist view and its parasitics
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_VERILOG)
link_design twinberry_l0p
read_spef $::env(VIEWS_SPEF)
puts "views-check: flat $mode timing at the $corner corner"

# Read the model's constraints with each input delay at 0 on its own clock
# The model counts from the clock's edge at the port, and the outputs need no delay for their
# arrivals.
set file [open $::env(VIEWS_SDC)]
set constraints [read $file]
close $file
set kept {}
set masters {}
foreach line [split $constraints \n] {
  if {[regexp {^set_(driving_cell|output_delay) } $line]} continue
  regsub {^set_input_delay -?[\d.]+ } $line {set_input_delay 0 } line
  if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> clock master]} {
    dict set masters $clock $master
  }
  lappend kept $line
}
set flat_sdc [file rootname $output].sdc
set file [open $flat_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $flat_sdc

# Trace each clock to the port clock it comes from
proc root {clock} {
  while {[dict exists $::masters $clock]} {
    set clock [dict get $::masters $clock]
  }
  return $clock
}
set port_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $masters $name]} {
    lappend port_clocks $name
  }
}

# The SRAMs have a typical view only, so figures through them are estimates at SS and FF
set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set macros [get_full_name $cell] 1
}
proc on_macro {pin} {
  dict exists $::macros [file dirname [get_full_name $pin]]
}

# Keep the worst figure of each arc
set worst {}
proc record {kind port clock clock_edge edge value estimate} {
  set key [list $kind $port $clock $clock_edge $edge $::derates]
  set value [format %.3f [sta::time_sta_ui $value]]
  if {$kind eq "output_min"} {
    set value [expr {-$value}]
  }
  if {![dict exists $::worst $key] || $value > [lindex [dict get $::worst $key] 0]} {
    dict set ::worst $key [list $value $estimate]
  } elseif {$value == [lindex [dict get $::worst $key] 0] && $estimate} {
    dict set ::worst $key [list $value $estimate]
  }
}

# Find the ports of the port clocks
set clock_ports {}
foreach name $port_clocks {
  foreach source [get_property [get_clocks $name] sources] {
    lappend clock_ports [get_name $source]
  }
}

# List the vertices that an input reaches before any register
proc cone {port} {
  set waiting [[sta::get_port_pin $port] vertices]
  set seen {}
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set vertex [lindex $waiting $at]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set next [$edge to]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"} || [dict exists $seen $next]} continue
      dict set seen $next 1
      lappend waiting $next
    }
    $edges finish
  }
  return $waiting
}

# Group the inputs so that no two in a group share a vertex of their cones
set groups {}
set claimed {}
foreach port [all_inputs] {
  if {[get_name $port] in $clock_ports} continue
  set vertices [cone $port]
  set placed 0
  for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
    set free 1
    foreach vertex $vertices {
      if {[dict exists [lindex $claimed $index] $vertex]} {
        set free 0
        break
      }
    }
    if {$free} {
      lset groups $index [concat [lindex $groups $index] [list $port]]
      set taken [lindex $claimed $index]
      foreach vertex $vertices {
        dict set taken $vertex 1
      }
      lset claimed $index $taken
      set placed 1
    }
  }
  if {!$placed} {
    lappend groups [list $port]
    set taken {}
    foreach vertex $vertices {
      dict set taken $vertex 1
    }
    lappend claimed $taken
  }
}
puts "views-check: [llength [all_inputs]] inputs in [llength $groups] groups without a shared vertex"

# Find clock-to-output delays and the setup and hold at each input, with the constraints'
# derates and then without them, since the model writer leaves the derates out
foreach derates {derated plain} {
  if {$derates eq "plain"} {
    unset_timing_derate
  }

  # Record the arrivals at each output by launching clock and edge
  sta::worst_slack_cmd max
  set clocked_outputs 0
  foreach port [all_outputs] {
    set name [get_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
          if {[sta::find_clock $clock] eq "NULL"} continue
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
          set estimate 0
          foreach pin [$path pins] {
            if {[on_macro $pin]} {
              set estimate 1
              break
            }
          }
          record output_$side $name [root $clock] $clock_edge $edge $delay $estimate
          incr clocked_outputs
        }
        $paths finish
      }
    }
  }
  puts "views-check: $derates, $clocked_outputs clocked output arrivals"

  # Record setup and hold at the port for each check that an input reaches on its own clock.
  # A bound by set_max_delay (the resets) is no check and is only noted. Inputs are traced in
  # groups whose cones share no vertex, because each search costs about 0.2 s however small.
  set checks 0
  foreach group $groups {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $group -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set name [get_full_name [$start pin]]
        if {[$end is_path_delay]} {
          record bounded $name - - $edge 0 0
          continue
        }
        if {![$end is_check] && ![$end is_gated_clock]} continue
        set launch [get_name [sta::get_property $end startpoint_clock]]
        set capture [get_name [$end target_clk]]
        if {[root $capture] ne $launch} continue
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set check hold
          set margin [expr {$latency - $data + [$end margin]}]
        }
        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        record $check $name $launch $clock_edge $edge $margin [on_macro [$end pin]]
        incr checks
      }
    }
  }
  puts "views-check: $derates, $checks input checks"
}

# Record each output's latest and earliest transition at its load, without derates, to show
# beside the model's and its early twin's
set slews 0
foreach port [all_outputs] {
  foreach side {max min} kind {transition transition_min} {
    foreach edge {rise fall} {
      set value [get_property $port slew_${side}_$edge]
      if {$value eq "" || ![string is double $value]} {
        error "no $side $edge transition at [get_name $port]"
      }
      dict set worst [list $kind [get_name $port] - - $edge plain] [list [format %.3f $value] 0]
      incr slews
    }
  }
}
puts "views-check: $slews output transitions"

# Write the worst of each, minimum delays as they are
set out [open $output w]
dict for {key figures} $worst {
  lassign $figures value estimate
  if {[lindex $key 0] eq "output_min"} {
    set value [expr {-$value}]
  }
  puts $out [join [concat $key $value $estimate] \t]
}
close $out
puts "views-check: wrote [file tail $output]"
