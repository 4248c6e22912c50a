# Twinberry-L0P constraints, scan shift mode

set mode scan_shift
set sdc_dir [file dirname [file normalize [info script]]]

# The flow reads a copy of this file from its results folder and finds the shared part through the environment
if {![file exists [file join $sdc_dir twinberry_l0p.tcl]]} {
  set sdc_dir $::env(TWINBERRY_SDC_DIR)
}
source [file join $sdc_dir twinberry_l0p.tcl]
