# Routed-database timing at one corner in one mode

# flow/eco.tcl runs this script once a corner and mode, in a session of its own with CORNERS
# set to that corner alone. With both corners loaded in one session, OpenSTA gives the lane
# clocks that the constraints generate on the mux outputs the slow corner's latency at the
# fast corner too, and reports hold misses that sign-off, which times one corner a session,
# does not see (run record *Second full pass*, clock trees). The modes are sign-off's own
# (sdc/func_g6.sdc, sdc/func_g5.sdc, sdc/scan_shift.sdc), read with the tree built; the
# flow's merged constraints leave the test controls free and fail scan-input hold ends that
# the shift mode passes (run full-9: -4.5 ps at the fast corner). The shift mode holds the
# test controls' loads rather than the ports (flow/shift_controls.tcl). A session of mode 'extract'
# extracts the routed wires and writes the SPEF first, and the timing sessions read it. No
# session writes the database, since extraction drops the router's patch wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/shift_controls.tcl
set stem $::env(ECO_MEASURE_STEM)
set mode $::env(ECO_MEASURE_MODE)
set spef $::env(RESULTS_DIR)/$stem.spef

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_measure: CORNERS must name one corner, not '$corner'"
}

# Extract the routed wires, in a session with the flow's constraints, which load in seconds
if {$mode eq "extract"} {
  load_design $stem.odb $stem.sdc
  puts "eco_measure: extracting $stem.odb"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set out [open $::env(ECO_MEASURE_FILE) w]
  puts $out "extracted $stem.spef"
  close $out
  exit
}

# Read the mode's constraints with the tree built, as sign-off reads them
# They compute port budgets from the clock arrivals at this corner, which takes about four
# minutes a session on this block.
# The constraints run at the global level and set variables of their own, so the settings
# are read again from the environment after them.
# The SPEF comes first, because the constraints take their port budgets from the clock
# arrivals: read after it, scan_shift's hold at FF on full-10 was -2.9 ps against sign-off's
# +3.2 ps. It is read again after them, so that the ports' loads count.
load_design $stem.odb eco_empty.sdc
if {![file exists $spef]} {
  error "eco_measure: no $stem.spef"
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/eco_$mode.sdc
set stem $::env(ECO_MEASURE_STEM)
set mode $::env(ECO_MEASURE_MODE)
set spef $::env(RESULTS_DIR)/$stem.spef
set corner $::env(CORNERS)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Check the shift session's clocks against sign-off's
if {$mode eq "scan_shift"} {
  puts "eco_measure: [flow_shift_check]"
}

# Report the worst ends
puts "eco_measure: $stem.odb, corner $corner, mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap input_pins}

# Count the hold ends below the ECO's hold margin
set below 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $::env(ECO_HOLD_MARGIN)} {
    incr below
  }
}

# Write the result line
# OpenSTA's fanout count crashed on this design (signal 11 in CheckFanouts), so only slew
# and capacitance misses are counted. Sign-off judges fanout.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]

set out [open $::env(ECO_MEASURE_FILE) w]
puts $out [format "corner %s mode %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f hold_below_margin %d slew %d cap %d" \
  $corner $mode $setup_slack $setup_tns $hold_slack $hold_tns $below $slew_misses $cap_misses]
close $out
