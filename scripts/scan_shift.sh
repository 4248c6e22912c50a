#!/bin/sh
# Scan shift simulation of the stitched netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/scan
simulator=verilator

usage="usage: scan_shift.sh [--icarus] [PLACED.odb | NETLIST.v]"
while [ $# -gt 0 ]; do
  case $1 in
    --icarus)
      simulator=icarus
      shift
      ;;
    -*)
      echo "$usage"
      exit 2
      ;;
    *)
      break
      ;;
  esac
done
design=${1:-$root/build/flow/results/asap7/twinberry_l0p/base/3_place.odb}

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the tools and inputs
case $simulator in
  verilator) tools="verilator" ;;
  icarus) tools="iverilog vvp" ;;
esac
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$design" ] || fail "no database or netlist $design"
mkdir -p "$out"

# Write the netlist from the placed database
case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not installed"
    netlist=$out/$(basename "$design" .odb).v
    echo "scan_shift: writing $netlist from $design"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $out/write_netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a .odb database nor a .v netlist"
    ;;
esac

# Count the scan flops, which the chains must hold between them
flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
echo "scan_shift: $netlist has $flops scan flops"

# Build the kit cell models, with SLVT renamed from LVT
echo "scan_shift: kit cell models into $out/kit"
"$root/scripts/kit_models.sh" "$out/kit" > "$out/kit_models.log" 2>&1 || fail "kit_models.sh failed, see $out/kit_models.log"
rm -rf "$out/models"
mkdir -p "$out/models"
for model in "$out"/kit/*_LVT.v; do
  name=$(basename "$model" _LVT.v)
  if [ $simulator = verilator ]; then
    case $name in
      *SEQ) continue ;;
    esac
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" > "$out/models/${name}_LVT.v"
  else
    cp "$model" "$out/models/${name}_LVT.v"
  fi
  sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$out/models/${name}_LVT.v" > "$out/models/${name}_SLVT.v"
done

# The Verilator build takes the sequential cells from the bench, Icarus the kit's own
bench=$root/tests/scan/l0p_scan_tb.sv
memories=$root/tests/reset/fakeram_models.v
if [ $simulator = verilator ]; then
  echo "scan_shift: building with Verilator"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module l0p_scan_tb -Mdir "$out/verilator" \
    "$bench" "$netlist" "$memories" "$root/tests/scan/kit_sequential.v" "$out"/models/*.v \
    > "$out/build.log" 2>&1 || { grep '%Error' "$out/build.log" | head -10; fail "the Verilator build failed, see $out/build.log"; }
  command="$out/verilator/Vl0p_scan_tb"
else
  printf 'module TAPCELL_ASAP7_75t_L;\nendmodule\n' > "$out/models/physical_cells.v"
  echo "scan_shift: compiling with Icarus"
  iverilog -g2012 -o "$out/scan.vvp" -s l0p_scan_tb "$bench" "$netlist" "$memories" "$out"/models/*.v \
    > "$out/build.log" 2>&1 || { grep -v 'sorry:' "$out/build.log" | head -10; fail "the Icarus compile failed, see $out/build.log"; }
  command="vvp -n $out/scan.vvp"
fi

# Shift
echo "scan_shift: shifting"
start=$(date +%s)
stdbuf -oL $command +flops="$flops" 2>&1 | tee "$out/shift.log" | grep --line-buffered '^scan_tb:'
echo "scan_shift: simulation ran in $(($(date +%s) - start)) s"
if [ "$(grep -E '^scan_tb: (PASS|FAIL)' "$out/shift.log" | tail -1)" = "scan_tb: PASS" ]; then
  echo "scan_shift: PASS"
  exit 0
fi
echo "scan_shift: FAIL"
exit 1
