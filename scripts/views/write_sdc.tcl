# Hand-off and model constraints of one mode

set project [file normalize [file join [file dirname [info script]] .. ..]]
set mode $::env(VIEWS_MODE)
set kind $::env(VIEWS_KIND)
set output $::env(VIEWS_OUTPUT)

# Read the slow corner and the routed block
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
puts "views: $mode $kind constraints on [file tail $::env(VIEWS_ODB)]"

# Read the mode's constraints
# The hand-off file is read as sign-off reads it, with the tree built. The models are written
# as before the tree, with each lane clock mux passing its port clock, because the model writer
# drops every arc whose clock is generated on an inner pin (the lane clocks on the mux outputs).
set ::clock_tree_built [expr {$kind eq "handoff"}]
source [file join $project sdc $mode.sdc]
if {$kind eq "model"} {
  # Take the forwarded clocks out, because the model writer relates a clock generated on an
  # output to that output itself. The output then keeps its delay from the port clock.
  set forwarded [get_clocks -quiet {fl_tx_clk_* fl_rx_clk_*}]
  if {[llength $forwarded]} {
    delete_generated_clock $forwarded
  }
  set_propagated_clock [all_clocks]
}

# Write them with the reference pins and the mean arrival as plain values
write_sdc -no_timestamp -digits 4 $output.raw
set file [open $output.raw]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $output w]
puts $file "# Twinberry-L0P $mode constraints, written by scripts/views/write_sdc.tcl from sdc/$mode.sdc"
if {$kind eq "handoff"} {
  puts $file "# on the routed block with its extracted parasitics, so the reference pins and mean arrivals are those of the slow corner"
} else {
  puts $file "# for the timing models: lane clocks through the muxes, and no driving cells"
}
set dropped 0
foreach line $lines {
  if {$kind eq "model" && [string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $file $line
}
close $file
file delete $output.raw
puts "views: wrote [file tail $output] ([llength $lines] lines, $dropped driving cells left out)"
