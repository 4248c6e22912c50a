#!/bin/sh
# Testbench runs at another DESKEW_DEPTH

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

usage='usage: bench_depth.sh DEPTH "+test=NAME [PLUSARGS]"...'
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
depth=$1
shift
case $depth in
  3|4|5|6) ;;
  *) echo "bench_depth: DESKEW_DEPTH $depth is outside 3 to 6"; exit 2 ;;
esac
out=$root/build/bench_depth/depth$depth

fail() {
  echo "bench_depth: $1"
  echo "bench_depth: FAIL"
  exit 1
}

# Check the tools and inputs
command -v verilator > /dev/null || fail "verilator is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$root/fw/l0p_fw.hex" ] || fail "no firmware image fw/l0p_fw.hex"
ls "$root"/tests/cases/*.hex > /dev/null 2>&1 || fail "no case files in tests/cases"
sequential=$root/tests/scan/kit_sequential.v
memories=$root/tests/reset/fakeram_models.v
[ -f "$sequential" ] || fail "no sequential cell models $sequential"
[ -f "$memories" ] || fail "no memory models $memories"
mkdir -p "$out"
start=$(date +%s)

# Copy the RTL and set the top's default depth. The bench cannot override the parameter,
# so the default itself is changed, and the line must be there exactly once.
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
top=$out/rtl/twinberry_l0p.sv
pattern='parameter int DESKEW_DEPTH = 3\([^0-9]\|$\)'
count=$(grep -c "$pattern" "$top")
[ "$count" = 1 ] || fail "'parameter int DESKEW_DEPTH = 3' found $count times in rtl/twinberry_l0p.sv, expected once"
sed -i "s/$pattern/parameter int DESKEW_DEPTH = $depth\1/" "$top"
grep -q "parameter int DESKEW_DEPTH = $depth\([^0-9]\|$\)" "$top" || fail "the default depth was not changed"
echo "bench_depth: RTL copied to $out/rtl with DESKEW_DEPTH $depth"

# Build the kit cell models without their UDP tables, which Verilator does not read. The
# sequential cells come from the scan test's own models.
"$root/scripts/kit_models.sh" "$out/kit" > "$out/kit_models.log" 2>&1 || fail "kit_models.sh failed, see $out/kit_models.log"
rm -rf "$out/models"
mkdir -p "$out/models"
for model in "$out"/kit/*_LVT.v; do
  name=$(basename "$model" _LVT.v)
  case $name in
    *SEQ) continue ;;
  esac
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" > "$out/models/${name}_LVT.v"
done

# Build the bench with the copy. The C++ is compiled at -O0, because the bench's top becomes
# one file of about 37 MB, which took over an hour at -O1 and under 5 minutes at -O0, while
# a run takes a few seconds either way.
echo "bench_depth: building with Verilator"
build_start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module l0p_tb -Mdir "$out/verilator" \
  -I"$root/tb" -I"$out/rtl" "$root"/tb/*.sv "$out"/rtl/*.sv "$memories" "$sequential" "$out"/models/*.v \
  > "$out/build.log" 2>&1 || { grep '%Error' "$out/build.log" | head -10; fail "the Verilator build failed, see $out/build.log"; }
echo "bench_depth: built in $(($(date +%s) - build_start)) s"

# Run each from the project root, where the bench finds the firmware and the case files
cd "$root" || fail "cannot enter $root"
failed=0
index=0
for run in "$@"; do
  index=$((index + 1))
  log=$out/run$index.log
  run_start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 600 "$out/verilator/Vl0p_tb" $run +deskew_depth="$depth" +period_ns=1.0 > "$log" 2>&1
  status=$?
  # Verilator's own report follows the bench's last line, each of its lines begun with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(($(date +%s) - run_start))
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "bench_depth: $run: pass in $seconds s"
  else
    [ $status -eq 124 ] && echo "bench_depth: $run: ran past 600 s"
    grep -m 1 'BENCH FAIL' "$log"
    echo "bench_depth: $run: FAIL in $seconds s (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

echo "bench_depth: $# runs at DESKEW_DEPTH $depth in $(($(date +%s) - start)) s, $failed failed"
[ $failed -eq 0 ] || { echo "bench_depth: FAIL"; exit 1; }
echo "bench_depth: PASS"
