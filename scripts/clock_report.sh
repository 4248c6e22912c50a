#!/usr/bin/env bash
# Clock tree report

set -u

usage() {
  echo "usage: clock_report.sh [--odb FILE] [--spef FILE] [--corner slow|fast|typ]... [--mode func_g6|func_g5]..."
  echo "                       [--limit NAME=LIMIT|NAME=LOW..HIGH]... [--jobs N] [--work DIR] [--report-only]"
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
top=$here/build/clkrep
report_only=0

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=${2:?}; shift 2 ;;
    --spef) spef=${2:?}; shift 2 ;;
    --corner) corners="$corners ${2:?}"; shift 2 ;;
    --mode) modes="$modes ${2:?}"; shift 2 ;;
    --limit) limits="$limits ${2:?}"; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --work) top=${2:?}; shift 2 ;;
    --report-only) report_only=1; shift ;;
    *) usage ;;
  esac
done
corners=${corners:-slow fast}
modes=${modes:-func_g6 func_g5}
for corner in $corners; do
  case $corner in slow|fast|typ) ;; *) usage ;; esac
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

work=$(realpath -m "$top")/$(basename "$odb" .odb)
mkdir -p "$work" || exit 1
cd "$work"
export CLOCK_REPORT_ODB=$odb CLOCK_REPORT_WORK=$work CLOCK_REPORT_LIMITS="$limits"
echo "clock_report: database $odb"

# Take each corner's Liberty from the flow's configuration
# The typical corner has no list of its own there, so it takes the platform's TT files for
# the flow's Vt flavours and the macros' views. Make's settings from a calling flow are kept
# out, since they would override the configuration's own.
[ -n "${FLOW_HOME:-}" ] || { echo "clock_report: FLOW_HOME is not set"; exit 1; }
declare -A libraries
for corner in $corners; do
  case $corner in
    slow) variables=SLOW_LIB_FILES ;;
    fast) variables=FAST_LIB_FILES ;;
    typ) variables="TC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;;
  esac
  list=""
  for variable in $variables; do
    line=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
      DESIGN_CONFIG="$here/flow/config.mk" WORK_HOME="$work/flow" "print-$variable" 2>/dev/null | grep "^$variable: ")
    [ -n "$line" ] || { echo "clock_report: the flow's configuration gives no $variable"; exit 1; }
    list="$list ${line#$variable: }"
  done
  [ -n "${list// }" ] || { echo "clock_report: no Liberty files for the $corner corner"; exit 1; }
  libraries[$corner]=$list
  echo "clock_report: $corner corner reads $(echo $list | wc -w) Liberty files ($variables)"
done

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
  CLOCK_REPORT_CORNER=$1 CLOCK_REPORT_MODE=$2 CLOCK_REPORT_SPEF=$spef CLOCK_REPORT_LIBS=${libraries[$1]} \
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
# A session that exits 1 has only missed limits, and its summary must agree with its
# FIGURE lines. Anything else that is not a clean exit is an error.
failed=0
missed=0
for corner in $corners; do
  for mode in $modes; do
    log=$work/${corner}_$mode.log
    status=$(cat "$work/${corner}_$mode.status" 2>/dev/null || echo missing)
    grep -E "^(clock_report:|FIGURE) " "$log"
    figures=$(grep -c "^FIGURE " "$log" 2>/dev/null)
    misses=$(grep -cE "^FIGURE .* FAIL( |$)" "$log" 2>/dev/null)
    summary=$(sed -n "s/^clock_report: $corner $mode: \([0-9]*\) figures failed, 0 unmeasured\$/\1/p" "$log")
    if [ "${figures:-0}" -eq 0 ]; then
      failed=1
      echo "clock_report: $corner $mode printed no figures"
    elif [ "$status" = 0 ] && [ "$summary" = 0 ] && [ "$misses" -eq 0 ]; then
      :
    elif [ "$status" = 1 ] && [ -n "$summary" ] && [ "$summary" -gt 0 ] && [ "$summary" = "$misses" ]; then
      missed=1
      echo "clock_report: $corner $mode missed $misses limits"
    else
      failed=1
      echo "clock_report: $corner $mode FAIL (exit $status)"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL"
  exit 1
fi
if [ $missed -ne 0 ]; then
  if [ $report_only -ne 0 ]; then
    echo "clock_report: limits missed, reported only"
    exit 0
  fi
  echo "clock_report: FAIL"
  exit 1
fi
echo "clock_report: PASS"
