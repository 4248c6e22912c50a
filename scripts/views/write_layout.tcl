# Netlist and raw abstract of the routed block

set work $::env(VIEWS_WORK)
set design twinberry_l0p

suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "views: reading [file tail $::env(VIEWS_ODB)]"

# Write the netlist without physical-only cells, as the flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
set scan_flops 0
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[string match clk* [$inst getName]]} {
    incr tree_cells
  }
}
puts "views: wrote [file tail $::env(VIEWS_VERILOG)] without [llength $physical] physical-only masters,\
  with $scan_flops scan flops and $tree_cells clock tree cells"

# Write the abstract
# Its obstructions cover all of M7, the reserved tracks too, so abstract.py rebuilds them.
write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef
puts "views: wrote the raw abstract"

# List the die and the M7 routing obstructions of the reservation
set die [$block getDieArea]
set file [open $work/reserved_m7.txt w]
puts $file "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set m7 [$tech findLayer M7]
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  puts $file "M7 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  incr count
}
close $file
puts "views: $count M7 obstructions of the reservation"
