# Hand-off constraints read alone

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_VERILOG)
link_design twinberry_l0p
read_spef $::env(VIEWS_SPEF)

# Read the constraints and check them between markers, which check_sdc.sh reads
puts "check_sdc: --- read_sdc $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "check_sdc: --- check_setup"
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
puts "check_sdc: --- end"

# Report the worst slacks for the record
puts "check_sdc: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
