#!/bin/sh
# check_log.py passes a DRT-1231 that the ECO stage recovered from, and fails one that it did not
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
failures=0

if ! python3 "$root/flow/check_log.py" "$root/tests/cases/eco_route_recovered.log"; then
  echo "FAIL: a recovered DRT-1231 was refused"
  failures=$((failures + 1))
fi
if python3 "$root/flow/check_log.py" "$root/tests/cases/eco_route_unrecovered.log"; then
  echo "FAIL: a DRT-1231 whose recovery names another pin was accepted"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FLOWLOG FAIL: $failures"
  exit 1
fi
echo "FLOWLOG PASS"
