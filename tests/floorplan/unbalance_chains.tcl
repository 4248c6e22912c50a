# Bad input for the floorplan check's scan balance rule: the first 100 flops of chain 4 (RX)
# move to the end of chain 3 (RX), so chain 3 grows past the least longest chain.
# Usage: PLACED_ODB=3_place.odb BAD_ODB=bad.odb openroad -no_init -exit unbalance_chains.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else { lappend loads $iterm }
  }
  return $loads
}
proc chain {c} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set flops {}
  for {set i 0} {$i < 2000} {incr i} {
    set next ""
    foreach it [loads_through_buffers $net] { if {[[$it getMTerm] getName] eq "SI"} { set next [$it getInst] } }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}
set c3 [chain 3]; set c4 [chain 4]
puts "chain 3: [llength $c3] flops, chain 4: [llength $c4] flops"
set L3 [lindex $c3 end]
set n3 [[$L3 findITerm QN] getNet]
set F1 [lindex $c4 0]
set F100 [lindex $c4 99]
set F101 [lindex $c4 100]
set in4 [[$F1 findITerm SI] getNet]
[$F1 findITerm SI] disconnect
[$F1 findITerm SI] connect $n3
[$F101 findITerm SI] disconnect
[$F101 findITerm SI] connect $in4
set p3 [$block findBTerm "scan_out\[3\]"]
$p3 disconnect
$p3 connect [[$F100 findITerm QN] getNet]
write_db $::env(BAD_ODB)
puts "restitched"
