# Routed-database timing at one corner

# flow/eco.tcl runs this script once a corner, in a session of its own with CORNERS set to
# that corner alone. With both corners loaded in one session, OpenSTA gives the lane clocks
# that the constraints generate on the mux outputs the slow corner's latency at the fast
# corner too, and reports hold misses that sign-off, which times one corner a session, does
# not see (runs/full_pass_second.rst, clock trees). The session that finds no SPEF extracts
# the routed wires and writes it, the next one reads it. This session never writes the
# database, since extraction drops the router's patch wires.

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO_MEASURE_STEM)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_measure: CORNERS must name one corner, not '$corner'"
}

# Extract or read the wires
set spef $::env(RESULTS_DIR)/$stem.spef
if {![file exists $spef]} {
  puts "eco_measure: extracting $stem.odb"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner $corner $spef

# Report the worst ends
puts "eco_measure: $stem.odb, corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap input_pins}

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
puts $out [format "corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f slew %d cap %d" \
  $corner $setup_slack $setup_tns $hold_slack $hold_tns $slew_misses $cap_misses]
close $out
