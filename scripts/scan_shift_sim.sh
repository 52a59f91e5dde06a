#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

netlist=${SCAN_NETLIST:-build/flow/final.v}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
build=${SCAN_DIR:-build/own/scan}
limit=${SCAN_TIMEOUT:-3600}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    *)
      echo "FAIL unknown option $1 (--netlist FILE --chains FILE --out DIR)"
      exit 1
      ;;
  esac
done

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "FAIL $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$build"
rm -f "$build"/scan_tb.sv "$build"/cells.v "$build"/scan.vvp "$build"/seen.txt "$build"/snapshots.txt "$build"/*.log
echo "note: $netlist with $chains"

# testbench, pattern and cell models
if ! python3 scripts/scan_testbench.py generate --netlist "$netlist" --chains "$chains" --out "$build" \
    --library "$library"; then
  exit 1
fi
mapfile -t cell_files < "$build/cell_files.txt"

# build
# the netlist has no timescale and takes that of the cell models before it
start=$SECONDS
if ! /usr/bin/time -f "%e s, %M kB" -o "$build/build.time" timeout "$limit" \
    iverilog -g2012 -o "$build/scan.vvp" -s scan_tb "$build/scan_tb.sv" "$build/cells.v" "${cell_files[@]}" "$netlist" \
    > "$build/build.log" 2>&1; then
  echo "FAIL Icarus cannot build the netlist, $build/build.log:"
  sort -u "$build/build.log" | head -40
  exit 1
fi
echo "note: built in $(tail -1 "$build/build.time")"

# shift
/usr/bin/time -f "%e s, %M kB" -o "$build/run.time" timeout "$limit" vvp -n "$build/scan.vvp" > "$build/run.log" 2>&1
status=$?
# a pattern file that cannot be read only gives a warning in vvp
if [ $status -ne 0 ] || ! grep -q '^SCAN SIMULATION DONE' "$build/run.log" || grep -qi 'warning\|error' "$build/run.log"; then
  [ $status -eq 124 ] && echo "FAIL simulation timed out after $limit s"
  echo "FAIL simulation ended with status $status, $build/run.log:"
  grep -i 'warning\|error' "$build/run.log" | head -20
  tail -5 "$build/run.log"
  exit 1
fi
echo "note: simulated in $(tail -1 "$build/run.time"), $((SECONDS - start)) s with the build"

python3 scripts/scan_testbench.py check --out "$build"
