#!/bin/bash
# Unit benches under tests/unit, each built with Icarus and run on its own.
# UNIT_RTL points at a folder of RTL copies to run a bench on a changed unit.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

rtl=${UNIT_RTL:-rtl}
build=${UNIT_BUILD:-build/unit}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(reset_sync elastic_buffer counter_bank lane_write)
fi
mkdir -p "$build"

# files of each unit, the design package first
sources() {
  case $1 in
    reset_sync) echo "$rtl/reset_sync.sv" ;;
    elastic_buffer) echo "$rtl/ulc_pkg.sv $rtl/clock_gate.sv $rtl/bit_sync.sv $rtl/elastic_buffer.sv tb/cells/ICGx1_ASAP7_75t_L.sv" ;;
    counter_bank) echo "$rtl/clock_gate.sv $rtl/counter_bank.sv tb/cells/ICGx1_ASAP7_75t_L.sv" ;;
    lane_write) echo "$rtl/ulc_pkg.sv $rtl/clock_gate.sv $rtl/bit_sync.sv $rtl/reset_sync.sv $rtl/crc32_update.sv $rtl/lane_rx.sv $rtl/elastic_buffer.sv tb/cells/ICGx1_ASAP7_75t_L.sv" ;;
    *) return 1 ;;
  esac
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  log=$build/$bench.log
  if ! files=$(sources "$bench"); then
    echo "FAIL $bench: no such unit bench"
    failed=$((failed + 1))
    continue
  fi

  # the bench comes after the design package, whose names it imports
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s "${bench}_tb" $files "tests/unit/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: Icarus cannot build the bench, $build/$bench.build.log:"
    head -20 "$build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  timeout 300 vvp -n "$build/$bench.vvp" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^UNIT $bench PASS" "$log" && ! grep -q "^UNIT $bench FAIL" "$log"; then
    echo "$(grep "^UNIT $bench PASS" "$log") in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    grep -m 10 '^error' "$log"
    echo "$(grep "^UNIT $bench FAIL" "$log" || echo "UNIT $bench FAIL (no verdict, vvp exit status $status)"), $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
