# Scan flop selection

set ::scan_mux_domains {u_apb_clock_mux apb u_tx_clock_mux tx u_rx_clock_mux rx}

proc under {inst prefix} {
  return [string match "$prefix\[./\]*" [$inst getName]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through gates and buffers to the mux that drives its tree.
# Clock nets have thousands of pins, so each net's answer is kept.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![info exists ::clock_domains($name)]} {
    set ::clock_domains($name) [net_domain $net]
  }
  return $::clock_domains($name)
}

proc net_domain {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach {prefix domain} $::scan_mux_domains {
    if {[under $inst $prefix]} {
      return $domain
    }
  }
  set input [clock_input $inst]
  return [expr {$input eq "NULL" ? "" : [clock_domain $input]}]
}

# Flops of one master pattern that go on a chain: every flop behind a mux, except
# synchronizer first stages and the muxes' own control flops
proc chain_flops {domain pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    if {[string match *sync_first* [$inst getName]]} continue
    if {[under $inst u_tx_clock_mux] || [under $inst u_rx_clock_mux]} continue
    if {[clock_domain [$inst findITerm CLK]] ne $domain} continue
    lappend flops $inst
  }
  return $flops
}
