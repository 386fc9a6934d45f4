#!/bin/sh
# Stage runner
# Runs a stage when the content of its inputs differs from the last successful run.
# Usage: flow/stage.sh STAMP INPUT... -- COMMAND...

stamp=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift
name=$(basename "$stamp" .sha)

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "Stage $name: missing input $input" >&2
    exit 1
  fi
done

# Hash the names and contents together, so that a renamed or reordered input counts as a change
hash=$( (echo $inputs; cat $inputs) | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "Stage $name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "Stage $name: running"
start=$(date +%s)
"$@" || { echo "Stage $name: failed" >&2; exit 1; }
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "Stage $name: done in $(( $(date +%s) - start )) s"
