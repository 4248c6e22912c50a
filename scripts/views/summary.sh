#!/bin/sh
# Summary of the views or their checks

kind=$1
folder=$2
failed=0

# Print each check's findings
if [ "$kind" = checks ]; then
  for status in "$folder"/*.status; do
    log=$(cut -f4 "$status")
    echo
    grep -E '^(check_|model |  )' "$log"
  done
fi

# Print the time and result of each step
echo
echo "views: $kind, time per step"
for status in "$folder"/*.status; do
  [ -e "$status" ] || continue
  name=$(cut -f1 "$status")
  code=$(cut -f2 "$status")
  seconds=$(cut -f3 "$status")
  if [ "$code" -eq 0 ]; then
    result=pass
  else
    result="FAIL (exit $code)"
    failed=$((failed + 1))
  fi
  printf '  %-28s %6s s  %s\n' "$name" "$seconds" "$result"
done
if [ $failed -ne 0 ]; then
  echo "views: $kind FAIL, $failed of them failed"
  exit 1
fi
echo "views: $kind PASS, all of them passed"
