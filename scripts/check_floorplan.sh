#!/bin/sh
# Floorplan and scan check of a placed database
set -e
odb=${1:?usage: check_floorplan.sh PLACED.odb}
[ -f "$odb" ] || { echo "check_floorplan: no database $odb"; exit 1; }
here=$(cd "$(dirname "$0")/.." && pwd)
echo "check_floorplan: $odb"
CHECK_ODB=$odb PROJECT_DIR=$here openroad -no_init -no_splash -exit "$here/scripts/check_floorplan.tcl"
