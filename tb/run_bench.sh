#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build/runs"

rtl=$(jq -r '.files[]' design.json)
bench=$(jq -r '.bench.files[]' design.json)
top=$(jq -r '.bench.top' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)

# the cell models stand in for the kit cells that the wrappers instantiate
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -Mdir "$build/obj" \
  $rtl tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/fakeram_256x128.sv $bench \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/V$top" ]; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

passed=0
failed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/runs/$name.log"
  start=$(date +%s.%N)
  "$build/obj/V$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # verilator closes with report lines of its own that start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-26s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -e '^FIGURE' -e '^BENCH' -e '^%Error' "$log" | tr '\n' ' ')"
done < <(jq -r '.bench.plusargs[]' design.json)

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
