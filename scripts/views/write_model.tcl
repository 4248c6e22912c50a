# Timing model of one mode at one corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Read one corner alone, since with several the fast model gets the slow clock-to-output
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
puts "views: $mode model at the $corner corner"

# Read the model constraints, which have no driving cells, since the writer would add the clock
# port's driver to every arc
read_sdc $::env(VIEWS_SDC)

# Write the model
# The writer leaves the constraints' derates out. It gives each output pin the capacitance of
# the block's net and builds the pin's table with that net as a capacitance alone, so the
# transition at the pin is the driver's own and part of the wire's delay is lost.
write_timing_model -library_name twinberry_l0p_${mode}_$corner -cell_name twinberry_l0p $::env(VIEWS_OUTPUT)
puts "views: wrote [file tail $::env(VIEWS_OUTPUT)]"

# Time each output at the loads of its tables, latest and earliest
# The writer's output tables carry the wire from the driver to the pin at no outside load
# only, and one delay an arc, the latest. So the outputs are timed here at each load of the
# table, the outside load being the table's load less the pin's own capacitance, without
# derates as the writer has them: the latest arrival and transition for the model, and the
# earliest for its early twin, which a top level reads for hold. output_tables.py writes
# them into the tables. In a trial on full-10, loads changed after the SPEF was read gave
# some outputs the arrival of their driver, without the wire, so the SPEF is read again
# after each change.
foreach name {VIEWS_FIGURES VIEWS_EARLY_FIGURES} {
  if {![info exists ::env($name)]} {
    error "$name names no file for the outputs' figures"
  }
}
set file [open $::env(VIEWS_OUTPUT)]
set pin ""
set loads {}
foreach line [split [read $file] \n] {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
    set pin $name
    set output 0
    set own ""
  } elseif {$pin ne "" && [regexp {^      direction : output;} $line]} {
    set output 1
  } elseif {$pin ne "" && [regexp {^      capacitance : ([-\d.e]+);} $line -> value]} {
    set own $value
  } elseif {$pin ne "" && $output && ![dict exists $loads $pin] && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    if {$own eq ""} {
      error "output $pin has no capacitance before its first table"
    }
    dict set loads $pin [list $own [split [string map {" " ""} $index] ,]]
  }
}
close $file
if {![dict size $loads]} {
  error "no output table in $::env(VIEWS_OUTPUT)"
}
set points [llength [lindex [dict get $loads [lindex [dict keys $loads] 0]] 1]]
dict for {pin entry} $loads {
  if {[llength [lindex $entry 1]] != $points} {
    error "output $pin has [llength [lindex $entry 1]] loads in its table, not $points"
  }
}
unset_timing_derate
set source_port {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1} {
    dict set source_port [get_name $clock] [get_name [lindex $sources 0]]
  }
}
set files [dict create max [open $::env(VIEWS_FIGURES) w] min [open $::env(VIEWS_EARLY_FIGURES) w]]
for {set at 0} {$at < $points} {incr at} {
  dict for {pin entry} $loads {
    lassign $entry own index
    set outside [expr {[lindex $index $at] - $own}]
    set_load -pin_load [expr {max($outside, 0.0)}] [get_ports $pin]
  }
  read_spef $::env(VIEWS_SPEF)
  # Find the arrivals, which the path iterator reads but does not search for
  sta::worst_slack_cmd max
  set arcs {max 0 min 0}
  dict for {pin entry} $loads {
    lassign $entry own index
    set load [lindex $index $at]
    if {$load < $own} continue
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      set out [dict get $files $side]
      foreach edge {rise fall} {
        puts $out [join [list transition $pin - - $edge $load [get_property $port slew_${side}_$edge]] \t]
        set worst {}
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
          set found [sta::find_clock $clock]
          if {$found eq "NULL" || ![dict exists $source_port $clock]} continue
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay [sta::time_sta_ui [expr {[$path arrival] - [$found time $clock_edge]}]]
          set key [list [dict get $source_port $clock] $clock_edge]
          if {![dict exists $worst $key] || ($side eq "max" ? $delay > [dict get $worst $key] : $delay < [dict get $worst $key])} {
            dict set worst $key $delay
          }
        }
        $paths finish
        dict for {key delay} $worst {
          puts $out [join [list delay $pin {*}$key $edge $load [format %.5f $delay]] \t]
          dict incr arcs $side
        }
      }
    }
  }
  puts "views: outputs timed at the tables' load [expr {$at + 1}] of $points, [dict get $arcs max] latest and [dict get $arcs min] earliest arcs"
}
dict for {side out} $files {
  close $out
}
