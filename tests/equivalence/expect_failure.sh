#!/usr/bin/env bash
# Equivalence check on a netlist with one gate changed

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/equiv/changed_gate
mkdir -p "$build"

# Change one AND gate of the partition's final netlist into an OR gate
echo "changed_gate: partition final netlist"
python3 tests/equivalence/change_gate.py build/sme_lane/final.v "$build/final.v"

# Demand a proof of difference, not a time-out or a refusal
if make --no-print-directory equiv-sme_lane EQUIV_NETLIST="$build/final.v" EQUIV_DIR="$build/work" > "$build.log" 2>&1; then
  echo "CHANGED GATE FAIL: the changed netlist was found equivalent"
  exit 1
fi
grep -E "^equivalence: " "$build.log" | sed 's/^/changed_gate: /'
if ! grep -q "^equivalence: sme_lane NOT equivalent" "$build.log"; then
  echo "CHANGED GATE FAIL: the check failed without finding the difference"
  exit 1
fi
echo "CHANGED GATE PASS: the changed gate was found"
