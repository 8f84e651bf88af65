#!/bin/bash
# usage: x_check.sh WORK_DIR SIMULATOR_COMMAND...
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 WORK_DIR SIMULATOR_COMMAND..." >&2
  exit 2
fi
work=$1
shift
mkdir -p "$work" || exit 2
log=$work/run.log

started=$(date +%s%N)
"$@" > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - started) / 1000000 ))

grep '^X ' "$log"
if [ $status -eq 0 ] && grep -q '^x check: PASS' "$log"; then
  echo "$(grep '^x check: PASS' "$log") ($milliseconds ms)"
  exit 0
fi
if ! grep '^x check: FAIL' "$log"; then
  tail -n 20 "$log"
fi
echo "x check: FAIL, simulator exit $status ($log)"
exit 1
