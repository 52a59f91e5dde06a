#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
mkdir -p build

# the sign-off command, whole, then the checks of the targets that it does not measure
signoff run signoff/guava_ulc.toml 2>&1 | tee build/signoff.log
verdict=$(grep -o '^SIGNOFF [A-Z]*' build/signoff.log | tail -n 1)

own=0
make --no-print-directory own-checks scan-sim || own=1

# stage times of the flow that built the database
echo "stage times"
for stage in synth scan floorplan pdn global_place resize detail_place stitch cts global_route grt_repair detail_route eco eco_grt eco_route eco_vt eco_vt_apply finish gds; do
  if [ -f "$flow/$stage.time" ]; then
    printf '  %-13s %s\n' "$stage" "$(tail -n 1 "$flow/$stage.time")"
  else
    printf '  %-13s %s\n' "$stage" "no record"
  fi
done

echo "sign-off: ${verdict:-no verdict}; own checks: $([ $own -eq 0 ] && echo pass || echo FAIL)"
[ "$verdict" = "SIGNOFF PASS" ] && [ $own -eq 0 ]
