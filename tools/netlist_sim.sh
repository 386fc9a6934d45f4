#!/bin/bash
# Four-state simulator run for the netlist checks
# Usage: tools/netlist_sim.sh TOP WORK_FOLDER LOG FILE... [+PLUSARG...]
# Registers and memories start at X, and specify blocks are off, as the cells carry no delays.
# The simulator's exit status is kept, so an $error or a crash fails the caller.
set -uo pipefail
top=$1
work=$2
log=$3
shift 3
mkdir -p "$work"
${SIM_EXE:-poppy} sim --top "$top" --timescale 1ns/1fs -nospecify --threads "${SIM_THREADS:-3}" \
  --build-threads "${SIM_THREADS:-3}" --cache "$work/cache" "$@" > "$log" 2>&1
