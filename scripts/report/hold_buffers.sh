#!/usr/bin/env bash
# Hold buffer classes

set -u

usage() {
  echo "usage: hold_buffers.sh [--results DIR] [--odb FILE] [--spef FILE] [--stages 'ODB ...']"
  echo "                       [--sdc DIR] [--parts N] [--jobs N] [--threads N] [--reuse] [--work DIR]"
  exit 2
}

here=$(cd "$(dirname "$0")/../.." && pwd)
results=$here/build/flow/results/asap7/twinberry_l0p/base
odb=""
spef=""
stages=""
sdc=$here/sdc
parts=1
jobs=2
threads=2
reuse=0
work=$here/build/hold_buffers

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --results) results=${2:?}; shift 2 ;;
    --odb) odb=${2:?}; shift 2 ;;
    --spef) spef=${2:?}; shift 2 ;;
    --stages) stages=${2:?}; shift 2 ;;
    --sdc) sdc=${2:?}; shift 2 ;;
    --parts) parts=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --threads) threads=${2:?}; shift 2 ;;
    --reuse) reuse=1; shift ;;
    --work) work=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
for count in "$parts" "$jobs" "$threads"; do
  [[ $count =~ ^[1-9][0-9]?$ ]] || usage
done
odb=${odb:-$results/6_final.odb}
spef=${spef:-$(dirname "$odb")/6_final.spef}
stages=${stages:-$results/4_cts.odb $results/5_1_grt.odb $results/5_route_pre_eco.odb}
for file in "$odb" "$spef" $stages "$sdc/twinberry_l0p.tcl" "$sdc/flow.sdc" "$sdc/func_g6.sdc" "$sdc/func_g5.sdc" "$sdc/scan_shift.sdc"; do
  [ -f "$file" ] || { echo "hold_buffers: FAIL, no file $file"; exit 1; }
done
command -v openroad > /dev/null || { echo "hold_buffers: FAIL, no openroad"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "hold_buffers: FAIL, FLOW_HOME is not set"; exit 1; }
odb=$(realpath "$odb")
spef=$(realpath "$spef")
sdc=$(realpath "$sdc")
mkdir -p "$work" || exit 1
work=$(realpath "$work")
started=$(date +%s)
echo "hold_buffers: database $odb"
echo "hold_buffers: parasitics $spef"
echo "hold_buffers: constraints $sdc"

# Take each corner's Liberty from the flow's configuration
# Make's settings from a calling flow are kept out, since they would override the
# configuration's own.
declare -A flow_libs signoff_libs
for corner in slow fast; do
  variable=$([ $corner = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES)
  line=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$here/flow/config.mk" WORK_HOME="$work/flow" "print-$variable" 2>/dev/null | grep "^$variable: ")
  [ -n "$line" ] || { echo "hold_buffers: FAIL, the flow's configuration gives no $variable"; exit 1; }
  flow_libs[$corner]=${line#$variable: }

  # Mend the clock gates for the sign-off modes
  # OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1
  # while the kit's clock arcs carry a when condition, so scan shift would lose the lane and
  # macro registers' clocks. The sequential files are read from copies without it, as
  # sign-off reads them.
  list=""
  for library in ${flow_libs[$corner]}; do
    case $(basename "$library") in
      asap7sc7p5t_SEQ_*)
        mended=$work/liberty/$(basename "$library" .gz)
        mkdir -p "$work/liberty"
        removed=$(zcat -f "$library" | grep -c 'when : "(ENA) + (!ENA \* SE)";')
        [ "$removed" -gt 0 ] || { echo "hold_buffers: FAIL, no clock gate condition in $library"; exit 1; }
        zcat -f "$library" | sed '/when : "(ENA) + (!ENA \* SE)";/d' > "$mended" || exit 1
        echo "hold_buffers: $(basename "$mended") without $removed clock gate conditions"
        list="$list $mended"
        ;;
      *) list="$list $library" ;;
    esac
  done
  signoff_libs[$corner]=$list
done

