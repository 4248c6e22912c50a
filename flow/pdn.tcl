# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# M5 strap centres fall midway between two free M7 tracks. The M5 to M8 stacks use the kit's
# single-cut V6 and V7 vias in one column there, so each landing on M7 is one track wide and
# stays 0.064 um clear of the reserved tracks on either side.
# The strap pitch of 5.76 um is 90 M7 tracks and keeps that phase at every strap, and VSS
# straps stand 9 tracks (0.576 um) east of VDD straps.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_first [expr {[lindex $m7_tracks 0] / double($dbu)}]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m5_width 0.12
set m5_pitch 5.76
set m5_centre [expr {$m7_first + $m7_pitch / 2.0}]
while {$m5_centre < $core_left + 1.0} {
  set m5_centre [expr {$m5_centre + 3 * $m7_pitch}]
}
set m5_offset [expr {$m5_centre - $core_left}]
set m5_spacing [expr {9 * $m7_pitch - $m5_width}]

# M8 straps lie in the middle of the gaps between M6 strap pairs, so that the M6 landings
# of the stacks touch no M6 strap of the other net. Offsets count to strap centres.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m8_width 1.6
set m8_pitch 21.6
set m8_offset [expr {$m6_offset + ($m6_width + $m6_spacing + $m6_pitch) / 2.0}]
set m8_spacing [expr {$m6_pitch - $m8_width}]
set m9_width 1.6
set m9_pitch 23.04
puts "power grid: M5 [format %.3f $m5_width] um every $m5_pitch um from [format %.3f $m5_offset], M8 and M9 $m8_width um"

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart and an M6 shape at most 0.64 um tall: pdngen's
# default arrays across the 1.6 um M8 straps put 24 cuts 34 nm apart on an M6 landing 1.57 um
# tall (V6.S.1-2-3 and M6.W.2 on the first pass), so each stack keeps 7 rows at 0.08 um
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA67 VIA78} -max_columns 1 -max_rows 7 \
  -cut_pitch {0.08 0.08}

# The kit's deck wants the M8 to M9 cuts further apart than pdngen sets them
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro power pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}
