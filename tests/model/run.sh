#!/bin/sh
# Float64 checks of the committed solutions, then the bad solution that they must refuse
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/model
mkdir -p "$out"

python3 "$root/model/check_cases.py" >"$out/cases.log" 2>&1
status=$?
cat "$out/cases.log"
if [ "$status" -ne 0 ] || ! grep -q "^CASES PASS" "$out/cases.log"; then
  echo "MODEL FAIL: the committed cases are not within their bounds"
  exit 1
fi

python3 "$root/model/check_cases.py" bad_componentwise >"$out/bad.log" 2>&1
status=$?
cat "$out/bad.log"
if [ "$status" -ne 1 ] || ! grep -q "^CASES FAIL: bad_componentwise line 0: componentwise backward error" "$out/bad.log"; then
  echo "MODEL FAIL: the bad solution was not refused by the componentwise check"
  exit 1
fi
echo "MODEL PASS"
