#!/bin/sh
# check_log.py passes a clean ECO route log and fails any DRT-1231, whatever
# line follows it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
failures=0

if ! python3 "$root/flow/check_log.py" "$root/tests/cases/eco_route_clean.log"; then
  echo "FAIL: a clean route log was refused"
  failures=$((failures + 1))
fi
for case in eco_route_recovered eco_route_unrecovered; do
  if python3 "$root/flow/check_log.py" "$root/tests/cases/$case.log"; then
    echo "FAIL: the DRT-1231 of $case.log was accepted"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FLOWLOG FAIL: $failures"
  exit 1
fi
echo "FLOWLOG PASS"
