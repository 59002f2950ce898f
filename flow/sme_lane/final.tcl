# Lane partition final views

source flow/sme_lane/corners.tcl
source flow/sme_lane/settings.tcl
load_stage fill
constrain_built_tree

# Write the routed design
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/sme_lane.lef
puts "final: wrote final.odb, final.def, final.v and sme_lane.lef"

# Extract and report timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners final
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
