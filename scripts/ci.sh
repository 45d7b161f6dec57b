#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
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

# Function checks of every level, with coverage and mutants. They are the
# longest steps, so each runs in the background with its own log and is counted
# at the end. Their -j values and the threads of the step in front add up to at
# most the machine's 15 cores: both tops (7) run beside the partition's flow (8),
# and both partitions (4) start after it, beside steps of at most 4 threads.
background=()
function_checks() {
  local level="$1"
  local threads="$2"
  signoff run "signoff/dbs_$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci_$level" -j "$threads" > "build/ci/signoff_${level}_function.log" 2>&1 &
  background+=("$level:$!")
}

# the accumulator change's patched copy, which the changed levels read
step eco-sources make eco-sources

function_checks top 4
function_checks top_eco 3

# partition flow through global placement and its own checks
step lane-place make dbs_lane-ci

function_checks lane 2
function_checks lane_eco 2

# model and generated cases, frozen and changed
step model-tests python3 model/test_model.py
step cases-current python3 model/gen_cases.py --check tests/cases
step eco-model-tests python3 build/eco/src/model/test_model.py
step eco-cases-current python3 build/eco/src/model/gen_cases.py --check build/eco/src/tests/cases

# stricter antenna check, seen to fail on a plate over one gate
step antenna-sample make antenna-strict-sample

# four-state reset run of the RTL
step xprop bash scripts/xprop_reset.sh

# update latency without contention, and its run at a bound of 3 that must fail
step update-latency bash scripts/update_latency.sh

# early sign-off runs on the placed partition and the top's netlist
step lane-early signoff run signoff/dbs_lane.toml --early build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/3_3_place_gp.odb --out build/signoff/early_lane -j 4
step top-synth make dbs_top-synth
step top-early signoff run signoff/dbs_top.toml --early build/dbs_top/results/ihp-sg13g2/dbs_top/base/1_2_yosys.v --out build/signoff/early_top -j 4

for job in "${background[@]}"; do
  level="${job%:*}"
  name="signoff-${level//_/-}-function"
  echo "=== $name (waiting)"
  if wait "${job##*:}"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
  cat "build/ci/signoff_${level}_function.log"
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
