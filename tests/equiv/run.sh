#!/usr/bin/env bash
# Equivalence proofs of the mutants that no bench run catches, and their controls
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/tests/equiv
out=$repo/build/equiv
limit=${EQUIV_TIMEOUT:-1800}
mkdir -p "$out"

fifo_files="elara_corner_turn_fifo.sv elara_egress.sv"
forward_files="elara_forward.sv elara_fp_fma.sv elara_fp_recip.sv elara_fp_recip_table.sv elara_fp_mul.sv elara_fp_booth_mul.sv elara_fp_csa_tree.sv elara_fp_prefix_add.sv elara_fp_lzc.sv"
corner_files="elara_corner_turn.sv elara_corner_turn_fifo.sv elara_sram_1r1w128x64.sv"
units_files="elara_fp_fma.sv elara_fp_recip.sv elara_fp_recip_table.sv elara_fp_mul.sv elara_fp_booth_mul.sv elara_fp_csa_tree.sv elara_fp_prefix_add.sv elara_fp_lzc.sv"
units="EQUIV_CUT=elara_fp_fma,elara_fp_recip,elara_fp_mul"
rows="EQUIV_PROBE=tile_rows[0],tile_rows[1]"
state="EQUIV_PROBE=$(printf 'gen_state[%d].c_q,gen_state[%d].d_q,' $(seq 0 15 | sed 'p'))"
functions="EQUIV_FUNCTIONS=elara_fp_booth_mul,elara_fp_csa_tree,elara_fp_prefix_add,elara_fp_lzc,elara_fp_recip_table"
fma_files="elara_fp_fma.sv elara_fp_booth_mul.sv elara_fp_csa_tree.sv elara_fp_prefix_add.sv elara_fp_lzc.sv"

# name, top, miter and its defines, patch, expected verdict, RTL files, read_slang options, settings
# REFUSED expects prepare.py to refuse a module with state as a function.
proofs=(
  "fma_nan_a|elara_fp_fma|fma_nan_miter.sv|$here/mutants/fma_nan_a.patch|PASS|$fma_files"
  "fma_nan_a_control|elara_fp_fma|fma_nan_miter.sv|$repo/tests/cases/equiv_fma_nan_b.patch|FAIL|$fma_files"
  "nan_rules|nan_units|nan_rules.sv|none|PASS|$units_files||EQUIV_SINGLE=1"
  "nan_rules_control|nan_units|nan_rules.sv|$repo/tests/cases/equiv_fma_nan_b.patch|FAIL|$units_files||EQUIV_SINGLE=1"
  "fifo_entry5|fifo_egress|fifo_entry_miter.sv|$here/mutants/fifo_entry5.patch|PASS|$fifo_files"
  "fifo_entry5_outside_reset|fifo_egress|fifo_entry_miter.sv -DOUTSIDE_RESET|$here/mutants/fifo_entry5.patch|PASS|$fifo_files"
  "fifo_entry5_every_cycle|fifo_egress|fifo_entry_miter.sv -DEVERY_CYCLE|$here/mutants/fifo_entry5.patch|FAIL|$fifo_files"
  "fifo_entry0|fifo_egress|fifo_entry_miter.sv|$here/mutants/fifo_entry0.patch|PASS|$fifo_files"
  "fifo_entry0_outside_reset|fifo_egress|fifo_entry_miter.sv -DOUTSIDE_RESET|$here/mutants/fifo_entry0.patch|FAIL|$fifo_files"
  "fifo_entry_control|fifo_egress|fifo_entry_miter.sv|$repo/tests/cases/equiv_fifo_entry_write.patch|FAIL|$fifo_files"
  "forward_stage8|elara_forward|forward_miter.sv|$here/mutants/forward_stage8.patch|PASS|$forward_files|-G BATCH_LINES=16"
  "forward_stage8_cut|elara_forward|forward_miter.sv|$here/mutants/forward_stage8.patch|PASS|$forward_files|-G BATCH_LINES=16|$units"
  "forward_stage7_cut|elara_forward|forward_miter.sv|$here/mutants/forward_stage7.patch|PASS|$forward_files|-G BATCH_LINES=16|$units"
  "forward_cut_control|elara_forward|forward_miter.sv|$repo/tests/cases/equiv_forward_stage_valid.patch|FAIL|$forward_files|-G BATCH_LINES=16|$units"
  "forward_stage_control|elara_forward|forward_miter.sv|$repo/tests/cases/equiv_forward_stage_valid.patch|FAIL|$forward_files|-G BATCH_LINES=16"
  "forward_stage1_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage1.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_stage2_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage2.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_stage3_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage3.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_stage4_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage4.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_stage5_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage5.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_stage6_state|elara_forward|forward_miter.sv -DSTATE|$here/mutants/forward_stage6.patch|PASS|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "forward_state_control|elara_forward|forward_miter.sv -DSTATE|$repo/tests/cases/equiv_forward_stage_valid.patch|FAIL|$forward_files|-G BATCH_LINES=16|$functions $state EQUIV_INDUCTION=14"
  "functions_refused|elara_forward|forward_miter.sv|none|REFUSED|$forward_files|-G BATCH_LINES=16|EQUIV_FUNCTIONS=elara_fp_mul"
  "store_fill_rows|elara_corner_turn|corner_turn_miter.sv -DROWS|$here/mutants/store_fill.patch|PASS|$corner_files|-G BATCH_LINES=16|$rows"
  "store_fill|elara_corner_turn|corner_turn_miter.sv|$here/mutants/store_fill.patch|PASS|$corner_files|-G BATCH_LINES=16|$rows EQUIV_REPLACE=1"
  "store_fill_drain_control|elara_corner_turn|corner_turn_miter.sv|$repo/tests/cases/equiv_store_drain.patch|FAIL|$corner_files|-G BATCH_LINES=16|$rows EQUIV_REPLACE=1"
  "store_fill_control|elara_corner_turn|corner_turn_miter.sv -DROWS|$repo/tests/cases/equiv_store_rows.patch|FAIL|$corner_files|-G BATCH_LINES=16|$rows"
)

