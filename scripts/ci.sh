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

verdict() {
  local log=$1
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

signoff_function() {
  signoff run signoff/guava_ulc.toml --only lock,design,bench,coverage,mutants --out "$out/signoff" && verdict "$out/signoff.log"
}

signoff_early() {
  signoff run signoff/guava_ulc.toml --early build/flow/place.odb --out "$out/early" && verdict "$out/early.log"
}

step model make model-test
step unit make unit
step unit-mutants make unit-mutants
step signoff signoff_function
step place make place THREADS=8
step early signoff_early
step floorplan make floorcheck

echo "${failures[*]:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
