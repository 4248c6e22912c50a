#!/bin/sh
# Link reset sweep across the lane clock phases

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/mux
mux=$root/rtl/l0p_clock_mux.sv
plusargs=""

usage="usage: mux_runt.sh [--mux FILE] [--step PS]"
while [ $# -gt 0 ]; do
  case $1 in
    --mux)
      mux=${2:?$usage}
      shift 2
      ;;
    --step)
      plusargs="+step_ps=${2:?$usage}"
      shift 2
      ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
done

fail() {
  echo "mux_runt: $1"
  echo "mux_runt: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$mux" ] || fail "no mux source $mux"
ls "$root"/rtl/*.sv > /dev/null 2>&1 || fail "no RTL in $root/rtl"
mkdir -p "$out"
start=$(date +%s)

# Make the kit models for the clock gates, the OR3 and the other kit cells in the RTL
echo "mux_runt: kit cell models into $out/kit"
"$root/scripts/kit_models.sh" "$out/kit" > "$out/kit_models.log" 2>&1 || fail "kit_models.sh failed, see $out/kit_models.log"

# Compile the whole top from RTL, with the mux source under test in place of the design's own
rtl=$(ls "$root"/rtl/*.sv | grep -v '/l0p_clock_mux\.sv$')
bench="$root/tests/mux/l0p_mux_runt_tb.sv $root/tests/mux/l0p_mux_pulse_check.sv"
memories=$root/tests/reset/fakeram_models.v
echo "mux_runt: compiling with Icarus, mux from $mux"
# shellcheck disable=SC2086
iverilog -g2012 -o "$out/mux.vvp" -s l0p_mux_runt_tb $bench "$mux" $rtl "$memories" "$out"/kit/*.v \
  > "$out/compile.log" 2>&1 || { grep -v 'sorry:' "$out/compile.log" | head -10; fail "the Icarus compile failed, see $out/compile.log"; }

# Run the sweep
echo "mux_runt: simulating"
# shellcheck disable=SC2086
timeout 300 stdbuf -oL vvp -n "$out/mux.vvp" $plusargs > "$out/run.log" 2>&1 &
run_pid=$!
tail -n +1 -f "$out/run.log" --pid=$run_pid | grep --line-buffered '^mux_tb:'
wait $run_pid
status=$?
echo "mux_runt: ran in $(($(date +%s) - start)) s"
[ $status -eq 124 ] && fail "the simulation ran past 300 s"
if [ $status -eq 0 ] && [ "$(grep -E '^mux_tb: (PASS|FAIL)' "$out/run.log" | tail -1)" = "mux_tb: PASS" ]; then
  echo "mux_runt: PASS"
  exit 0
fi
echo "mux_runt: FAIL"
exit 1
