#!/usr/bin/env bash
# Checks of every landing: model, testbench, partition flow through placement, equivalence, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_passes() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci

# Reference model
step model-tests python3 -m unittest discover -s model
step model-vectors python3 model/gen_cases.py --check
step model-map python3 model/check_map.py --self-test

# Engine unit testbench
step engine make test-engine

# Testbench, coverage and mutants on the RTL
step bench-top signoff_passes build/ci/bench-top.log run signoff/sdd_top.toml --only lock,design,bench,coverage,mutants --out build/ci/bench-top
# The top after ECO 2: its patched copy of the sources, and the testbench,
# coverage and mutants on it, the mutants drawn in the ring node
step eco2-sources make eco2-sources
step bench-eco2 signoff_passes build/ci/bench-eco2.log run signoff/sdd_top_eco2.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/bench-eco2
step lock-lane signoff_passes build/ci/lock-lane.log run signoff/sdd_lane.toml --only lock,design --out build/ci/lock-lane

# Partition through global placement, equivalence, early sign-off and floorplan checks
step flow make THREADS="$THREADS" place-sdd_lane equiv-sdd_lane early-sdd_lane synth-sdd_top early-sdd_top \
  check-floorplan check-floorplan-faults check-floorplan-top-case

# Own target checks and the power breakdown on their planted bad cases
step target-faults make THREADS="$THREADS" scripts-faults
step power-case make power-breakdown-case

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
