#!/usr/bin/env bash
# Every level from a clean checkout to GDS, the accumulator change included,
# every sign-off check, the project's own checks and the release bars.
# Keeps going after a failure and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/signoff_all
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its name in passed or failed. Steps of one group run in
# order, and groups started with & run beside each other.
step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    echo "$name" >> "$results/passed"
  else
    echo "$name" >> "$results/failed"
  fi
}

# partition to GDS and its abstract
step lane-final make dbs_lane-final
step lane-abstract make dbs_lane-abstract

# The top's flow (8 threads) runs beside the partition's sign-off and own
# checks (4 threads). The top works from its own copy of the partition's
# views, so nothing here changes them under it.
{
  step top-final make dbs_top-final TOP_LANE_ABSTRACT=
  step top-repair make dbs_top-repair TOP_LANE_ABSTRACT=
} > "$results/top.log" 2>&1 &
top=$!
{
  step lane-signoff signoff run signoff/dbs_lane.toml --record --out build/signoff/dbs_lane -j 4
  step lane-floorplan make dbs_lane-check-floorplan
  step scan-shift-lane make scan-shift-lane
  step xprop make xprop
  step update-latency bash scripts/update_latency.sh
  step rate-scenes make rate-scenes
  step merge-slack make merge-slack
  step antenna-strict-lane make antenna-strict-lane

  # the accumulator change on the frozen partition just built
  step eco-lane-views make dbs_lane_eco-views
  step eco-lane-signoff signoff run signoff/dbs_lane_eco.toml --record --out build/signoff/dbs_lane_eco -j 4
  step eco-frozen make eco-frozen
  step eco-merge-slack make eco-merge-slack
  step scan-shift-lane-eco make scan-shift-lane-eco
  step xprop-eco make xprop-eco
} > "$results/lane.log" 2>&1 &
lane=$!
wait $top

# The top's sign-off and its own checks of the layout, side by side. Each
# sign-off run has its own folder, and the checks only read the routed top.
step top-signoff signoff run signoff/dbs_top.toml --record --out build/signoff/dbs_top -j 6 \
  > "$results/top_signoff.log" 2>&1 &
top_signoff=$!
{
  step top-floorplan make dbs_top-check-floorplan TOP_LANE_ABSTRACT=
  step scan-shift-top make scan-shift-top
  step antenna-strict-top make antenna-strict-top
} > "$results/top_checks.log" 2>&1 &
top_checks=$!

# the top with the changed partition, once that partition's views are built
wait $lane
{
  step top-eco make dbs_top_eco
  step top-eco-signoff signoff run signoff/dbs_top_eco.toml --record --out build/signoff/dbs_top_eco -j 6
  step scan-shift-top-eco make scan-shift-top-eco
  step antenna-strict-top-eco make antenna-strict-top-eco
} > "$results/top_eco.log" 2>&1 &
top_eco=$!

# flat timing across both levels, on what both levels' sign-off runs wrote
wait $top_signoff
{
  step flat-timing make flat-timing
  step flat-timing-sample make flat-timing-sample
} > "$results/flat.log" 2>&1
wait $top_eco
step flat-timing-eco make flat-timing-eco >> "$results/flat.log" 2>&1
wait $top_checks
cat "$results/lane.log" "$results/top.log" "$results/top_signoff.log" "$results/top_checks.log" \
  "$results/top_eco.log" "$results/flat.log"

# the release bars on every level, side by side
for level in dbs_lane dbs_top dbs_lane_eco dbs_top_eco; do
  step release-$level signoff run signoff/$level.toml --release --out build/signoff/release_$level -j 4 \
    > "$results/release_$level.log" 2>&1 &
done
wait
cat "$results"/release_*.log

echo
passed=0
failed=0
[ ! -f "$results/passed" ] || passed=$(wc -l < "$results/passed")
if [ -f "$results/failed" ]; then
  failed=$(wc -l < "$results/failed")
  sed 's/^/failed: /' "$results/failed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
