#!/usr/bin/env bash
# Scan link domain check of the top

set -euo pipefail

usage() {
  cat <<'USAGE'
usage: tests/scan/chain_domains.sh [--top DIR] [--lane DIR] [--layout FILE] [--mode MODE]
                                  [--work DIR]

  --top DIR      top build folder (default build/sataran_sme)
  --lane DIR     partition build folder (default build/sme_lane)
  --layout FILE  top layout, DEF or database (default DIR/final.def of --top)
  --mode MODE    constraints that build the register lists (default func24)
  --work DIR     folder for the log (default build/scan)
USAGE
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=build/sataran_sme
lane=build/sme_lane
layout=""
mode=func24
work=build/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --layout) layout=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
mkdir -p "$work"
log=$work/chain_domains_$mode.log
echo "chain domains: top $top, partition $lane, $mode, log $log"

# Run the check and keep its own lines on the terminal
# A run that stops without a verdict line fails.
status=0
TOP_BUILD=$top LANE_BUILD=$lane LAYOUT=$layout MODE=$mode \
  openroad -no_init -no_splash -threads 4 -exit tests/scan/chain_domains.tcl > "$log" 2>&1 || status=$?
grep -E "^chain domains:|^CHAIN DOMAINS|^Error" "$log" || true
if ! grep -q -E "^CHAIN DOMAINS (PASS|FAIL)" "$log"; then
  echo "CHAIN DOMAINS FAIL: the check stopped with status $status and no verdict"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^CHAIN DOMAINS PASS" "$log"; then
  exit 1
fi
