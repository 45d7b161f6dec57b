#!/usr/bin/env bash
# Both levels from a clean checkout to GDS, every sign-off check, and the
# project's own checks. Keeps going after a failure and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# partition to GDS and its abstract, then its sign-off run
step lane-final make dbs_lane-final
step lane-abstract make dbs_lane-abstract
step lane-signoff signoff run signoff/dbs_lane.toml --out build/signoff/dbs_lane -j 8

# top to GDS, its repair round against the sign-off parasitics, then its
# sign-off run
step top-final make dbs_top-final
step top-repair make dbs_top-repair
step top-signoff signoff run signoff/dbs_top.toml --out build/signoff/dbs_top -j 8

# own checks
step lane-floorplan make dbs_lane-check-floorplan
step top-floorplan make dbs_top-check-floorplan
step scan-shift-lane make scan-shift-lane
step scan-shift-top make scan-shift-top
step xprop make xprop
step flat-timing make flat-timing
step antenna-strict-lane make antenna-strict-lane
step antenna-strict-top make antenna-strict-top

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
