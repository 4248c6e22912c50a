#!/usr/bin/env bash
# Router report measurement

set -u

usage() {
  echo "usage: router_reports.sh [--work DIR] ODB REPORT"
  exit 2
}

here=$(cd "$(dirname "$0")/../.." && pwd)
work=$here/build/router_reports

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
odb=$1
report=$2
for file in "$odb" "$report"; do
  [ -f "$file" ] || { echo "router_reports: FAIL, no file $file"; exit 1; }
done
command -v openroad > /dev/null || { echo "router_reports: FAIL, no openroad"; exit 1; }
mkdir -p "$work" || exit 1
name=$(basename "$report" .rpt)
log=$work/$name.log
echo "router_reports: database $odb"
echo "router_reports: report $report"
echo "router_reports: log $log"

# Measure in one session
started=$(date +%s)
ROUTER_REPORTS_ODB=$(realpath "$odb") ROUTER_REPORTS_DRC=$(realpath "$report") \
  openroad -no_init -no_splash -exit "$here/scripts/report/router_reports.tcl" > "$log" 2>&1
status=$?

# Print the table and the summary
grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^license' -e '^$' "$log" \
  | tee "$work/$name.txt"
echo "router_reports: $(( $(date +%s) - started )) s"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/$name.txt")" != "router_reports: DONE" ]; then
  echo "router_reports: FAIL (exit $status), see $log"
  exit 1
fi
echo "router_reports: table in $work/$name.txt"
