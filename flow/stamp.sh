#!/bin/bash
# Stage stamp by input content
set -euo pipefail

# Read the verb, the stamp and the inputs
verb=$1
stamp=$2
shift 2

# Hash every input by name and content, failing on a missing one
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: input $input is missing" >&2
    exit 2
  fi
done
hash=$(for input in "$@"; do echo "$input"; sha256sum < "$input"; done | sha256sum | cut -d' ' -f1)

# Compare with the stamp, or write it after the stage succeeded
case $verb in
  check)
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    ;;
  *)
    echo "stamp: unknown verb $verb" >&2
    exit 2
    ;;
esac
