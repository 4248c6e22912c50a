# Routed-database timing at one corner, for the ECO stage's decision
#
# flow/eco.tcl runs this script once a corner, in a session of its own with CORNERS set to
# that corner alone. With both corners loaded in one session, OpenSTA gives the lane clocks
# that the constraints generate on the mux outputs the slow corner's latency at the fast
# corner too, and reports hold misses that sign-off, which times one corner a session, does
# not see (runs/full_pass_second.rst, clock trees). The session that finds no SPEF extracts
# the routed wires and writes it; the next one reads it.
#
# Writes ECO_MEASURE_FILE: one line "corner NAME setup PS hold PS tns PS slew N cap N".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_measure: CORNERS must name one corner, not '$corner'"
}
set spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner $corner $spef

puts "eco_measure: corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap input_pins}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]

set out [open $::env(ECO_MEASURE_FILE) w]
puts $out [format "corner %s setup %.1f hold %.1f tns %.1f slew %d cap %d" \
  $corner $setup_slack $hold_slack $tns $slew_misses $cap_misses]
close $out
