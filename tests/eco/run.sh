#!/bin/bash
# Run the ECO violation sorting on reports with known results
set -euo pipefail
command -v tclsh >/dev/null || { echo "eco_violations: FAIL (no tclsh)"; exit 1; }
exec tclsh "$(dirname "$0")/run.tcl"
