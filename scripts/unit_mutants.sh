#!/bin/bash
# The mutants that survive the sign-off command's draw on the full-chip bench, each applied to a
# copy of its unit's RTL and run on the unit bench, which must fail. The counter_bank mutant is
# equivalent and is proved so instead, and the proof must fail on a carry loaded as 1.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

build=build/unit/mutants
rm -rf "$build"
mkdir -p "$build"
failed=0

# a copy of the RTL with one substitution, which must match exactly one line
mutate() {
  local name=$1
  local file=$2
  local pattern=$3
  local replacement=$4
  local matches
  mkdir -p "$build/$name"
  cp rtl/*.sv "$build/$name/"
  matches=$(grep -c -- "$pattern" "rtl/$file")
  if [ "$matches" -ne 1 ]; then
    echo "FAIL $name: '$pattern' matches $matches lines of rtl/$file"
    return 1
  fi
  sed -i "s/$pattern/$replacement/" "$build/$name/$file"
  diff "rtl/$file" "$build/$name/$file" > "$build/$name/change.diff"
  return 0
}

# the bench must run and report its own failure; a build error catches nothing
expect_caught() {
  local name=$1
  local bench=$2
  local log=$build/$name/sim/$bench.log
  UNIT_RTL=$build/$name UNIT_BUILD=$build/$name/sim bash scripts/unit_tests.sh "$bench" > "$build/$name/unit.log" 2>&1
  if [ -f "$log" ] && grep -q "^UNIT $bench FAIL" "$log"; then
    echo "caught $name by the $bench bench: $(grep -m 1 '^error' "$log")"
  else
    echo "FAIL $name: the $bench bench did not fail on it, $build/$name/unit.log"
    failed=1
  fi
}

# equivalence of counter_bank and a copy, both with the clock gate cell model, from any common state
prove_equivalent() {
  local name=$1
  local copy=$build/$name/counter_bank.sv
  cat > "$build/$name/equiv.ys" <<EOF
read_slang -j 1 --top counter_bank --ignore-assertions rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/counter_bank.sv
proc
flatten
hierarchy -top counter_bank
clk2fflogic
opt -fast
rename counter_bank gold
design -stash original
read_slang -j 1 --top counter_bank --ignore-assertions rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv $copy
proc
flatten
hierarchy -top counter_bank
clk2fflogic
opt -fast
rename counter_bank gate
design -copy-from original -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
EOF
  timeout 300 yosys -q -l "$build/$name/equiv.log" -s "$build/$name/equiv.ys" > /dev/null 2>&1
}

# reset_sync of lane 1's receiver: no reset in test mode
if mutate reset_test_mode reset_sync.sv 'test_mode ? !rst_n_in : !stage2_n' "test_mode ? 1'b0 : !stage2_n"; then
  expect_caught reset_test_mode reset_sync
else
  failed=1
fi

# bit_sync stage 1 of bit 1 of lane 1's read pointer into the write side, loaded with 1 on every lane edge
if mutate read_pointer_bit1 elastic_buffer.sv '\.d(rd_gray),' ".d(rd_gray | 4'b0010),"; then
  expect_caught read_pointer_bit1 elastic_buffer
else
  failed=1
fi

# counter_bank: the carry loaded under a reset or clear, which the RTL already loads as 0
if mutate carry_clear_0 counter_bank.sv "carry\[i\] <= 1'b0;" "carry[i] <= 1'b0;"; then
  if prove_equivalent carry_clear_0 && grep -q 'Equivalence successfully proven' "$build/carry_clear_0/equiv.log"; then
    echo "equivalent carry_clear_0: $(grep -m 1 'Of those cells' "$build/carry_clear_0/equiv.log" | sed 's/^ *//')"
  else
    echo "FAIL carry_clear_0: equivalence not proved, $build/carry_clear_0/equiv.log"
    failed=1
  fi
else
  failed=1
fi

# the same carry loaded as 1, which the proof must reject and the bench must catch
if mutate carry_clear_1 counter_bank.sv "carry\[i\] <= 1'b0;" "carry[i] <= 1'b1;"; then
  if prove_equivalent carry_clear_1; then
    echo "FAIL carry_clear_1: proved equivalent, so the proof cannot tell"
    failed=1
  elif grep -q 'unproven \$equiv cells' "$build/carry_clear_1/equiv.log"; then
    echo "rejected carry_clear_1: $(grep -m 1 '^ERROR' "$build/carry_clear_1/equiv.log")"
  else
    echo "FAIL carry_clear_1: the proof did not run, $build/carry_clear_1/equiv.log"
    failed=1
  fi
  expect_caught carry_clear_1 counter_bank
else
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "PASS unit mutants"
else
  echo "FAIL unit mutants"
fi
exit $failed
