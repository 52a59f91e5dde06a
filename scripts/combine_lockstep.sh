#!/bin/bash
# Lockstep comparison of rtl/combine.sv against the combine of a reference commit (the RTL freeze by
# default), on random PRBs that keep the in_valid spacing and hold rule of the interface chapter.
# BAD=1 plants a fault in the present combine (exponent bits 3:1 loaded a stage late), which must fail.
set -u
cd "$(dirname "$0")/.."

reference=${REFERENCE:-6290438}
seeds=${SEEDS:-8}
cycles=${CYCLES:-1000000}
build=${LOCKSTEP_BUILD:-build/combine_lockstep}
mkdir -p "$build"

if ! git show "$reference:rtl/combine.sv" | sed 's/^module combine$/module combine_frozen/' > "$build/combine_frozen.sv" \
   || ! grep -q '^module combine_frozen' "$build/combine_frozen.sv"; then
  echo "FAIL no combine at commit $reference"
  exit 1
fi
cp rtl/combine.sv "$build/combine.sv"
if [ "${BAD:-0}" = 1 ]; then
  sed -i 's/if (stage_valid\[1\] | rst) begin/if (stage_valid[2] | rst) begin/' "$build/combine.sv"
  if cmp -s rtl/combine.sv "$build/combine.sv"; then
    echo "FAIL the planted fault did not apply"
    exit 1
  fi
fi

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module combine_lockstep_tb -Mdir "$build/obj" \
  rtl/ulc_pkg.sv rtl/clock_gate.sv rtl/booth_encoder.sv rtl/booth_multiplier.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  "$build/combine_frozen.sv" "$build/combine.sv" tests/combine_lockstep/combine_lockstep_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vcombine_lockstep_tb" ]; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

failed=0
for seed in $(seq 1 "$seeds"); do
  log="$build/seed$seed.log"
  "$build/obj/Vcombine_lockstep_tb" "+seed=$seed" "+cycles=$cycles" > "$log" 2>&1
  summary=$(grep '^cycles ' "$log")
  if grep -q '^EQUIVALENCE PASS$' "$log" && ! grep -q 'EQUIVALENCE FAIL' "$log"; then
    echo "seed $seed pass: $summary"
  else
    echo "seed $seed FAIL: ${summary:-no summary}"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "lockstep pass against $reference" || echo "lockstep FAIL against $reference"
exit $failed
