#!/usr/bin/env bash
# Sataran-SME rate-switch test

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/rate_switch.sh [--files LIST] [--netlist] [--probe PATTERN] [--build DIR] [--seed N]

  --files LIST     file list, one path a line, that replaces the RTL of design.json
  --netlist        the list holds gate-level netlists: run it in the simulator of
                   tools/simulate.sh with cell models of every threshold flavour,
                   every kit flop starting from a value drawn from the seed
  --probe PATTERN  hierarchical name of each lane_clk, with %d for the lane number
                   (default dut.u_lane%d.lane_clk)
  --build DIR      build folder (default build/rateswitch/rtl)
  --seed N         bench seed (default 1)
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

files_list=""
netlist=0
probe=""
build="build/rateswitch/rtl"
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --files) files_list=$2; shift 2 ;;
    --netlist) netlist=1; shift ;;
    --probe) probe=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
bench="model/sme_ref_pkg.sv tb/sme_tb_pkg.sv tb/sme_tb_phy.sv tb/sme_tb_axi.sv tb/rate_switch_tb.sv"
mkdir -p "$build"

# Take the design files from design.json unless a list is given
if [ -n "$files_list" ]; then
  [ -f "$files_list" ] || { echo "rate_switch: no file list $files_list"; exit 1; }
  design=$(grep -v '^\s*\(#\|$\)' "$files_list" | tr '\n' ' ')
else
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
for f in $design $bench; do
  [ -f "$f" ] || { echo "rate_switch: missing $f"; exit 1; }
done

# Write the lane_clk probes for a hierarchy other than the RTL's
defines=""
if [ -n "$probe" ]; then
  : > "$build/rate_switch_probe.svh"
  for n in 0 1 2 3 4 5 6 7; do
    printf '  assign lane_clk[%d] = %s;\n' "$n" "$(printf "$probe" "$n")" >> "$build/rate_switch_probe.svh"
  done
  defines="+define+RATE_SWITCH_PROBE_INCLUDE +incdir+$build"
fi

status=0
if [ "$netlist" -eq 1 ]; then
  # Netlists go through the simulator hook, because a Verilator build of the top with a routed partition takes
  # over 40 minutes. Netlists hold LVT cells too, whose models are written from the RVT ones.
  echo "rate_switch: netlist run of seed $seed in $build"
  python3 tests/scan/cell_models.py "$build/cells"
  { printf '%s\n' $design $bench; cat "$build/cells/cells.f"; printf '%s\n' $defines; } > "$build/files.f"
  rm -f "$build/run.log"
  timeout 1200 tools/simulate.sh --netlist --random-start "$seed" "$build/files.f" rate_switch_tb "$build/run.log" \
    +seed="$seed" &
  simulator=$!
  while [ ! -f "$build/run.log" ] && kill -0 "$simulator" 2>/dev/null; do
    sleep 1
  done
  tail -n +1 -f --pid="$simulator" "$build/run.log" 2>/dev/null | grep -v ': warning: ' || true
  wait "$simulator" || status=$?
else
  # Build the bench
  echo "rate_switch: building in $build"
  cell_models=""
  for lib in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
    cell_models="$cell_models -v $cells/asap7sc7p5t_$lib.v"
  done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 --top rate_switch_tb --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -O3 --x-assign fast --x-initial fast $defines $cell_models \
       -Mdir "$build/obj" $design $bench > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "rate_switch: build failed"
    echo "RATE SWITCH FAIL"
    exit 1
  fi
  echo "rate_switch: built, running seed $seed"
  timeout 1200 "$build/obj/Vrate_switch_tb" +seed="$seed" 2>&1 | tee "$build/run.log" || status=$?
fi

# Pass only on the bench's own verdict
if [ "$status" -ne 0 ]; then
  echo "rate_switch: simulator exit $status"
  exit 1
fi
if ! grep -qx 'RATE SWITCH PASS' "$build/run.log"; then
  echo "rate_switch: no RATE SWITCH PASS in $build/run.log"
  exit 1
fi
echo "rate_switch: passed"
