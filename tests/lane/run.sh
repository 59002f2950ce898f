#!/usr/bin/env bash
# Lane testbenches

set -uo pipefail

usage() {
  cat <<'USAGE'
usage: tests/lane/run.sh [--build DIR] [BENCH.sv ...]

  BENCH.sv     testbench files, each with a module of its own name
               (default every tb/lane_*_tb.sv)
  --build DIR  work folder (default build/lane)
USAGE
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/lane
benches=()
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) benches+=("$1"); shift ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb/lane_*_tb.sv)
fi
mkdir -p "$build"

# Partition RTL, cell models, reference package and the shared lane models
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sme_lane.json"))["files"]))')
models=(tb/cells/sme_sim_cells.sv model/sme_ref_pkg.sv)
for file in tb/lane_*.sv; do
  case "$file" in
    *_tb.sv) ;;
    *) models+=("$file") ;;
  esac
done

# Two threads a run unless told otherwise
export SIM_THREADS=${SIM_THREADS:-2}

passed=0
failed=0
for bench in "${benches[@]}"; do
  top=$(basename "$bench" .sv)
  log=$build/$top.log
  list=$build/$top.f
  rm -f "$log"
  echo "lane: $top running"
  start=$SECONDS
  missing=0
  for file in "${design[@]}" "${models[@]}" "$bench"; do
    [ -f "$file" ] || { echo "lane: $top: missing $file"; missing=1; }
  done
  printf '%s\n' "${design[@]}" "${models[@]}" "$bench" > "$list"

  # A bench passes on a clean exit whose last line is its pass line, because its watchdog ends normally.
  status=0
  if [ $missing -eq 0 ]; then
    tools/simulate.sh "$list" "$top" "$log" < /dev/null || status=$?
  else
    status=1
  fi
  if [ -f "$log" ]; then
    grep -E "^(CASE|CHECK) " "$log" | sed "s/^/lane: $top: /"
  fi
  if [ $status -eq 0 ] && [ -f "$log" ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "lane: $top passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "lane: $top FAILED in $((SECONDS - start)) s, exit $status, see $log"
  fi
done

echo "lane: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
