#!/bin/sh
# The ECO stage's checks must give each case of tests/eco/checks.tcl its expected result
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/eco
log=$work/checks.log
rm -rf "$work"
mkdir -p "$work"

timeout 300 openroad -exit -no_init -threads 1 "$root/tests/eco/checks.tcl" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
failures=$(grep -c '^FAIL ' "$log")

# A session that stops before its summary line fails, whatever it printed.
if ! grep -qE '^ECO check cases: [0-9]+, failures: 0$' "$log" || [ "$status" -ne 0 ]; then
  if [ "$failures" -eq 0 ]; then
    echo "OpenROAD stopped (exit $status) before the last case, see $log"
    tail -5 "$log"
    failures=1
  fi
  echo "ECOCHECK FAIL: $failures"
  exit 1
fi
grep '^ECO check cases: ' "$log"
echo "ECOCHECK PASS"
