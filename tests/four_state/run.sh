#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

usage() {
  cat <<'USAGE'
usage: tests/four_state/run.sh LEVEL [--netlist] [--patch FILE] [--build DIR]

  LEVEL         sme_lane or sataran_sme
  --netlist     run the synthesized netlist of the level (the top with its
                partition's) instead of the RTL
  --patch FILE  apply a patch to a copy of the RTL first
  --build DIR   work folder (default build/four_state/LEVEL_rtl or _netlist)
USAGE
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

[ $# -ge 1 ] || { usage; exit 2; }
level=$1
shift
case "$level" in
  sme_lane) bench=lane_four_state_tb; design=designs/sme_lane.json ;;
  sataran_sme) bench=top_four_state_tb; design=design.json ;;
  *) usage; exit 2 ;;
esac
form=rtl
patch_file=""
build=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) form=netlist; shift ;;
    --patch) patch_file=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
build=${build:-build/four_state/${level}_$form}
mkdir -p "$build"
echo "four_state: $level $form in $build"

# Take the design files, or the netlists and the models they need
if [ "$form" = rtl ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
  sources=(macros/fakeram_256x128.sv macros/fakeram_256x64.sv rtl/sme_pkg.sv build/$level/synth.v)
  [ "$level" = sataran_sme ] && sources+=(build/sme_lane/synth.v)
fi

# Patch a copy of the RTL where asked
if [ -n "$patch_file" ]; then
  [ "$form" = rtl ] || { echo "four_state: --patch applies to the RTL only"; exit 2; }
  [ -f "$patch_file" ] || { echo "four_state: no patch $patch_file"; echo "FOUR STATE FAIL: $level, no input"; exit 1; }
  rm -rf "$build/patched"
  mkdir -p "$build/patched"
  cp -r rtl "$build/patched/"
  patch -s -p1 -d "$build/patched" < "$patch_file" || { echo "FOUR STATE FAIL: $level, the patch does not apply"; exit 1; }
  for index in "${!sources[@]}"; do
    if ! cmp -s "${sources[$index]}" "$build/patched/${sources[$index]}" 2>/dev/null && [ -f "$build/patched/${sources[$index]}" ]; then
      echo "four_state: patched ${sources[$index]}"
      sources[$index]=$build/patched/${sources[$index]}
    fi
  done
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "four_state: missing $file"; echo "FOUR STATE FAIL: $level, no input"; exit 1; }
done

# Write the file list
python3 tests/scan/cell_models.py "$build/cells"
{
  cat "$build/cells/cells.f"
  printf '%s\n' "${sources[@]}"
  echo "tests/four_state/$bench.sv"
} > "$build/files.f"

# Simulate without the RTL's assertions, which see the unknown state of the
# first nanoseconds before the distributed resets arrive. The testbench
# checks them in two states.
hook_options=(--no-assertions)
[ "$form" = netlist ] && hook_options+=(--netlist)
start=$(date +%s)
status=0
tools/simulate.sh "${hook_options[@]}" "$build/files.f" "$bench" "$build/sim.log" || status=$?
grep -E "^four_state: " "$build/sim.log" || true
echo "four_state: simulation took $(( $(date +%s) - start )) s, exit $status"
if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$build/sim.log"; then
  grep -E "^(ERROR|Error|error)" "$build/sim.log" | head -n 10 || true
  grep -h "^FOUR STATE FAIL" "$build/sim.log" | sed "s/^FOUR STATE FAIL: [a-z]*,/FOUR STATE FAIL: $level $form,/" \
    || echo "FOUR STATE FAIL: $level $form, no verdict from the simulation"
  exit 1
fi
grep -h "^FOUR STATE PASS" "$build/sim.log" | sed "s/^FOUR STATE PASS: [a-z]*,/FOUR STATE PASS: $level $form,/"
