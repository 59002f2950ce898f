#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

usage() {
  cat <<'USAGE'
usage: tests/scan/run.sh LEVEL [--netlist FILE] [--chains FILE] [--lane-netlist FILE]
                         [--lane-chains FILE] [--build DIR]

  LEVEL               sme_lane or sataran_sme
  --netlist FILE      netlist of the level (default: the partition's final netlist,
                      the top's placed netlist)
  --chains FILE       chain list that placement wrote for it (default build/LEVEL/scan_chains.tsv)
  --lane-netlist FILE partition netlist inside the top (default build/sme_lane/final.v)
  --lane-chains FILE  partition chain list (default build/sme_lane/scan_chains.tsv)
  --build DIR         work folder (default build/scan/LEVEL)
USAGE
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

[ $# -ge 1 ] || { usage; exit 2; }
level=$1
shift
case "$level" in
  sme_lane) netlist=build/sme_lane/final.v ;;
  sataran_sme) netlist=build/sataran_sme/place.v ;;
  *) usage; exit 2 ;;
esac
chains=build/$level/scan_chains.tsv
lane_netlist=build/sme_lane/final.v
lane_chains=build/sme_lane/scan_chains.tsv
build=build/scan/$level
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --lane-chains) lane_chains=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

# Check the inputs
inputs=("$netlist" "$chains")
if [ "$level" = sataran_sme ]; then inputs+=("$lane_netlist" "$lane_chains"); fi
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "scan: missing $file"; echo "SCAN FAIL: $level, no input"; exit 1; }
done
mkdir -p "$build"
echo "scan: $level, netlist $netlist, chains $chains"

# Write the chain list for the testbench
# A partition's chain n leaves the top on scan_out[8 + 8 * lane + n].
python3 - "$build/scan_chains.svh" "$level" "$chains" "$lane_chains" <<'PY'
import csv
import sys

target, level, chains, lane_chains = sys.argv[1:5]

def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"scan: no chains in {path}")
    return [(int(row["chain"]), int(row["flops"]), row["clock"]) for row in rows]

entries = read(chains)
width = 8
if level == "sataran_sme":
    width = 72
    lane = read(lane_chains)
    for number in range(8):
        entries += [(8 + 8 * number + port, flops, f"lane {number} {clock}") for port, flops, clock in lane]
ports = [entry[0] for entry in entries]
if len(set(ports)) != len(ports) or max(ports) >= width:
    sys.exit(f"scan: chain ports {ports} repeat or exceed {width}")
with open(target, "w") as out:
    out.write(f"localparam int SCAN_WIDTH = {width};\n")
    out.write(f"localparam int CHAINS = {len(entries)};\n")
    out.write("localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(e[0]) for e in entries) + "};\n")
    out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(e[1]) for e in entries) + "};\n")
    out.write("localparam string CHAIN_CLOCK [CHAINS] = '{" + ", ".join(f'"{e[2]}"' for e in entries) + "};\n")
print(f"scan: {len(entries)} chains of {sum(e[1] for e in entries)} flops")
PY

# Collect the cell models, the SRAM models and the netlists
python3 tests/scan/cell_models.py "$build/cells"
{
  cat "$build/cells/cells.f"
  echo "+incdir+$build"
  [ "$level" = sataran_sme ] && echo "+define+SCAN_LEVEL_TOP"
  echo "macros/fakeram_256x128.sv"
  echo "macros/fakeram_256x64.sv"
  echo "rtl/sme_pkg.sv"
  echo "$netlist"
  [ "$level" = sataran_sme ] && echo "$lane_netlist"
  echo "tests/scan/scan_tb.sv"
} > "$build/files.f"

# Shift
echo "scan: simulating in $build"
start=$(date +%s)
status=0
tools/simulate.sh --netlist "$build/files.f" scan_tb "$build/sim.log" || status=$?
grep -E "^scan: " "$build/sim.log" | grep -v " passed$" || true
echo "scan: simulation took $(( $(date +%s) - start )) s, exit $status"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$build/sim.log"; then
  grep -E "^(ERROR|Error|error)" "$build/sim.log" | head -n 10 || true
  grep -h "^SCAN FAIL" "$build/sim.log" || echo "SCAN FAIL: $level, no verdict from the simulation"
  exit 1
fi
grep -h "^SCAN PASS" "$build/sim.log" | sed "s/^SCAN PASS:/SCAN PASS: $level,/"
