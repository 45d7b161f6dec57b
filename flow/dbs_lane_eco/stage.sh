#!/usr/bin/env bash
# One stage of the change, run again only when its inputs' content has changed
# stage.sh STAMP RESULT INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
result=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ] || [ ${#inputs[@]} -eq 0 ]; then
  echo "stage.sh: usage: STAMP RESULT INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

# A missing input stops the stage here, with cat's message.
sum=$(cat "${inputs[@]}" | md5sum)
name=$(basename "$stamp" .md5)
if [ -f "$result" ] && [ -f "$stamp" ] && [ "$sum" = "$(cat "$stamp")" ]; then
  echo "$name: inputs unchanged, $result kept"
  exit 0
fi

# The stamp is written only once the result exists, so a failed run leaves none.
rm -f "$stamp" "$result"
start=$(date +%s)
"$@"
if [ ! -f "$result" ]; then
  echo "$name: the stage ended without $result" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "$name: $(( $(date +%s) - start )) s"
