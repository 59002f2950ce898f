#!/bin/bash
# Measurement scripts on bad inputs

# Each case runs one measurement on a bad input and passes only when the
# script exits nonzero and prints the FAIL line that the case names.
# Inputs come from the builds of both levels, in build/ unless LANE_BUILD,
# TOP_BUILD or LANE_REPORT say otherwise.
cd "$(dirname "$0")/../.."
lane=${LANE_BUILD:-build/sme_lane}
top=${TOP_BUILD:-build/sataran_sme}
lane_report=${LANE_REPORT:-build/signoff/sme_lane/report.json}
work=build/measure/tests
mkdir -p $work
passed=0
failed=0

# Run one case: name, expected line, command
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "measure test $name: running"
  if "$@" > $work/$name.log 2>&1; then
    echo "measure test $name: FAIL, the script passed"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" $work/$name.log; then
    echo "measure test $name: pass, $(grep -m 1 -E "$pattern" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "measure test $name: FAIL, it stopped without the expected line; last lines:"
    tail -n 3 $work/$name.log
    failed=$((failed + 1))
  fi
}

# Run one case that must pass: name, command
expect_pass() {
  local name=$1
  shift
  echo "measure test $name: running"
  if "$@" > $work/$name.log 2>&1; then
    echo "measure test $name: pass, $(grep -c ': PASS$' $work/$name.log) figures pass"
    passed=$((passed + 1))
  else
    echo "measure test $name: FAIL, the script failed on good inputs; last lines:"
    tail -n 3 $work/$name.log
    failed=$((failed + 1))
  fi
}

area=(openroad -no_init -no_splash -threads 4 -exit flow/measure/area.tcl)

# Good inputs on the real limits
# top_ir_case.json is a top report written for these tests, with drops that
# add to less than the limit on the partition's real figures.
expect_pass lane_area env LEVEL=sme_lane SYNTH_NETLIST=$lane/synth.v LAYOUT_DEF=$lane/final.def "${area[@]}"
expect_pass ir_sum env LANE_REPORT=$lane_report TOP_REPORT=tests/measure/top_ir_case.json tclsh flow/measure/ir.tcl

# Tightened limits
expect_failure lane_utilization "sme_lane starting utilization .*: FAIL" \
  env MEASURE_LIMITS=tests/measure/tight_limits.tcl LEVEL=sme_lane SYNTH_NETLIST=$lane/synth.v LAYOUT_DEF=$lane/final.def "${area[@]}"
expect_failure top_channels "sataran_sme widest channel .*: FAIL" \
  env MEASURE_LIMITS=tests/measure/tight_limits.tcl LEVEL=sataran_sme SYNTH_NETLIST=$top/synth.v LAYOUT_DEF=$top/place.def \
  LANE_LEF=$lane/sme_lane.lef LANE_NETLIST=$lane/final.v "${area[@]}"
expect_failure ir_limit "VDD drop of both levels .*: FAIL" \
  env MEASURE_LIMITS=tests/measure/tight_limits.tcl LANE_REPORT=$lane_report TOP_REPORT=tests/measure/top_ir_case.json tclsh flow/measure/ir.tcl

# Missing and unreadable inputs
expect_failure lane_layout_missing "cannot read layout of sme_lane" \
  env LEVEL=sme_lane SYNTH_NETLIST=$lane/synth.v LAYOUT_DEF=$work/missing.def "${area[@]}"
expect_failure top_layout_missing "cannot read placed top" \
  env LAYOUT_DEF=$work/missing.def LANE_LEF=$lane/sme_lane.lef NETLIST=$work/top.v SPEF=$work/top.spef \
  openroad -no_init -no_splash -threads 4 -exit flow/measure/top_parasitics.tcl
expect_failure flat_spef_missing "cannot read partition parasitics" \
  env TOP_STAGE=place MODE=func24 CORNER=slow TOP_NETLIST=$lane/final.v TOP_SPEF=$lane/final.spef \
  LANE_NETLIST=$lane/final.v LANE_SPEF=$work/missing.spef sta -no_init -no_splash -threads 4 -exit flow/measure/flat.tcl
expect_failure flat_top_missing "cannot read top netlist" \
  env TOP_STAGE=place MODE=func24 CORNER=slow TOP_NETLIST=$work/missing.v TOP_SPEF=$lane/final.spef \
  LANE_NETLIST=$lane/final.v LANE_SPEF=$lane/final.spef sta -no_init -no_splash -threads 4 -exit flow/measure/flat.tcl
expect_failure ir_truncated "is not a whole report" \
  env LANE_REPORT=tests/measure/truncated_report.json TOP_REPORT=$lane_report tclsh flow/measure/ir.tcl
expect_failure ir_unread "cannot read the VDD drop" \
  env LANE_REPORT=$lane_report TOP_REPORT=tests/measure/unread_report.json tclsh flow/measure/ir.tcl
expect_failure ir_top_missing "cannot read sign-off report of sataran_sme" \
  env LANE_REPORT=$lane_report TOP_REPORT=$work/missing.json tclsh flow/measure/ir.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
