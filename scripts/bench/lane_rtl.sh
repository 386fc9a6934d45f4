#!/bin/sh
# RTL file list of a design file at another lane count
# Usage: scripts/bench/lane_rtl.sh DESIGN_JSON LANES FOLDER
# Prints the design's RTL files with the top replaced by a copy in FOLDER whose WALK_LANES default is
# LANES, since the testbench passes no parameter to the design. Fails if the default is not found.
design=$1
lanes=$2
folder=$3
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
mkdir -p "$folder"
out=""
for file in $files; do
  if [ "$(basename "$file")" = bolide_vcu.sv ]; then
    sed "s/^\(  parameter int WALK_LANES = \)8\$/\1$lanes/" "$file" > "$folder/bolide_vcu.sv"
    grep -q "^  parameter int WALK_LANES = $lanes\$" "$folder/bolide_vcu.sv" || {
      echo "lane_rtl: no WALK_LANES default of 8 in $file" >&2; exit 1; }
    file=$folder/bolide_vcu.sv
  fi
  out="$out $file"
done
echo $out
