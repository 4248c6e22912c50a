# Tap and end cells

# Taps every 25 um in a checkerboard give each well a tap every 12.5 um,
# well inside the kit's 30 um rule, also in the short rows of the macro channels
puts "taps: $::env(TAP_CELL_NAME) every 25 um, rows held $::env(MACRO_ROWS_HALO_X) um off the macros"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
