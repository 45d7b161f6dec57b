#!/usr/bin/env bash
# Update rate of four-corner-radar scenes with every bin passing, on the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/rate_scenes
scenes=64
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --scenes) scenes="$2"; shift 2 ;;
    *) echo "usage: $0 [--work folder] [--scenes N]" >&2; exit 2 ;;
  esac
done
[[ "$scenes" =~ ^[0-9]+$ ]] || { echo "$0: --scenes takes a count, not '$scenes'" >&2; exit 2; }

fail() {
  echo "RATE SCENES FAIL: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/tests/cases"
root=$(pwd)

# cars P to S, then scenes 1 to N, the same set on every run
python3 model/rate_scenes.py --seeds "$scenes" "$work/tests/cases" || fail "the scenes could not be written"
for name in car_p car_q car_r car_s; do
  grep -q "^$name " "$work/tests/cases/scenes.txt" || fail "$name is missing from the scenes"
done
total=$(wc -l < "$work/tests/cases/scenes.txt")

# the top bench, built as the update latency check builds its own
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
verilator --binary -j 3 --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module dbs_top_tb --Mdir "$work/obj" -o bench \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  rtl/dbs_pkg.sv $(ls rtl/*.sv | grep -v '/dbs_pkg.sv$') tb/dbs_top_tb.sv \
  > "$work/build.log" 2>&1 || fail "the bench does not build, see $work/build.log"

# Three scenes at a time. The bench reads its case from tests/cases below its working folder.
cd "$work"
awk '{ print $1 }' tests/cases/scenes.txt |
  xargs -P 3 -I NAME sh -c 'timeout 300 obj/bench +verilator+seed+1 +test=NAME +period_ns=8.333 > NAME.log 2>&1 || true'
cd "$root"

# one line per scene, and a table of them
table="$work/rate_scenes.txt"
rows="$work/rows.txt"
echo "scene seed D G length width hc hs gate sides rate updates cycles bench" > "$rows"
while read -r name geometry; do
  log="$work/$name.log"
  figure=$(awk '/^FIGURE updates_per_cycle/ { print $3 }' "$log")
  counts=$(awk '/^rate frame/ { print $4, $6 }' "$log")
  verdict=fail
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    verdict=pass
  fi
  echo "$name  $geometry  ${figure:-no figure} updates per cycle, bench $verdict"
  values=$(echo "$geometry" | awk '{ print $2, $4, $6, $8, $10, $12, $14, $16, $18 }')
  echo "$name $values ${figure:--} ${counts:--  -} $verdict" >> "$rows"
done < "$work/tests/cases/scenes.txt"
column -t "$rows" > "$table"

# The ratio is compared exactly, because the printed figure is rounded.
read -r below broken lowest <<< "$(awk 'NR > 1 {
    if ($11 == "-" || $14 != "pass") broken++
    if ($11 != "-") {
      if (2 * $12 < 5 * $13) below++
      if (lowest == "" || $11 < lowest) { lowest = $11; name = $1 }
    }
  }
  END { printf "%d %d %s\n", below, broken, lowest == "" ? "none" : lowest " (" name ")" }' "$rows")"

awk 'NR > 1 && $11 != "-" && 2 * $12 < 5 * $13 { print $11, $1 }' "$rows" | sort -n |
  awk '{ printf "%s%s %s", (NR > 1 ? ", " : "below 2.5, lowest first: "), $2, $1 } END { if (NR) print "" }'
echo "lowest $lowest, $below of $total scenes below 2.5 updates per cycle, table in $table"
[ "$broken" -eq 0 ] || fail "$broken runs ended without BENCH PASS or printed no figure"
[ "$below" -eq 0 ] || fail "$below of $total scenes are below 2.5 updates per cycle"
echo "RATE SCENES PASS"
