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
