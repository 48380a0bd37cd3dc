#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^check: (FAIL|PASS)" "build/ci/$name.log" || true
}

# function: the bench on the RTL and its mutants
step function signoff run signoff/spmv_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j 8

# the bench of the eight-row level
step function_rows8 signoff run signoff/spmv_tile_rows8.toml --only lock,design,bench --out build/signoff/function_rows8 -j 8

# the bench of both ECO configurations, on copies of the sources with eco/*.patch applied,
# and on each copy without the framer mend, where it must fail
step eco_source make eco-source
step function_eco signoff run signoff/spmv_tile_eco.toml --only lock,design,bench --out build/signoff/function_eco -j 8
step eco_framer_bad make eco-framer-bad
step eco_source_rows8 make eco-source LEVEL=spmv_tile_rows8
step function_eco_rows8 signoff run signoff/spmv_tile_rows8_eco.toml --only lock,design,bench --out build/signoff/function_eco_rows8 -j 8
step eco_framer_bad_rows8 make eco-framer-bad LEVEL=spmv_tile_rows8

# flow through placement at both levels at once, which stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an unconnected supply
make place LEVEL=spmv_tile_rows8 NUM_CORES=4 > build/ci/place_rows8.flow.log 2>&1 &
place_rows8=$!
step place make place NUM_CORES=4

# constraints and taps of the placed database in every mode
step early signoff run signoff/spmv_tile.toml --early build/flow/results/asap7/spmv_tile/base/3_place.odb --out build/signoff/early -j 8

# floorplan and scan targets, and the same check on a bad floorplan
step floorplan make flow-check NUM_CORES=4
step floorplan_bad make flow-check-bad NUM_CORES=4

# scan shift through every chain and no unknown control output after reset,
# each also on a bad input
step scan make scan-check
step scan_bad make scan-check-bad
step xprop make xprop
step xprop_bad make xprop-bad

# the eight-row placement, then its early run, floorplan and scan checks
placed() {
  wait "$1"
  local status=$?
  cat "$2"
  return "$status"
}
step place_rows8 placed "$place_rows8" build/ci/place_rows8.flow.log
step early_rows8 signoff run signoff/spmv_tile_rows8.toml \
  --early build/spmv_tile_rows8/flow/results/asap7/spmv_tile/base/3_place.odb --out build/spmv_tile_rows8/signoff/early -j 8
step floorplan_rows8 make flow-check LEVEL=spmv_tile_rows8 NUM_CORES=4
step scan_rows8 make scan-check LEVEL=spmv_tile_rows8

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
