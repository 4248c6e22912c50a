#!/bin/sh
# Hand-off constraints read alone, with the netlist and parasitics views

set -u
sdc=$1
log=$2
name=$(basename "$sdc" .sdc)
status=0

# Look for a source command or the sign-off helper
if grep -vE '^[[:space:]]*#' "$sdc" | grep -nE '(^|[[:space:];[])source[[:space:]]|/opt/signoff' > "$log.source"; then
  echo "check_sdc: $name: FAIL, the file sources another:"
  head -3 "$log.source"
  status=1
else
  echo "check_sdc: $name: no source command"
fi

# Read it in a session of its own
echo "check_sdc: $name: reading with $(basename "$VIEWS_VERILOG") and $(basename "$VIEWS_SPEF")"
VIEWS_SDC=$sdc sta -no_init -no_splash -exit "$(dirname "$0")/check_sdc.tcl" > "$log" 2>&1
code=$?
if [ $code -ne 0 ] || ! grep -q '^check_sdc: --- end' "$log"; then
  echo "check_sdc: $name: FAIL, the session stopped (exit $code), see $log"
  tail -5 "$log"
  exit 1
fi

# Count the findings of each section
# The mode constraints give the same few findings, and these are expected: the resets carry no
# input delay and are bounded to the registers by set_max_delay, so the ends that sample them
# straight from the port are unconstrained (each reset synchronizer's first stage, and in shift
# cfg_sent, whose D then comes from the reset ports alone, and u_lane_reset_sync's first
# stage, which samples the TX lane reset, link_rst_n itself through the reset synchronizer's
# test-mode bypass). The forwarded clocks are outputs of generated clocks and carry no
# output delay.
read_findings=$(sed -n '/^check_sdc: --- read_sdc/,/^check_sdc: --- check_setup/p' "$log" | grep -ciE 'warning|error')
sed -n '/^check_sdc: --- check_setup/,/^check_sdc: --- end/p' "$log" | grep -v '^check_sdc: ---' | awk -v name="$name" '
  /^Warning:/ { section = $0; next }
  {
    item = $1
    expected = 0
    if (section ~ /missing set_input_delay/ && item ~ /^(apb_rst_n|link_rst_n)$/) expected = 1
    if (section ~ /missing set_output_delay/ && item ~ /^fl_(tx|rx)_clk$/) expected = 1
    if (section ~ /unconstrained endpoints/ && item ~ /^(fl_(tx|rx)_clk|.*_sync\.sync_first\$_DFF_P_\/D)$/) expected = 1
    if (section ~ /unconstrained endpoints/ && name == "scan_shift" && item == "u_sequencer.u_apb_regs.cfg_sent$_DFF_P_/D") expected = 1
    if (section ~ /unconstrained endpoints/ && name == "scan_shift" && item == "u_lane_reset_sync.sync_first$_SDFF_PN0_/D") expected = 1
    print (expected ? "expected" : "finding") "\t" section "\t" item
  }' > "$log.findings"
expected=$(grep -c '^expected' "$log.findings")
findings=$(grep -c '^finding' "$log.findings")
echo "check_sdc: $name: $read_findings warnings while reading; check_setup: $findings findings, $expected expected ones"
sed -n '/^check_sdc: --- read_sdc/,/^check_sdc: --- check_setup/p' "$log" | grep -iE 'warning|error' | head -5
grep '^finding' "$log.findings" | cut -f2,3 | head -10
grep '^expected' "$log.findings" | cut -f3 | tr '\n' ' ' | sed "s/^/check_sdc: $name: expected: /; s/ $/\n/"
grep '^check_sdc: worst' "$log" | sed "s/^check_sdc:/check_sdc: $name:/"
if [ "$read_findings" -ne 0 ] || [ "$findings" -ne 0 ]; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "check_sdc: $name: FAIL"
else
  echo "check_sdc: $name: PASS"
fi
exit $status
