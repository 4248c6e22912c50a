# Upper layer resistance

# Give M8 and M9 the extraction rules' sheet values so that the drop analysis can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
