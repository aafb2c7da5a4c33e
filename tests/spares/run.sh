#!/bin/sh
# check_spares.py must pass the spare test block and fail each faulty copy for its own reason
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/spares
lef_dir=$root/build/platform/asap7_m7/lef
rm -rf "$work"
mkdir -p "$work"
count=0
failures=0

# Test block and its faulty copies
if ! timeout 300 openroad -exit -no_init -threads 1 "$root/tests/cases/spares_block.tcl" >"$work/block.log" 2>&1; then
  echo "FAIL block: tests/cases/spares_block.tcl stopped, see $work/block.log"
  tail -5 "$work/block.log"
  echo "SPARECHECK FAIL: 1"
  exit 1
fi
if ! timeout 300 openroad -python -no_init -threads 1 "$root/tests/spares/faults.py" "$work/good.odb" \
  >"$work/faults.log" 2>&1; then
  echo "FAIL faults: tests/spares/faults.py stopped, see $work/faults.log"
  tail -5 "$work/faults.log"
  echo "SPARECHECK FAIL: 1"
  exit 1
fi
sed 's/^hold .*/hold      HB4xp67_ASAP7_75t_R   two/' "$root/flow/spare_mix.txt" >"$work/plan_unparsed.txt"

# check NAME EXPECTED ARGUMENTS...
# EXPECTED is PASS, or a pattern that one FAULT line must match. A run that
# stops before its last line fails, whatever it printed.
check() {
  name=$1
  expected=$2
  shift 2
  count=$((count + 1))
  log=$work/$name.log
  timeout 300 openroad -python -no_init -threads 1 "$root/scripts/check_spares.py" "$@" >"$log" 2>&1
  status=$?
  verdict=$(grep -E '^SPARES (PASS|FAIL: [0-9]+)$' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    echo "FAIL $name: check stopped (exit $status), see $log"
    tail -3 "$log"
    failures=$((failures + 1))
  elif [ "$expected" = PASS ]; then
    if [ "$verdict" = "SPARES PASS" ] && [ "$status" -eq 0 ]; then
      echo "PASS $name: $verdict"
    else
      echo "FAIL $name: $verdict (exit $status), expected SPARES PASS"
      grep '^FAULT: ' "$log" | head -3
      failures=$((failures + 1))
    fi
  elif [ "$verdict" != "SPARES PASS" ] && [ "$status" -ne 0 ] && grep -qE "^FAULT: $expected" "$log"; then
    echo "PASS $name: $(grep -E "^FAULT: $expected" "$log" | head -1 | cut -c1-160)"
  else
    echo "FAIL $name: $verdict (exit $status), expected a fault matching: $expected"
    grep '^FAULT: ' "$log" | head -3
    failures=$((failures + 1))
  fi
}

lefs="--lef $lef_dir/asap7_tech_1x_201209.lef --lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs --lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef_dir/fakeregfile_128x64.lef"

# Placed databases
check good PASS "$work/good.odb"
check group_removed 'register u_mid\.\S+ \(clk\) misses the rule: .*has only gates 0/30' "$work/group_removed.odb"
check flops_out_of_reach 'register u_left\.\S+ \(clk\) misses the rule: .*g00 only partly in reach' \
  "$work/flops_out_of_reach.odb"
check floating_input 'spare_g01_nand2_1 input A is floating' "$work/floating_input.odb"
check not_firm 'spare_g02_inv_2 is PLACED, not FIRM' "$work/not_firm.odb"
check no_dont_touch 'spare_g00_xor2_0 without dont_touch' "$work/no_dont_touch.odb"
check no_spares 'no spare found' "$work/no_spares.odb"
check no_registers 'no register found' "$work/no_registers.odb"
check bad_name 'spare_g01_inverter_3: name does not parse' "$work/bad_name.odb"
check wrong_master 'spare_g01_nand2_0: master NAND2xp5_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R' "$work/wrong_master.odb"
check mix_short 'group g01: 1 hold, plan 2' "$work/mix_short.odb"
check apb_lost 'group g02: holds apbflop but no apb_clk register is in reach' "$work/apb_lost.odb"
check output_connected 'spare_g00_inv_0 output Y is connected' "$work/output_connected.odb"
check tie_reaches_register 'tie net spare_g00_low_8 reaches u_left\.state_q\\\[1\\\] SE' \
  "$work/tie_reaches_register.odb"
check tie_other_group 'tie net spare_g00_low_8 reaches spare_g01_inv_0 A' "$work/tie_other_group.odb"
check tie_fanout 'tie net spare_g00_low_0 drives 11 inputs, plan at most 10' "$work/tie_fanout.odb"
check not_tie_driven 'spare_g00_flop_0 input CLK is on net clk_left, not driven by a spare tie cell' \
  "$work/not_tie_driven.odb"
check tie_net_no_dont_touch 'tie net spare_g02_low_3 without dont_touch' "$work/tie_net_no_dont_touch.odb"
check clock_untraced 'register u_right\.state_q\\\[0\\\]: clock not traced' "$work/clock_untraced.odb"
check missing_database 'missing file .*absent\.odb' "$work/absent.odb"
check plan_unparsed 'plan .* line [0-9]+ unparsed: hold' --plan "$work/plan_unparsed.txt" "$work/good.odb"
check group_on_macro 'spare_g03_\S+ lies on macro u_bank\.u_macro or within its 2\.16 um halo' "$work/group_on_macro.odb"
check group_in_channel 'spare_g03_\S+ lies in the soft placement blockage' "$work/group_in_channel.odb"
check group_under_blockage 'spare_g01_\S+ lies in the hard placement blockage' "$work/group_under_blockage.odb"
check spare_off_site 'spare_g03_inv_0 at x [0-9.]+ is off the site grid of row ROW_2$' "$work/spare_off_site.odb"
check spare_off_row 'spare_g03_tie_0 at \([0-9.]+, [0-9.]+\) is on no row' "$work/spare_off_row.odb"
check spare_flipped 'spare_g01_nor2_0 is MX, row ROW_76_east is R0' "$work/spare_flipped.odb"
check spares_overlap 'spare_g01_inv_1 overlaps spare_g01_inv_0' "$work/spares_overlap.odb"
check second_stage_away 'register u_sync\.stage1 \(clk\) misses the rule' "$work/second_stage_away.odb"
check reset_two_flops 'rst_n reaches u_left\.state_q\\\[2\\\], which is not a synchronizer first stage' \
  "$work/reset_two_flops.odb"

# Against the spare stage's own output
# Group 3 reaches only registers that group 2 reaches too, so the rule alone
# passes without it, and only the reference finds it gone or moved.
check good_reference PASS "$work/good.odb" --reference "$work/good.odb"
check redundant_removed PASS "$work/redundant_removed.odb"
check redundant_removed_reference 'spare_g03_\S+ of the reference is missing' \
  "$work/redundant_removed.odb" --reference "$work/good.odb"
check redundant_flops_out PASS "$work/redundant_flops_out.odb"
check redundant_flops_out_reference 'spare_g03_flop_0 differs from the reference: location' \
  "$work/redundant_flops_out.odb" --reference "$work/good.odb"
check spare_added 'spare_g03_inv_4 is not in the reference' "$work/spare_added.odb" --reference "$work/good.odb"

# Final DEF with its database and the placed reference
check final_good PASS --def "$work/good.def" $lefs --odb "$work/good.odb" --reference "$work/good.odb"
check final_moved 'spare_g02_buf_1 differs from the reference: location' \
  --def "$work/moved.def" $lefs --odb "$work/moved.odb" --reference "$work/good.odb"
check final_rewired 'spare_g00_\S+ differs from the reference: nets .*spare_g00_low_0' \
  --def "$work/tie_fanout.def" $lefs --odb "$work/tie_fanout.odb" --reference "$work/good.odb"
check final_no_dont_touch 'spare_g00_xor2_0 without dont_touch' \
  --def "$work/good.def" $lefs --odb "$work/no_dont_touch.odb" --reference "$work/good.odb"
check final_group_removed 'spare_g01_nand2_0 of the reference is missing' \
  --def "$work/group_removed.def" $lefs --odb "$work/group_removed.odb" --reference "$work/good.odb"
check final_without_odb 'missing file .*absent\.odb' --def "$work/good.def" $lefs --odb "$work/absent.odb"
check final_on_macro 'spare_g03_\S+ lies on macro u_bank\.u_macro' \
  --def "$work/group_on_macro.def" $lefs --odb "$work/group_on_macro.odb" --reference "$work/group_on_macro.odb"
check final_in_channel 'spare_g03_\S+ lies in the soft placement blockage' \
  --def "$work/group_in_channel.def" $lefs --odb "$work/group_in_channel.odb" --reference "$work/group_in_channel.odb"

echo "Spare check cases: $count, failures: $failures"
if [ "$failures" -ne 0 ]; then
  echo "SPARECHECK FAIL: $failures"
  exit 1
fi
echo "SPARECHECK PASS"
