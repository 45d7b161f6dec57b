#!/usr/bin/env bash
# Every hand-off view of one level is present, not empty, and names its design
# usage: check_views.sh DESIGN FOLDER

design=$1
folder=$2
if [ -z "$design" ] || [ -z "$folder" ]; then
  echo "usage: check_views.sh DESIGN FOLDER"
  exit 2
fi

failed=0
check() {
  local file=$folder/$1
  local marker=$2
  if [ ! -f "$file" ]; then
    echo "missing  $file"
    failed=1
  elif [ ! -s "$file" ]; then
    echo "empty    $file"
    failed=1
  elif [ -n "$marker" ] && ! grep -q -F -- "$marker" "$file"; then
    echo "wrong    $file (no '$marker')"
    failed=1
  else
    echo "ok       $file"
  fi
}

# The GDS is binary, so its size is all that is judged here.
check "$design.gds" ""
check "$design.lef" "MACRO $design"
check "$design.v" "module $design"
for corner in slow typ fast; do
  check "${design}_$corner.lib" "cell (\"$design\")"
  check "${design}_$corner.spef" "*DESIGN \"$design\""
  check "${design}_$corner.insertion" "clk "
done
for mode in func shift; do
  check "$design.$mode.sdc" "create_clock -name clk"
done

if [ $failed -ne 0 ]; then
  echo "HANDOFF VIEWS FAIL: $design in $folder"
  exit 1
fi
echo "HANDOFF VIEWS PASS: $design in $folder"
