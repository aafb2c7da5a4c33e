#!/bin/sh
# Four-state reset check in Icarus: no control output is unknown after each reset
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -I "$root/rtl" \
  "$root/tests/xcheck/xcheck_tb.sv" "$root"/rtl/*.sv "$root"/models/*.sv \
  >"$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: compile exit $status"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: simulation exit $status"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$out/run.log" || grep -q "XCHECK FAIL" "$out/run.log"; then
  echo "XCHECK FAIL: no pass line"
  exit 1
fi
exit 0
