#!/usr/bin/env bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck
#
# The kit's deck takes a net as protected when a diode is anywhere on it, even
# one that only a higher metal joins, so it passes the nets across a hardened
# partition's edge that the router's check can't see. The copy made here at run
# time counts a layer's metal only on gates that no diode reaches through that
# layer and the ones below it. The copy stays in the work folder.
set -euo pipefail

usage() {
  echo "usage: $0 --gds FILE --top CELL --work DIR [--threads N]" >&2
  exit 2
}

gds=""
top=""
work=""
threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds="$2"; shift 2;;
    --top) top="$2"; shift 2;;
    --work) work="$2"; shift 2;;
    --threads) threads="$2"; shift 2;;
    *) usage;;
  esac
done
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$work" ] || usage

fail() {
  echo "antenna_strict: $1"
  echo "ANTENNA STRICT FAIL"
  exit 1
}

decks="${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck under $decks"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout is not on the path"
mkdir -p "$work"

# Stricter deck
# Each edit must land exactly where expected, or the kit's deck has changed
# under us and the copy would check something else.
count() {
  grep -c -F -- "$1" "$2" || true
}
[ "$(count 'area(d) > 0.16 ? 1 : 0' "$decks/antenna.drc")" = 1 ] || fail "diode flag not found once in the kit's deck"
[ "$(count '{ var =>' "$decks/antenna.drc")" = 1 ] || fail "layer ratio not found once in the kit's deck"
[ "$(count 'area(#{var})' "$decks/antenna.drc")" = 1 ] || fail "layer area not found once in the kit's deck"
deck="$work/antenna_strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
[ "$(count 'area(d) > 0.16 ? 0 : area(#{var})' "$deck")" = 1 ] || fail "stricter deck was not written"

# Run
report="$work/antenna.lyrdb"
rm -f "$report"
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" \
  -rd log="$work/antenna_deck.log" -rd threads="$threads" > "$work/antenna_run.log" 2>&1 \
  || fail "klayout stopped, see $work/antenna_run.log"
[ -s "$report" ] || fail "no report written, see $work/antenna_run.log"

# Markers by rule
python3 - "$report" <<'EOF' || fail "markers found or report unreadable"
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext("name") for c in root.iter("category")]
if not rules:
    print("antenna_strict: the report names no rule")
    sys.exit(1)
markers = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    markers[rule] = markers.get(rule, 0) + 1
print(f"antenna_strict: {len(rules)} rules checked")
for rule in sorted(markers):
    print(f"  {rule}: {markers[rule]} markers")
total = sum(markers.values())
print(f"antenna_strict: {total} markers")
sys.exit(1 if total else 0)
EOF
echo "ANTENNA STRICT PASS"
