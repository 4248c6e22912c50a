# Scan chain stitch

source $::env(FLOW_DIR)/scan.tcl
source $::env(TWINBERRY_SDC_DIR)/scan_chains.tcl

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sorted_by {flops axis order} {
  set keyed [lmap inst $flops {list [lindex [centre $inst] $axis] [$inst getName] $inst}]
  return [lmap item [lsort $order -index 0 -integer [lsort -index 1 $keyed]] {lindex $item 2}]
}

# Order one strip of flops in a U: up its west half and down its east half,
# so that each chain starts and ends at the south of its strip
proc u_order {flops} {
  set by_x [sorted_by $flops 0 -increasing]
  set half [expr {[llength $by_x] / 2}]
  set west [sorted_by [lrange $by_x 0 [expr {$half - 1}]] 1 -increasing]
  set east [sorted_by [lrange $by_x $half end] 1 -decreasing]
  return [concat $west $east]
}

# Order a strip one clock net at a time from west to east, each net's flops in a U. The tree
# builder gives each lane gate's registers and the ungated registers trees of their own, which
# part at the mux output, so a shift path between them gets no common clock path past the mux
# and 5% OCV on the rest. Such hops carried about 1,400 hold buffers in the third full pass.
proc clock_net_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [centre $inst] 0}]] / [llength $members]}]
    lappend keyed [list $x $name]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 $keyed]] {
    lappend order {*}[u_order [dict get $groups [lindex $item 1]]]
  }
  return $order
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Move a scan output port onto the last flop of its chain through a buffer beside the port,
# and remove the tie cell and port buffer that are left driving nothing
proc drive_port {chain net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  while {$old ne "NULL" && [$old getBTermCount] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      break
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  set name "scan_out\[$chain\]"
  if {[$block findNet $name] ne "NULL"} {
    set name "scan_out_buffered_$chain"
  }
  set out [odb::dbNet_create $block $name]
  $port connect $out
  port_buffer $port "scan_out_buffer_$chain" $net $out
}

# Place a port buffer beside its port
proc port_buffer {port name in out} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $in
  [$buffer findITerm Y] connect $out
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Put a buffer between a scan input port and its chain, beside the port. The flow buffers
# ports before global placement, when the scan inputs still read nothing, so they get none.
proc buffer_input {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set out [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $port "scan_in_buffer_$chain" $net $out
  return $out
}

# Cut each domain into strips of equal count from west to east, one chain a strip
foreach domain {apb rx tx} {
  set chains [lsearch -all $scan_chain_domains $domain]
  set flops [sorted_by [chain_flops $domain SDFH*] 0 -increasing]
  set count [llength $flops]
  for {set position 0} {$position < [llength $chains]} {incr position} {
    set chain [lindex $chains $position]
    set first [expr {$position * $count / [llength $chains]}]
    set last [expr {($position + 1) * $count / [llength $chains] - 1}]
    set members [clock_net_order [lrange $flops $first $last]]
    set previous [buffer_input $chain]
    foreach inst $members {
      connect_input [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port $chain $previous
    set clock_nets [llength [lsort -unique [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]]]
    puts "scan stitch: chain $chain in the $domain domain, [llength $members] flops on $clock_nets clock nets"
  }
}

# Supplies of the new buffers
global_connect
