# Scan flop swap

source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Connect every scan enable to the scan_en port
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# Replace each chain flop by the SDFH of the same drive and Vt, keeping its name and nets.
# SI stays open until the chains are stitched after global placement.
foreach domain {apb tx rx} {
  set flops [chain_flops $domain DFFHQNx*]
  foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive flavour
    set master [$db findMaster SDFH$drive$flavour]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en_net
  }
  puts "scan swap: [llength $flops] flops in the $domain domain"
}
