# Top level final views

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
source flow/sataran_sme/clock_report.tcl
load_stage fill
constrain_built_tree

# Write the routed design
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote final.odb, final.def and final.v"

# Extract and report timing at both corners
# Extraction refuses a layout with shorts. The stage then leaves no SPEF, so
# that every later step that needs one fails, and still lets the GDS be
# written for the sign-off run, which judges the routing itself.
file delete -force $build_dir/final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "final: no SPEF, extraction refused the layout: $message"
  exit 0
}
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners final
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency
  report_clock_skew -corner $corner
}
report_partition_clocks final
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
