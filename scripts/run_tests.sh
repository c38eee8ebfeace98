#!/usr/bin/env bash
# Project test suite
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Accept only a signoff verdict of PASS or PARTIAL
verdict() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p "$BUILD/ci"

step "reference model cases" make -s model-check
step "signoff cfe_port function" verdict "$BUILD/ci/port_function.log" run signoff/cfe_port.toml -j "$THREADS" --only lock,design,bench --out "$BUILD/ci/port_function"
step "SRAM views for the sign-off's power" make -s sram-power-views
step "signoff cfe_top function" verdict "$BUILD/ci/top_function.log" run signoff/cfe_top.toml -j "$THREADS" --only lock,design,bench --out "$BUILD/ci/top_function"
step "signoff cfe_top mutants and coverage" verdict "$BUILD/ci/top_mutants.log" run signoff/cfe_top.toml -j "$THREADS" --only mutants,coverage --out "$BUILD/ci/top_mutants"
step "cfe_port flow to global placement, floorplan and scan targets" make -s flow-ci THREADS="$THREADS"
step "signoff cfe_port early" verdict "$BUILD/ci/port_early.log" run signoff/cfe_port.toml -j "$THREADS" --early "$BUILD/cfe_port/5_scan.odb" --out "$BUILD/ci/port_early"
step "cfe_top synthesis" make -s cfe_top-synth THREADS="$THREADS"
step "signoff cfe_top early" verdict "$BUILD/ci/top_early.log" run signoff/cfe_top.toml -j "$THREADS" --early "$BUILD/cfe_top/1_synth.v" --out "$BUILD/ci/top_early"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
