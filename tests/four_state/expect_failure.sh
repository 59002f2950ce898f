#!/usr/bin/env bash
# Four-state reset check on a register without reset

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/four_state/merger_no_reset
mkdir -p build/four_state
patch_file=tests/cases/four_state_merger_no_reset.patch

# The completion valid of the merger loses its reset
echo "no_reset: top RTL with $patch_file"
if tests/four_state/run.sh sataran_sme --patch "$patch_file" --build "$build" > "$build.log" 2>&1; then
  echo "NO RESET FAIL: the four-state check passed a register without reset"
  exit 1
fi
grep -E "unknown from|^FOUR STATE" "$build.log" | sed 's/^/no_reset: /'
unknown=$(grep -oE "^four_state: [^ ]+ unknown from" "$build.log" | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
if [ "$unknown" != "cpl_valid" ]; then
  echo "NO RESET FAIL: unknown outputs '$unknown', expected 'cpl_valid'"
  exit 1
fi
echo "NO RESET PASS: cpl_valid caught unknown after reset"
