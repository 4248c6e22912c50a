# A timing model and its early twin as a top level reads them
#
# OpenSTA reads the model for maximum and the twin for minimum delays under a top of one
# block instance whose ports are the block's, with the model's constraints, propagated
# clocks and no derates. Each output's latest and earliest arrival, by clock edge and data
# edge, is compared with flat timing of the routed netlist (flat_ports.tcl), within the
# tolerance of compare_model.py. This reads the tables as a tool does, where
# compare_model.py reads them itself.

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tolerance 2.0

# Write the top from the netlist's port declarations
set file [open $::env(VIEWS_VERILOG)]
set ports {}
set declarations {}
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^module twinberry_l0p\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {$inside && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
    break
  }
}
close $file
if {![llength [lsearch -all -glob $declarations "  input *"]] || ![llength [lsearch -all -glob $declarations "  output *"]]} {
  error "no input or no output declaration read from $::env(VIEWS_VERILOG)"
}
set top [file rootname $::env(VIEWS_OUTPUT)].top.v
set file [open $top w]
puts $file "module top ([join $ports {, }]);"
puts $file [join $declarations \n]
set connections {}
foreach name $ports {
  lappend connections ".$name\($name\)"
}
puts $file "  twinberry_l0p u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_EARLY)
read_verilog $top
link_design top
read_sdc $::env(VIEWS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
puts "views-check: $mode $corner model and early twin under a top of [llength $ports] port buses"

# Read flat timing's output figures without derates
set flat {}
set file [open $::env(VIEWS_FLAT)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind port clock clock_edge edge derates value
  if {$kind in {output_max output_min} && $derates eq "plain"} {
    dict set flat [list $kind $port $clock $clock_edge $edge] $value
  }
}
close $file
if {![dict size $flat]} {
  error "no output figures in $::env(VIEWS_FLAT)"
}

# Each output's latest and earliest arrival after its launching clock's edge
sta::worst_slack_cmd max
set out [open $::env(VIEWS_OUTPUT) w]
set compared 0
set missing 0
set worst {output_max {0 -} output_min {0 -}}
set beyond 0
foreach port [all_outputs] {
  set name [get_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set found {}
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
        set object [sta::find_clock $clock]
        if {$object eq "NULL"} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [sta::time_sta_ui [expr {[$path arrival] - [$object time $clock_edge]}]]
        set key [list output_$side $name $clock $clock_edge $edge]
        if {![dict exists $found $key] || ($side eq "max" ? $delay > [dict get $found $key] : $delay < [dict get $found $key])} {
          dict set found $key $delay
        }
      }
      $paths finish
      dict for {key delay} $found {
        if {![dict exists $flat $key]} {
          incr missing
          continue
        }
        set gap [expr {$delay - [dict get $flat $key]}]
        puts $out [join [concat $key [format %.3f $delay] [dict get $flat $key] [format %.3f $gap]] \t]
        incr compared
        set kind [lindex $key 0]
        if {abs($gap) > abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $gap "[lindex $key 1] ([lindex $key 3] clock, [lindex $key 4] data)"]
        }
        if {abs($gap) > $tolerance} {
          incr beyond
        }
      }
    }
  }
}
close $out

# Every flat output figure needs its arrival at the top
set unmatched 0
set file [open $::env(VIEWS_OUTPUT)]
set seen {}
while {[gets $file line] >= 0} {
  dict set seen [lrange [split $line \t] 0 4] 1
}
close $file
dict for {key value} $flat {
  if {![dict exists $seen $key]} {
    incr unmatched
  }
}
foreach kind {output_max output_min} {
  lassign [dict get $worst $kind] gap where
  puts [format "  %-10s largest difference from flat timing %6.1f ps at %s" $kind $gap $where]
}
puts "  $compared arrivals compared, $beyond beyond $tolerance ps; $unmatched flat figures without an arrival at the top, $missing arrivals without a flat figure"
set verdict [expr {$compared > 0 && $beyond == 0 && $unmatched == 0 ? "PASS" : "FAIL"}]
puts "model use $mode $corner: $verdict (each output's latest and earliest arrival at the top within $tolerance ps of flat timing without derates)"
if {$verdict ne "PASS"} {
  exit 1
}
