#!/usr/bin/env bash
# Lane bench runner on benches that must fail

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lane/expect_failure
mkdir -p "$build"

# Each bench alone must make the runner fail
failed=0
for bench in tests/lane/error_then_pass_tb.sv tests/lane/no_pass_line_tb.sv tests/lane/unbuilt_tb.sv; do
  name=$(basename "$bench" .sv)
  if tests/lane/run.sh --build "$build" "$bench" > "$build/$name.out" 2>&1; then
    echo "expect_failure: $name passed the runner"
    failed=1
  else
    echo "expect_failure: $name failed the runner: $(grep -E "FAILED|missing" "$build/$name.out" | head -n 1)"
  fi
done

# A run with nothing to run must fail too
if tests/lane/run.sh --build "$build" tests/lane/no_such_tb.sv > "$build/missing.out" 2>&1; then
  echo "expect_failure: a missing bench passed the runner"
  failed=1
else
  echo "expect_failure: a missing bench failed the runner"
fi

if [ $failed -ne 0 ]; then
  echo "EXPECT FAILURE FAIL"
  exit 1
fi
echo "EXPECT FAILURE PASS"