# Run only when named: without the function cuts and the state invariants it
# timed out after 1500 s. forward_stage3_state proves the same fault.
slow=(
  "forward_stage3|elara_forward|forward_miter.sv|$here/mutants/forward_stage3.patch|PASS|$forward_files|-G BATCH_LINES=16"
)

failures=0

prove() {
  local name=$1 top=$2 miter="$3 " patch=$4 expected=$5 files=$6 slang=$7 settings=$8 library=
  if [[ " $files " == *" elara_sram_1r1w128x64.sv "* ]]; then
    library=$repo/models/fakeregfile_128x64.sv
  fi
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$repo/rtl" "$work/rtl"
  if [ "$patch" != "none" ] && ! (cd "$work" && patch -s -p1 <"$patch") >"$work/patch.log" 2>&1; then
    echo "EQUIV FAIL: $name: $(basename "$patch") does not apply"
    return 1
  fi

  local gold="$here/clock_gate.sv" gate="$here/clock_gate.sv" file
  if [ -f "$here/$top.sv" ]; then
    gold="$gold $here/$top.sv"
    gate="$gate $here/$top.sv"
  fi
  for file in $files; do
    gold="$gold $repo/rtl/$file"
    gate="$gate $work/rtl/$file"
  done

  local -a assignments
  read -ra assignments <<<"$settings"
  if ! env EQUIV_PROBE= EQUIV_REPLACE= EQUIV_SINGLE= EQUIV_FUNCTIONS= EQUIV_CUT="${library:+fakeregfile_128x64}" "${assignments[@]}" \
      EQUIV_TOP="$top" EQUIV_GOLD="$gold" EQUIV_GATE="$gate" \
      EQUIV_MITER="$here/${miter%% *}" EQUIV_DEFINES="${miter#* }" EQUIV_OUT="$work/miter.il" \
      EQUIV_SLANG="$slang" EQUIV_LIB="$library" \
      timeout "$limit" yosys -q -l "$work/prepare.log" -y "$here/prepare.py" >"$work/prepare.out" 2>&1; then
    if [ "$expected" = REFUSED ] && grep -q "cannot be cut as a function" "$work/prepare.out"; then
      echo "equiv $name: REFUSED as expected"
      return 0
    fi
    cat "$work/prepare.out"
    echo "EQUIV FAIL: $name: the miter was not built (see $work/prepare.log)"
    return 1
  fi

  # PDR by default, k-induction of the given depth where a row asks for it
  local engine="abc scorr; pdr" depth= assignment
  for assignment in $settings; do
    case $assignment in
      EQUIV_INDUCTION=*) engine="smtbmc yices"; depth="depth ${assignment#EQUIV_INDUCTION=}" ;;
    esac
  done
  cat >"$work/proof.sby" <<SBY
[options]
mode prove
$depth
timeout $limit

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter
setundef -zero -init
opt_merge -share_all

[files]
$work/miter.il
SBY
  local start=$SECONDS
  (cd "$work" && sby -f proof.sby >sby.log 2>&1)
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -n 1)
  local seconds=$((SECONDS - start))
  if [ "$verdict" = "$expected" ]; then
    echo "equiv $name: $verdict as expected, ${seconds} s"
    return 0
  fi
  tail -n 20 "$work/sby.log"
  echo "EQUIV FAIL: $name: ${verdict:-no verdict} where $expected was expected, ${seconds} s"
  return 1
}

selected=("${proofs[@]}")
if [ "$#" -gt 0 ]; then
  selected+=("${slow[@]}")
fi

# EQUIV_JOBS proofs at a time, each on one thread
jobs=${EQUIV_JOBS:-1}
ran=" "
for entry in "${selected[@]}"; do
  IFS='|' read -r name top miter patch expected files slang settings <<<"$entry"
  if [ "$#" -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  ran="$ran$name "
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$out/$name.result" "$out/$name.status"
  (
    prove "$name" "$top" "$miter" "$patch" "$expected" "$files" "$slang" "$settings" >"$out/$name.result" 2>&1
    echo $? >"$out/$name.status"
  ) &
done
wait

for name in $ran; do
  cat "$out/$name.result"
  if [ "$(cat "$out/$name.status" 2>/dev/null)" != 0 ]; then
    failures=$((failures + 1))
  fi
done

for name in "$@"; do
  if [[ "$ran" != *" $name "* ]]; then
    echo "EQUIV FAIL: no proof named $name"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "EQUIV FAIL: $failures of the proofs"
  exit 1
fi
echo "EQUIV PASS"
