#!/usr/bin/env bash
# Simulator hook for the test scripts

set -euo pipefail

options=()
while [ $# -gt 0 ]; do
  case "$1" in
    # Netlists run without timing, from the cells' functions alone
    --netlist) options+=(-nospecify); shift ;;
    --no-assertions) options+=(--no-assert); shift ;;
    # Sequential cells start from values drawn from the seed instead of X
    --random-start) options+=(-initreg "random:$2"); shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh [--netlist] [--no-assertions] [--random-start SEED] FILE_LIST TOP LOG [PLUSARGS...]"
  exit 2
fi
file_list=$1
top=$2
log=$3
shift 3

# Run four-state, in nanoseconds where a file sets no unit
poppy sim -f "$file_list" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  --timescale 1ns/1ps "${options[@]}" "$@" > "$log" 2>&1
