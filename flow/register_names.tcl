# Register names of the final database

# Name the lanes' MARK vote registers as the RTL does. Synthesis names the bits of the
# unpacked array took_width (eight lanes of two bits) by their flat index in groups of eight,
# took_width[INDEX / 8][INDEX % 8], where the RTL has took_width[LANE][BIT] with
# INDEX = 2 * LANE + BIT, so a comparison with the RTL by name would pair the wrong bits.
# flow/register_names.py gives the synthesized netlist's copy the same names. The database
# keeps the brackets of a name escaped.
set renamed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_rx_path\.took_width\\\[([01])\\\]\\\[([0-7])\\\](\$.*)$} [$inst getName] -> group bit rest]} {
    set index [expr {8 * $group + $bit}]
    lappend renamed $inst [format {u_rx_path.took_width\[%d\]\[%d\]%s} [expr {$index / 2}] [expr {$index % 2}] $rest]
  }
}
if {[llength $renamed] != 32} {
  error "register_names: [expr {[llength $renamed] / 2}] took_width registers found, expected 16"
}

# rename through temporary names, since the old and new names overlap
foreach {inst name} $renamed {
  $inst rename "$name.renaming"
}
foreach {inst name} $renamed {
  $inst rename $name
}
puts "register_names: 16 took_width registers named as in the RTL"
