#!/usr/bin/env bash
# Clock tree report

set -u

usage() {
  echo "usage: clock_report.sh [--odb FILE] [--spef FILE] [--corner slow|fast]... [--mode func_g6|func_g5]..."
  echo "                       [--limit NAME=LIMIT|NAME=LOW..HIGH]... [--jobs N]"
  exit 2
}

here=$(cd "$(dirname "$0")/.." && pwd)
results=$here/build/flow/results/asap7/twinberry_l0p/base
odb=""
spef=""
corners=""
modes=""
limits=""
jobs=2

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=${2:?}; shift 2 ;;
    --spef) spef=${2:?}; shift 2 ;;
    --corner) corners="$corners ${2:?}"; shift 2 ;;
    --mode) modes="$modes ${2:?}"; shift 2 ;;
    --limit) limits="$limits ${2:?}"; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
corners=${corners:-slow fast}
modes=${modes:-func_g6 func_g5}
for corner in $corners; do
  case $corner in slow|fast) ;; *) usage ;; esac
done
for mode in $modes; do
  case $mode in func_g6|func_g5) ;; *) usage ;; esac
done
case $jobs in 1|2|3|4) ;; *) usage ;; esac

# Pick the latest database with a built tree
if [ -z "$odb" ]; then
  for stage in 6_final 5_route 4_cts; do
    if [ -f "$results/$stage.odb" ]; then
      odb=$results/$stage.odb
      break
    fi
  done
fi
[ -n "$odb" ] || { echo "clock_report: no 6_final.odb, 5_route.odb or 4_cts.odb in $results"; exit 1; }
[ -f "$odb" ] || { echo "clock_report: no database $odb"; exit 1; }
odb=$(realpath -s "$odb")
if [ -z "$spef" ] && [ "$(basename "$odb")" = 6_final.odb ] && [ -f "$(dirname "$odb")/6_final.spef" ]; then
  spef=$(dirname "$odb")/6_final.spef
fi
if [ -n "$spef" ]; then
  [ -f "$spef" ] || { echo "clock_report: no SPEF $spef"; exit 1; }
  spef=$(realpath -s "$spef")
fi

work=$here/build/clkrep/$(basename "$odb" .odb)
mkdir -p "$work"
cd "$work"
export CLOCK_REPORT_ODB=$odb CLOCK_REPORT_WORK=$work CLOCK_REPORT_LIMITS="$limits"
echo "clock_report: database $odb"

# Extract a routed database once for all sessions
if [ -z "$spef" ]; then
  echo "clock_report: looking for detailed routing to extract"
  rm -f "$work/extracted.spef"
  if ! CLOCK_REPORT_STEP=extract CLOCK_REPORT_SPEF=$work/extracted.spef \
      openroad -no_init -no_splash -exit "$here/scripts/clock_report.tcl" > "$work/extract.log" 2>&1; then
    grep "clock_report:" "$work/extract.log"
    echo "clock_report: extraction failed, see $work/extract.log"
    exit 1
  fi
  grep "clock_report:" "$work/extract.log"
  if [ -f "$work/extracted.spef" ]; then
    spef=$work/extracted.spef
  fi
fi
echo "clock_report: parasitics ${spef:-estimated in each session}"

# Run one session for each corner and mode
run() {
  CLOCK_REPORT_CORNER=$1 CLOCK_REPORT_MODE=$2 CLOCK_REPORT_SPEF=$spef \
    openroad -no_init -no_splash -exit "$here/scripts/clock_report.tcl" > "$work/$1_$2.log" 2>&1
  echo $? > "$work/$1_$2.status"
}

running=0
for corner in $corners; do
  for mode in $modes; do
    rm -f "$work/${corner}_$mode.status"
    echo "clock_report: $corner $mode started, log $work/${corner}_$mode.log"
    run "$corner" "$mode" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Collect the figures
failed=0
for corner in $corners; do
  for mode in $modes; do
    log=$work/${corner}_$mode.log
    status=$(cat "$work/${corner}_$mode.status" 2>/dev/null || echo missing)
    grep -E "^(clock_report:|FIGURE) " "$log"
    if [ "$status" != 0 ]; then
      failed=1
      echo "clock_report: $corner $mode FAIL (exit $status)"
    fi
    if ! grep -q "^FIGURE " "$log"; then
      failed=1
      echo "clock_report: $corner $mode printed no figures"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL"
  exit 1
fi
echo "clock_report: PASS"
