#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-spmv_tile}
build=build
[ "$level" = spmv_tile ] || build=build/$level
log=$build/signoff_run
mkdir -p "$log"

final=$build/flow/results/asap7/spmv_tile/base/6_final.odb
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: pass $name"
  else
    failed=$((failed + 1))
    echo "signoff: FAIL $name ($log/$name.log)"
  fi
}

# the hand-off's text views first, since sign-off compares them with the committed ones
step views make -j4 handoff-views LEVEL="$level"

# the sign-off command on the final database, every check in every mode
# SIGNOFF_FLAGS may add --release or --record. Its timing sessions take about 20 GB together, so
# it waits for the route lock rather than run beside another level's detailed route
route_lock=${FLOW_ROUTE_LOCK:-/tmp/spmv_tile_detail_route.lock}
step signoff flock "$route_lock" signoff run "signoff/$level.toml" -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-}
grep -E "^SIGNOFF" "$log/signoff.log" || echo "signoff: no verdict line"

# the project's own checks on the same database
step scan make scan-check SCAN_DATABASE="$final" LEVEL="$level"
step xprop make xprop LEVEL="$level"
step floorplan make flow-check-final LEVEL="$level"
step clocks make clock-check LEVEL="$level"
step clocks_bad make clock-check-bad LEVEL="$level"

# the rest of the hand-off, which takes sign-off's reports, and the views read as the chip would
step handoff make -j1 handoff LEVEL="$level"
step views_check make views-check LEVEL="$level"
step views_check_bad make views-check-bad LEVEL="$level"
step views_model_check make views-model-check LEVEL="$level"
step views_model_check_bad make views-model-check-bad LEVEL="$level"

# worst paths and path classes for the run record
step timing_report make timing-report NUM_CORES=4 LEVEL="$level"

# the drop checks judge power at SS only, which the frozen level's sign-off does not give, so
# they run on the ECO's database below, and here only on their bad inputs
step ir_bist_bad make ir-bist-bad LEVEL="$level"

# release 1.3: the completed-job count as an ECO on the database signed off above, its own
# sign-off, and the project's checks again on the ECO's database
eco_final=$build/eco/flow/results/asap7/spmv_tile/base/6_final.odb
step eco make eco NUM_CORES=4 LEVEL="$level"
step eco_signoff flock "$route_lock" signoff run "signoff/${level}_eco.toml" -D build="$build" -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-}
grep -E "^SIGNOFF" "$log/eco_signoff.log" || echo "signoff: no verdict line for the ECO"
step eco_scan make eco-level-scan-check SCAN_DATABASE="$eco_final" LEVEL="$level"
step eco_xprop make eco-level-xprop LEVEL="$level"
step eco_floorplan make eco-level-flow-check-final LEVEL="$level"
step eco_clocks make eco-level-clock-check LEVEL="$level"
step eco_handoff make -j1 eco-level-handoff LEVEL="$level"
step eco_views_check make eco-level-views-check LEVEL="$level"
step eco_views_model_check make eco-level-views-model-check LEVEL="$level"
step eco_timing_report make eco-level-timing-report NUM_CORES=4 LEVEL="$level"
step eco_ir_layers make eco-level-ir-layers NUM_CORES=4 LEVEL="$level" IR_POWER="build/signoff/${level}_eco/power/instances.tsv"
step eco_ir_bist make eco-level-ir-bist NUM_CORES=4 LEVEL="$level"

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
