# Hold buffer session

set odb $::env(HOLD_BUFFERS_ODB)
set step $::env(HOLD_BUFFERS_STEP)
set out_file $::env(HOLD_BUFFERS_OUT)

proc note {text} {
  puts "hold_buffers: $text"
}

proc stop {text} {
  puts "hold_buffers: ERROR: $text"
  exit 2
}

proc hold_buffer {name} {
  string match hold* $name
}

proc driver_of {inst} {
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

# List the hold buffers of one stage's database
if {![file exists $odb]} {
  stop "no database $odb"
}
if {$step eq "names"} {
  read_db $odb
  set block [ord::get_db_block]
  set out [open $out_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[hold_buffer [$inst getName]]} {
      puts $out "NAME [$inst getName]"
      incr count
    }
  }
  puts $out "COUNT $count"
  close $out
  note "[file tail $odb]: $count hold buffers"
  exit 0
}

set mode $::env(HOLD_BUFFERS_MODE)
set corners $::env(HOLD_BUFFERS_CORNERS)
set spef $::env(HOLD_BUFFERS_SPEF)

# Read each corner's Liberty, then the database
# Two corners share one session only in the flow's merged view, which the classes follow.
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries $::env(HOLD_BUFFERS_LIBS_$corner)
  if {![llength $libraries]} {
    stop "no Liberty files for the $corner corner"
  }
  foreach library $libraries {
    if {![file exists $library]} {
      stop "no Liberty file $library"
    }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
read_db $odb
set block [ord::get_db_block]

# Read the parasitics before the constraints
# The budgets count from a register's clock arrival as timed while the constraints are
# read, so the routed wires must be annotated by then. Read the other way round, shift hold
# at FF came out 6.1 ps below sign-off's on full-10.
if {![file exists $spef]} {
  stop "no SPEF $spef"
}
note "reading [file tail $spef]"
read_spef $spef

# Read the mode's constraints with the tree built, as sign-off and the ECO stage read them
# The constraints run at the global level and set variables of their own, so the session's
# settings are read again afterwards.
set sdc $::env(HOLD_BUFFERS_SDC_DIR)/$mode.sdc
if {![file exists $sdc]} {
  stop "no constraints $sdc"
}
set ::clock_tree_built 1
note "reading $sdc"
read_sdc $sdc
set mode $::env(HOLD_BUFFERS_MODE)
set corners $::env(HOLD_BUFFERS_CORNERS)
set spef $::env(HOLD_BUFFERS_SPEF)
set out_file $::env(HOLD_BUFFERS_OUT)
set_propagated_clock [all_clocks]

# Count the registers that a clock edge reaches and give scan_clk's mean
# A register that no edge reaches would drop its shift paths from the count below. Sign-off
# mends the kit's ICG view, and the sign-off modes here read the same mended copy.
set registers [llength [sta::all_registers -clock_pins]]
set reached {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach pin [dict keys $pins] {
    dict set reached $pin 1
  }
}
set clocked [dict size $reached]
set out [open $out_file w]
puts $out "REGISTERS $registers CLOCKED $clocked"
note "$mode [join $corners +]: an edge reaches $clocked of $registers register clock pins"
if {$mode eq "scan_shift"} {
  foreach corner $corners {
    set mean [mean_clock_arrival scan_clk [expr {[llength $corners] > 1 ? $corner : ""}]]
    puts $out [format "MEAN scan_clk %s %.1f" $corner $mean]
    note [format "scan_clk mean arrival %.1f ps at %s" $mean $corner]
  }
  set reference [sta::get_full_name [lindex [at_mean_arrival scan_clk] 3]]
  puts $out "REFERENCE scan_clk $reference"
  note "scan_clk's register nearest the mean: $reference"
}

# Time every hold buffer: worst hold slack through it and its own early delay
set started [clock seconds]
report_worst_slack -min -digits 1
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![hold_buffer $name]} {
    continue
  }
  set driver [driver_of $inst]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  set delay ""
  foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {$delay eq "" || $value < $delay} {
        set delay $value
      }
    }
  }
  if {$delay eq ""} {
    stop "no timing arc through $name"
  }
  puts $out [format "BUFFER %s %s %s %.4f %s %.2f" $name [$master getName] \
    [expr {[hold_buffer $driver] ? $driver : "head"}] $area $slack $delay]
  incr count
}
note "$count hold buffers timed in [expr {[clock seconds] - $started}] s"

# Find each chain's worst hold end in the merged view
# Only the session that classes reads the ends, since path searches take most of its time.
# With several parts, each session traces every PARTS-th chain head, starting at its own.
if {$::env(HOLD_BUFFERS_ENDS)} {
  set part $::env(HOLD_BUFFERS_PART)
  set parts $::env(HOLD_BUFFERS_PARTS)
  set started [clock seconds]
  set heads 0
  set chains 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![hold_buffer $name] || [hold_buffer [driver_of $inst]]} {
      continue
    }
    incr heads
    if {($heads - 1) % $parts != $part - 1} {
      continue
    }
    incr chains
    if {$chains % 250 == 0} {
      note "part $part of $parts: chain $chains at [expr {[clock seconds] - $started}] s"
      flush stdout
    }
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $ends]} {
      puts $out "CHAIN $name untimed"
      continue
    }
    set end [lindex $ends 0]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [format "CHAIN %s %s %s %s %s %s" $name [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] \
      [expr {$launch eq "" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "" ? "none" : [get_name $capture]}] [get_property $end slack]]
  }
  puts $out "PART $part $parts HEADS $heads CHAINS $chains"
  note "part $part of $parts: $chains of $heads chains traced in [expr {[clock seconds] - $started}] s"
}
puts $out "DONE $count"
close $out
exit 0
