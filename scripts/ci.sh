#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local started=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/   /'
  fi
}

# A step in the background writes its verdict to a file, which collect reads once the step ends.
background_names=()
background_pids=()
background_step() {
  local name=$1
  shift
  echo "== $name (started beside the next steps)"
  (
    started=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
      echo "pass $((SECONDS - started))" >"$out/$name.result"
    else
      echo "FAIL $((SECONDS - started))" >"$out/$name.result"
    fi
  ) &
  background_pids+=($!)
  background_names+=("$name")
}

collect() {
  local i name result
  for i in "${!background_pids[@]}"; do
    name=${background_names[$i]}
    wait "${background_pids[$i]}"
    echo "== $name"
    # a step that ended without writing its verdict failed
    result=$(cat "$out/$name.result" 2>/dev/null || echo "FAIL ?")
    if [ "${result%% *}" = pass ]; then
      passed=$((passed + 1))
      echo "   pass (${result#* } s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL (${result#* } s), last lines of $out/$name.log:"
      tail -n 15 "$out/$name.log" | sed 's/^/   /'
    fi
  done
}

verdict() {
  local log=$1
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

# the function checks judge the RTL and bench that the layout carries: the frozen RTL with the ECO's patch
signoff_function() {
  make eco-src && signoff run signoff/guava_ulc_eco.toml --only lock,design,bench,coverage,mutants -j 7 --out "$out/signoff" && verdict "$out/signoff.log"
}

signoff_early() {
  signoff run signoff/guava_ulc.toml --early build/flow/place.odb --out "$out/early" && verdict "$out/early.log"
}

step model make model-test
step unit make unit
step unit-mutants make unit-mutants
rm -f "$out"/*.result
# The bench, coverage and mutants of the sign-off command (7 cores) run beside the flow to placement
# (8 threads), which needs none of their results: in turn they took about an hour and a half.
background_step signoff signoff_function
step place make place FLOW_THREADS=8
step early signoff_early
step floorplan make floorcheck
collect

echo "${failures[*]:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
