#!/bin/sh
# Timed step of the views and their checks
# With -k a failed step is recorded and make goes on, so that the summary reports every check.

keep=0
if [ "$1" = "-k" ]; then
  keep=1
  shift
fi
name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
echo "views: $name started"
start=$(date +%s)
"$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
printf '%s\t%s\t%s\t%s\n' "$name" "$code" "$seconds" "$log" > "$log.status"
if [ $code -eq 0 ]; then
  echo "views: $name done in $seconds s"
else
  echo "views: $name FAILED (exit $code) after $seconds s, see $log"
  tail -n 5 "$log"
fi
if [ $keep -eq 1 ]; then
  exit 0
fi
exit $code
