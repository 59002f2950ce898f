#!/usr/bin/env bash
# Equivalence of a netlist to the RTL

set -euo pipefail

if [ $# -ne 7 ]; then
  echo "usage: tools/equivalence.sh LEVEL NETLIST WORK_DIR FILE_LIST STAGES_DIR \"BLACK BOXES\" \"CLOCKS\""
  exit 5
fi
level=$1
netlist=$(realpath "$2")
file_list=$(realpath "$4")
stages=$(realpath "$5")
read -r -a boxes <<< "$6"
read -r -a clocks <<< "$7"
threads=${EQUIV_THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-1800}
root=$(pwd)

# The checker refuses paths through links and inputs beside its job, so it
# runs in the real folder with every input copied one folder below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Read the slow corner libraries as synthesis does
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$platform"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)")
  done
done
libraries+=("$platform/fakeram_256x128.lib" "$platform/fakeram_256x64.lib")

# Write the reference without the scan outputs
echo "equivalence: $level reference from $(wc -l < "$file_list") RTL files"
ref_args=(--top "$level" -o "$work/in/reference.v" --findings "$work/in/findings.txt" --remove-port scan_out)
for library in "${libraries[@]}"; do ref_args+=(--lib "$library"); done
for box in "${boxes[@]}"; do ref_args+=(--blackbox "$box"); done
sources=()
while read -r source; do
  [ -n "$source" ] && sources+=("$root/$source")
done < "$file_list"
if ! gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$work/reference.log" 2>&1; then
  tail -n 20 "$work/reference.log"
  echo "equivalence: the reference could not be written"
  exit 4
fi

# Copy the netlist with the scan outputs made internal
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'PY'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"equivalence: no module {top} in {source}")
ports = [port.strip() for port in match.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) == len(ports):
    sys.exit(f"equivalence: module {top} has no scan_out port")
start, end = match.span(1)
text = text[:start] + ",\n    ".join(kept) + text[end:]
text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out declaration")
open(target, "w").write(text)
PY

# Let unknown values of the RTL take any value where the reference has some
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values unknown ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt") findings), so they may take any value"
fi

# Write the job
# Function mode holds scan_en and test_mode low. Every clock is listed, so
# the pulse rule is off and crossings and glitches stay with sign-off.
quote_list() { local out="" item; for item in "$@"; do out="$out${out:+, }'$item'"; done; echo "[$out]"; }
constants="{scan_en: 0, test_mode: 0}"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quote_list "${libraries[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
control_rule: off
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
YAML

# Prove it
echo "equivalence: $level, $(basename "$netlist") against the RTL, $threads threads, at most $wall_seconds s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "diagnosis:|Verdict:" run.log | sed 's/^.*\] \[eqcheck\] /equivalence: /' | cut -c1-400
case $status in
  0) echo "equivalence: $level equivalent" ;;
  1) echo "equivalence: $level NOT equivalent" ;;
  2) echo "equivalence: $level undecided, counted as a failure" ;;
  *) echo "equivalence: $level could not be checked (exit $status)" ;;
esac
exit $status
