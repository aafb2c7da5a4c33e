#!/bin/bash
# content_stamp.py keeps a stamp whose inputs are unchanged, rewrites it on a
# changed input, and refuses a missing one
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/stamp
rm -rf "$work"
mkdir -p "$work"
cd "$root"
stamp=$work/stage.inputs
input=$work/input.tcl
failures=0

expect() {
  if [ "$1" != "$2" ]; then
    echo "FAIL: $3 (got $1, expected $2)"
    failures=$((failures + 1))
  fi
}

echo "puts one" > "$input"
python3 scripts/content_stamp.py "$stamp" --text "threads 8" "$input" tests/stamp/run.sh
expect $? 0 "first stamp"
first=$(stat -c %y "$stamp")
sleep 1.1

touch "$input"
python3 scripts/content_stamp.py "$stamp" --text "threads 8" "$input" tests/stamp/run.sh
expect $? 0 "stamp of a touched input"
expect "$(stat -c %y "$stamp")" "$first" "a touched but unchanged input rewrote the stamp"

echo "puts two" > "$input"
python3 scripts/content_stamp.py "$stamp" --text "threads 8" "$input" tests/stamp/run.sh
expect $? 0 "stamp of a changed input"
if [ "$(stat -c %y "$stamp")" = "$first" ]; then
  echo "FAIL: a changed input left the stamp as it was"
  failures=$((failures + 1))
fi
second=$(stat -c %y "$stamp")
sleep 1.1

python3 scripts/content_stamp.py "$stamp" --text "threads 4" "$input" tests/stamp/run.sh
expect $? 0 "stamp of a changed setting"
if [ "$(stat -c %y "$stamp")" = "$second" ]; then
  echo "FAIL: a changed setting left the stamp as it was"
  failures=$((failures + 1))
fi

python3 scripts/content_stamp.py "$stamp" "$input" tests/cases/no_such_stage_input.tcl
expect $? 1 "a missing input"

python3 scripts/content_stamp.py "$stamp"
expect $? 1 "a stamp without inputs"

if [ "$failures" -ne 0 ]; then
  echo "STAMP FAIL: $failures"
  exit 1
fi
echo "STAMP PASS"
