#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
# The mutant run is the longest step, so it runs beside the flow steps.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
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

# top-level function checks with mutants, in the background with its own log
signoff run signoff/dbs_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 6 \
  > build/ci/signoff_top_function.log 2>&1 &
top_function=$!

# model and generated cases
step model-tests python3 model/test_model.py
step cases-current python3 model/gen_cases.py --check tests/cases

# partition function checks
step signoff-lane-function signoff run signoff/dbs_lane.toml --only lock,design,bench --out build/signoff/ci_lane -j 2

# the accumulator change: patched copy, then the function checks of both
# changed levels, the top's beside the flow steps
step eco-sources make eco-sources
step eco-model-tests python3 build/eco/src/model/test_model.py
step eco-cases-current python3 build/eco/src/model/gen_cases.py --check build/eco/src/tests/cases
signoff run signoff/dbs_top_eco.toml --only lock,design,bench --out build/signoff/ci_top_eco -j 2 \
  > build/ci/signoff_top_eco_function.log 2>&1 &
top_eco_function=$!
step signoff-lane-eco-function signoff run signoff/dbs_lane_eco.toml --only lock,design,bench --out build/signoff/ci_lane_eco -j 2

# stricter antenna check, seen to fail on a plate over one gate
step antenna-sample make antenna-strict-sample

# four-state reset run of the RTL
step xprop bash scripts/xprop_reset.sh

# update latency without contention, and its run at a bound of 3 that must fail
step update-latency bash scripts/update_latency.sh

# partition flow through global placement, its own checks and the early sign-off run
step lane-place make dbs_lane-ci
step lane-early signoff run signoff/dbs_lane.toml --early build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/3_3_place_gp.odb --out build/signoff/early_lane -j 4

# top synthesis and its early sign-off run
step top-synth make dbs_top-synth
step top-early signoff run signoff/dbs_top.toml --early build/dbs_top/results/ihp-sg13g2/dbs_top/base/1_2_yosys.v --out build/signoff/early_top -j 4

echo "=== signoff-top-function (waiting)"
start=$SECONDS
if wait "$top_function"; then
  passed=$((passed + 1))
  echo "=== signoff-top-function: pass"
else
  failed=$((failed + 1))
  failures+=("signoff-top-function")
  echo "=== signoff-top-function: FAIL"
fi
cat build/ci/signoff_top_function.log

echo "=== signoff-top-eco-function (waiting)"
if wait "$top_eco_function"; then
  passed=$((passed + 1))
  echo "=== signoff-top-eco-function: pass"
else
  failed=$((failed + 1))
  failures+=("signoff-top-eco-function")
  echo "=== signoff-top-eco-function: FAIL"
fi
cat build/ci/signoff_top_eco_function.log

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