# List the hold buffers of each stage
names() {
  HOLD_BUFFERS_STEP=names HOLD_BUFFERS_ODB=$1 HOLD_BUFFERS_OUT=$work/names_$(basename "$1" .odb).txt \
    openroad -no_init -no_splash -exit "$here/scripts/report/hold_buffers.tcl" > "$work/names_$(basename "$1" .odb).log" 2>&1
}
for stage in $stages "$odb"; do
  names "$stage" || { echo "hold_buffers: FAIL, listing $(basename "$stage"), see $work/names_$(basename "$stage" .odb).log"; exit 1; }
  grep "^hold_buffers:" "$work/names_$(basename "$stage" .odb).log"
done

# Time the hold buffers in one session for each view
# The flow's merged view with both corners loaded finds the ends that class each chain, as
# the closure record classed them. The same view one corner a session tells the ends that
# only the merged view fails. Sign-off's modes run one corner a session.
run() {
  local name=$1 mode=$2 corners=$3 ends=$4 libs=$5 part=$6
  HOLD_BUFFERS_PART=$part HOLD_BUFFERS_PARTS=$parts HOLD_BUFFERS_STEP=timing HOLD_BUFFERS_ODB=$odb HOLD_BUFFERS_SPEF=$spef HOLD_BUFFERS_SDC_DIR=$sdc HOLD_BUFFERS_MODE=$mode \
    HOLD_BUFFERS_CORNERS=$corners HOLD_BUFFERS_ENDS=$ends HOLD_BUFFERS_OUT=$work/$name.txt \
    HOLD_BUFFERS_LIBS_slow=$([ "$libs" = signoff ] && echo "${signoff_libs[slow]}" || echo "${flow_libs[slow]}") \
    HOLD_BUFFERS_LIBS_fast=$([ "$libs" = signoff ] && echo "${signoff_libs[fast]}" || echo "${flow_libs[fast]}") \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/scripts/report/hold_buffers.tcl" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

# Split the merged view's chain tracing into parts that run side by side
sessions=""
for part in $(seq "$parts"); do
  sessions="$sessions flow_both_$part:flow:slow+fast:1:flow:$part"
done
for mode in flow func_g6 func_g5 scan_shift; do
  for corner in slow fast; do
    sessions="$sessions ${mode}_$corner:$mode:$corner:0:$([ $mode = flow ] && echo flow || echo signoff):1"
  done
done
# Keep a finished session with --reuse
# Only its exit status, its DONE line and the constraints named in its log are checked
# here, so the work folder must come from the same database and Liberty.
running=0
for session in $sessions; do
  IFS=: read -r name mode corners ends libs part <<< "$session"
  if [ $reuse -eq 1 ] && [ "$(cat "$work/$name.status" 2>/dev/null)" = 0 ] && grep -q "^DONE " "$work/$name.txt" \
    && grep -qxF "hold_buffers: reading $sdc/$mode.sdc" "$work/$name.log"; then
    echo "hold_buffers: $name kept from an earlier run, log $work/$name.log"
    continue
  fi
  rm -f "$work/$name.status" "$work/$name.txt"
  echo "hold_buffers: $name started, log $work/$name.log"
  run "$name" "$mode" "${corners/+/ }" "$ends" "$libs" "$part" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Check every session
failed=0
for session in $sessions; do
  name=${session%%:*}
  status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
  grep "^hold_buffers:" "$work/$name.log"
  if [ "$status" != 0 ] || ! grep -q "^DONE " "$work/$name.txt" 2>/dev/null; then
    echo "hold_buffers: $name FAIL (exit $status), see $work/$name.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || { echo "hold_buffers: FAIL"; exit 1; }

# Class the chains and write the table
"${PYTHON_EXE:-python3}" "$here/scripts/report/hold_buffers.py" "$work" "$parts" $stages "$odb" | tee "$work/table.txt"
status=${PIPESTATUS[0]}
echo "hold_buffers: $(( ($(date +%s) - started) / 60 )) minutes"
[ "$status" -eq 0 ] || { echo "hold_buffers: FAIL"; exit 1; }
echo "hold_buffers: table in $work/table.txt"
