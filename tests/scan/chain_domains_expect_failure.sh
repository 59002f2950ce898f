#!/usr/bin/env bash
# Scan link domain check on broken links

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=${1:-build/sataran_sme}
lane=${2:-build/sme_lane}
work=${3:-build/scan/broken_domains}
mode=${4:-func24}
mkdir -p "$work"
broken=$work/broken.odb
failures=0

# Write the top with five broken links and one SRAM input from ring_clk
echo "broken domains: writing $broken from $top/final.def"
if ! TOP_BUILD=$top LANE_BUILD=$lane BROKEN=$broken \
    openroad -no_init -no_splash -threads 4 -exit tests/scan/chain_domains_break.tcl > "$work/break.log" 2>&1 \
    || [ ! -s "$broken" ]; then
  tail -n 5 "$work/break.log"
  echo "BROKEN DOMAINS FAIL: the broken layout was not written"
  exit 1
fi
grep "^break:" "$work/break.log" | sed 's/^/broken domains: /'

# Run the check, which must fail
echo "broken domains: running the check in $mode"
if tests/scan/chain_domains.sh --top "$top" --lane "$lane" --layout "$broken" --mode "$mode" --work "$work" > "$work/check.log" 2>&1; then
  echo "broken domains: the check passed, which it must not"
  failures=$((failures + 1))
fi
grep -E "FAIL" "$work/check.log" | sed 's/^/broken domains: /'

# Demand each fault and the counts
expected=(
  "^chain domains: link from core_clk .*/QN to ring_clk .*/SI through 0 buffers or inverters: FAIL"
  "^chain domains: link from ring_clk .*/QN to core_clk .*/SI through 2 buffers or inverters: FAIL"
  "^chain domains: .*/SI cannot be traced: unconnected: FAIL"
  "^chain domains: .*/SI cannot be traced: broken_gate/Y of NAND2xp33_ASAP7_75t_R is neither .*: FAIL"
  "^chain domains: .*/SE does not follow scan_en \(port test_mode, .*: FAIL"
  "^chain domains: path from ring_clk .*/QN to core_clk .*\.u_macro/addr_in\[0\]: FAIL"
  "^CHAIN DOMAINS FAIL: 2 links between ring_clk and core_clk, 2 scan inputs not traced, 1 scan enables not from scan_en, 1 unscanned registers reached from the other list, 0 not queried"
)
for pattern in "${expected[@]}"; do
  count=$(grep -c -E "$pattern" "$work/check.log" || true)
  if [ "$count" -ne 1 ]; then
    echo "broken domains: $count lines match '$pattern', expected 1"
    failures=$((failures + 1))
  fi
done

# Demand no other failure
count=$(grep -c "FAIL" "$work/check.log" || true)
if [ "$count" -ne "${#expected[@]}" ]; then
  echo "broken domains: $count failure lines, expected ${#expected[@]}"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "BROKEN DOMAINS FAIL: $failures expectations missed"
  exit 1
fi
echo "BROKEN DOMAINS PASS: every broken link was caught"
