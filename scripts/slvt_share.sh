#!/bin/sh
# SLVT share of the standard cells

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/twinberry_l0p/base
limit_pct=32

# Take the latest stage of the flow unless a database or netlist is given
design=${1:-}
if [ -z "$design" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      design=$results/$stage.odb
      break
    fi
  done
fi
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "slvt_share: no database or netlist ${design:-in $results}"
  echo "slvt_share: FAIL"
  exit 1
fi
echo "slvt_share: reading $design"

out=$root/build/checks/slvt
mkdir -p "$out"
cells=$out/cells.txt
rm -f "$cells"

# List the master of every instance, one a line
case $design in
  *.odb)
    if ! command -v openroad > /dev/null; then
      echo "slvt_share: openroad is not installed"
      echo "slvt_share: FAIL"
      exit 1
    fi
    cat > "$out/list_cells.tcl" <<EOF
read_db {$design}
set list [open {$cells} w]
foreach inst [[ord::get_db_block] getInsts] {
  puts \$list [[\$inst getMaster] getName]
}
close \$list
EOF
    if ! openroad -no_init -no_splash -exit "$out/list_cells.tcl" > "$out/openroad.log" 2>&1; then
      tail -5 "$out/openroad.log"
      echo "slvt_share: openroad could not read $design"
      echo "slvt_share: FAIL"
      exit 1
    fi
    ;;
  *.v)
    awk '$1 ~ /^[A-Za-z0-9_]+$/ && $2 != "" && $1 !~ /^(module|input|output|inout|wire|assign|endmodule|reg)$/ {print $1}' \
      "$design" > "$cells"
    ;;
  *)
    echo "slvt_share: $design is neither a .odb database nor a .v netlist"
    echo "slvt_share: FAIL"
    exit 1
    ;;
esac

# Count standard cells by threshold voltage. Taps, fill and decaps carry no logic and
# are left out, because counting them would lower the share.
awk -v limit="$limit_pct" '
  /_ASAP7_75t_(L|R|SL|SRAM)$/ {
    if ($1 ~ /^(TAPCELL|FILLER|DECAP)/) {
      physical++
      next
    }
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    total++
    next
  }
  { other++ }
  END {
    if (total == 0) {
      print "slvt_share: no standard cells found"
      print "slvt_share: FAIL"
      exit 1
    }
    share = 100.0 * count["SL"] / total
    printf "slvt_share: %d standard cells: %d LVT, %d RVT, %d SLVT, %d SRAM-Vt\n", total, count["L"], count["R"], count["SL"], count["SRAM"]
    printf "slvt_share: %d taps, fill and decaps and %d other instances (macros) not counted\n", physical, other
    printf "slvt_share: SLVT share %.2f%% of cells, limit %d%%\n", share, limit
    if (share > limit) {
      print "slvt_share: FAIL"
      exit 1
    }
    print "slvt_share: PASS"
  }' "$cells"
