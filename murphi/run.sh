#!/bin/bash
# Protocol model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

# name | model | constant overrides | expected result
jobs=(
  "link|link||pass"
  "link-stale-credit|link|STALE_CREDIT=true|fail:DATA frame sent without credit"
  "link-double-break|link|DOUBLE_BREAK=true|fail:target got a message it does not expect"
  "link-no-break-timeout|link|NO_BREAK_TIMEOUT=true|fail:deadlock"
  "progress|dispatch|PART=1|pass"
  "progress-any-cycle|dispatch|PART=1 ANY_CYCLE_START=true|fail:progress SRAM read and write in one cycle"
  "progress-no-bypass|dispatch|PART=1 NO_BYPASS=true|fail:progress update lost"
  "fetch|dispatch|PART=2|pass"
  "fetch-wide|dispatch|PART=2 CHUNKS=3 STAGING=4 CAP=2|pass"
  "fetch-tight|dispatch|PART=2 CHUNKS=3 STAGING=3 CAP=2|pass"
  "fetch-first-plan|dispatch|PART=2 FIRST_PLAN=true|fail:deadlock"
  "fetch-any-order|dispatch|PART=2 FETCH_ANY_ORDER=true|fail:deadlock"
  "fetch-cap-only|dispatch|PART=2 CHUNKS=3 STAGING=3 CAP=2 RELEASE_ON_CAP_ONLY=true|fail:deadlock"
  "row|dispatch|PART=3|pass"
  "row-first-plan|dispatch|PART=3 FIRST_PLAN=true|fail:first RESPONSE status lost"
)

# pick jobs by name from the command line
if [ $# -gt 0 ]; then
  picked=()
  for want in "$@"; do
    found=0
    for job in "${jobs[@]}"; do
      if [ "${job%%|*}" = "$want" ]; then
        picked+=("$job")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "run.sh: no model run named $want" >&2
      exit 2
    fi
  done
  jobs=("${picked[@]}")
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

mkdir -p "$build" || exit 2
failures=0
summary=()
count=${#jobs[@]}
index=0

for job in "${jobs[@]}"; do
  IFS='|' read -r name model overrides expect <<< "$job"
  index=$((index + 1))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "[$index/$count] $name: building from $model.m ${overrides:+($overrides)}"

  # apply constant overrides and make sure each one took
  cp "$root/murphi/$model.m" "$dir/$name.m"
  bad=0
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    sed -i "s/^\(  $key:\) .*;/\1 $value;/" "$dir/$name.m"
    if ! grep -q "^  $key: $value;" "$dir/$name.m"; then
      echo "  constant $key not found in $model.m"
      bad=1
    fi
  done

  # one thread where a counterexample is expected, so the shortest is shown
  run_threads=$threads
  if [ "$expect" != "pass" ]; then
    run_threads=1
  fi

  verdict=""
  if [ $bad -ne 0 ]; then
    verdict="BUILD FAILED"
  elif ! rumur --threads "$run_threads" --deadlock-detection stuck \
      --output "$dir/$name.c" "$dir/$name.m" > "$dir/generate.log" 2>&1; then
    verdict="BUILD FAILED"
    tail -5 "$dir/generate.log"
  elif ! cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread \
      > "$dir/compile.log" 2>&1; then
    verdict="BUILD FAILED"
    tail -5 "$dir/compile.log"
  fi

  states="-"
  seconds="-"
  if [ -z "$verdict" ]; then
    echo "  checking, limit ${limit} s"
    start=$(date +%s)
    timeout "$limit" "$dir/$name" > "$dir/check.log" 2>&1
    code=$?
    seconds=$(($(date +%s) - start))
    states=$(sed -n 's/^\s*\([0-9]*\) states, .* rules fired.*/\1/p' "$dir/check.log" | tail -1)
    states=${states:--}
    message=$(grep -A2 "error trace for the error:" "$dir/check.log" | sed -n '3p' \
      | sed 's/^\s*//; s/^Assertion failed: [^ ]*: //')
    uncovered=$(grep -c "not hit" "$dir/check.log")
    clean=$(grep -c "No error found" "$dir/check.log")

    if [ $code -eq 124 ]; then
      verdict="TIMED OUT"
    elif [ "$expect" = "pass" ]; then
      if [ $code -eq 0 ] && [ "$clean" -eq 1 ] && [ "$uncovered" -eq 0 ]; then
        verdict="PASS"
      elif [ "$uncovered" -ne 0 ]; then
        verdict="FAIL (cover not hit)"
        grep "not hit" "$dir/check.log"
      else
        verdict="FAIL (${message:-exit $code})"
      fi
    else
      wanted=${expect#fail:}
      if [ $code -ne 0 ] && [[ "$message" == *"$wanted"* ]]; then
        verdict="COUNTEREXAMPLE AS EXPECTED ($message)"
      elif [ $code -eq 0 ]; then
        verdict="FAIL (expected counterexample not found)"
      else
        verdict="FAIL (other error: ${message:-exit $code})"
      fi
    fi
  fi

  case "$verdict" in
    PASS|COUNTEREXAMPLE*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  echo "  $verdict, $states states, $seconds s"
  summary+=("$(printf '%-22s %10s %6s  %s' "$name" "$states" "$seconds" "$verdict")")
done

echo
printf '%-22s %10s %6s  %s\n' "run" "states" "s" "verdict"
for line in "${summary[@]}"; do
  echo "$line"
done
echo "logs in $build"

if [ $failures -ne 0 ]; then
  echo "MODEL CHECK FAILED: $failures of $count runs"
  exit 1
fi
echo "MODEL CHECK PASSED: $count runs"
