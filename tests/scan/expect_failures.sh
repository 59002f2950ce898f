#!/usr/bin/env bash
# Scan shift check on broken chains

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/sme_lane/final.v}
chains=${2:-build/sme_lane/scan_chains.tsv}
build=build/scan/broken
mkdir -p "$build"
failures=0

# Run one broken netlist and demand a failure of exactly the chains named
expect_failure() {
  local case_name=$1 expected=$2
  shift 2
  echo "broken: $case_name"
  python3 tests/scan/break_chain.py "$netlist" "$chains" "$build/$case_name.v" "$@"
  if tests/scan/run.sh sme_lane --netlist "$build/$case_name.v" --chains "$chains" \
       --build "$build/$case_name" > "$build/$case_name.log" 2>&1; then
    echo "broken: $case_name passed the scan check, which must fail"
    failures=$((failures + 1))
    return
  fi
  local failed
  failed=$(grep -oE "^scan: chain [0-9]+ on .* FAILED" "$build/$case_name.log" | awk '{print $3}' | tr '\n' ' ' | sed 's/ $//')
  grep -E "FAILED|^SCAN FAIL" "$build/$case_name.log" | sed 's/^/broken: /'
  if [ "$failed" != "$expected" ]; then
    echo "broken: $case_name failed chains '$failed', expected '$expected'"
    failures=$((failures + 1))
    return
  fi
  echo "broken: $case_name failed as expected"
}

# One connection cut, then two chains of equal length crossed
expect_failure cut "3" --cut 3
expect_failure swap "0 1" --swap 0 1

if [ "$failures" -ne 0 ]; then
  echo "BROKEN CHAINS FAIL: $failures of 2 broken netlists not caught"
  exit 1
fi
echo "BROKEN CHAINS PASS: both broken netlists caught"
