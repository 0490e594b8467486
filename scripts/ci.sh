#!/usr/bin/env bash
# Checks of every landing: model, constraints of each speed grade, testbench,
# partition flow through placement, equivalence, early sign-off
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

# Constraints and design descriptions of both speed grades against their table,
# and the comparison on its planted faults
step speed-grades python3 scripts/speed_grades.py --check
step speed-grades-faults python3 scripts/speed_grades.py --self-test

# Engine unit testbench, and the top's bench with the invariants bound in
step engine make test-engine
step invariants make THREADS="$THREADS" check-invariants

# Testbench, coverage and mutants on the RTL, which is one for both speed
# grades, under the mission's configuration; the lock and the design's
# description under the other three
step bench-top signoff_passes build/ci/bench-top.log run signoff/sdd_top.toml --only lock,design,bench,coverage,mutants --out build/ci/bench-top
for config in sdd_top_grade2 sdd_lane sdd_lane_grade2; do
  step "lock-$config" signoff_passes "build/ci/lock-$config.log" run "signoff/$config.toml" --only lock,design --out "build/ci/lock-$config"
done

# Partition through global placement, equivalence, early sign-off under speed
# grade 2's configurations, with which the flow builds, and floorplan checks
step flow make THREADS="$THREADS" place-sdd_lane equiv-sdd_lane early-sdd_lane synth-sdd_top early-sdd_top \
  check-floorplan check-floorplan-faults check-floorplan-top-case

# Own target checks, the power breakdown and the grades' view comparison on
# their planted bad cases
step target-faults make THREADS="$THREADS" scripts-faults
step power-case make power-breakdown-case
step views-case make compare-views-case

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
