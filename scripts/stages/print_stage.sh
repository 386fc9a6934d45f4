#!/bin/sh
# Stand-in for flow/stage.sh that prints a stage's stamp inputs and runs nothing, for the stamp check
# Usage: scripts/stages/print_stage.sh STAMP INPUT... -- COMMAND...
stamp=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
echo "stage-inputs $(basename "$stamp" .sha):$inputs"
