#!/usr/bin/env bash
# Router report measurement test

set -u

usage() {
  echo "usage: run.sh [--odb FILE] [--work DIR]"
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/router_reports_test
odb=""
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
mkdir -p "$work" || exit 1
work=$(realpath "$work")

# Route the test design
# The reports hold places on this design's route, so --odb must name a database routed
# from config.mk with this OpenROAD.
if [ -z "$odb" ]; then
  [ -n "${FLOW_HOME:-}" ] || { echo "router_reports test: FAIL, FLOW_HOME is not set"; exit 1; }
  echo "router_reports test: routing gcd from $here/config.mk, log $work/flow.log"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" DESIGN_CONFIG="$here/config.mk" \
    WORK_HOME="$work/flow" route > "$work/flow.log" 2>&1 \
    || { echo "router_reports test: FAIL, the flow stopped, see $work/flow.log"; exit 1; }
  odb=$work/flow/results/asap7/router_reports_gcd/base/5_route.odb
fi
[ -f "$odb" ] || { echo "router_reports test: FAIL, no database $odb"; exit 1; }
echo "router_reports test: database $odb"

failed=0

# Measure the clean report
# Its first two violations are the router's own, from a rerouting of this database as the
# ECO stage routes. The third is drt::check_drc's, written in the spaced bbox form of older
# router reports.
echo "router_reports test: clean report"
if "$root/scripts/report/router_reports.sh" --work "$work/clean" "$odb" "$here/clean.rpt"; then
  table=$work/clean/clean.txt
  for line in "router_reports:   M2, Metal Spacing: 2 with kit meets, NDR violates" \
              "router_reports:   M2, Corner Spacing: 1 with kit meets, NDR -" \
              "router_reports: 3 of 3 violations measured, 0 not measured"; do
    grep -qF "$line" "$table" || { echo "router_reports test: FAIL, clean report lacks '$line'"; failed=1; }
  done
  gaps=$(awk -F '\t' '$2 == "Metal Spacing" && $6 == "27.0" && $9 == "18.0" && $11 == "CTS_NDR_0 36.0"' "$table" | wc -l)
  [ "$gaps" -eq 2 ] || { echo "router_reports test: FAIL, $gaps of 2 rail reports read 27 nm against 18 and 36 nm"; failed=1; }
else
  echo "router_reports test: FAIL, the clean report did not pass"
  failed=1
fi

# Check that each bad input fails
expect_fail() {
  local name=$1 report=$2 message=$3
  echo "router_reports test: $name, must fail"
  "$root/scripts/report/router_reports.sh" --work "$work/${name// /_}" "$odb" "$report" | tee "$work/${name// /_}.out"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "router_reports test: FAIL, $name passed"
    failed=1
  elif ! grep -qF "$message" "$work/${name// /_}.out"; then
    echo "router_reports test: FAIL, $name failed without '$message'"
    failed=1
  else
    echo "router_reports test: $name failed as it must"
  fi
}
expect_fail "unparsed line" "$here/unparsed.rpt" "line 4 does not parse"
expect_fail "shapes not found" "$here/no_shapes.rpt" "no shape of net:clknet_0_clk there"
expect_fail "missing report" "$work/none.rpt" "no file"

if [ $failed -ne 0 ]; then
  echo "router_reports test: FAIL"
  exit 1
fi
echo "router_reports test: PASS"
