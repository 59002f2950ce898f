# Lane partition detailed routing

source flow/sme_lane/corners.tcl
source flow/sme_lane/settings.tcl
load_stage antenna
constrain_built_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# Report the routed design
check_antennas -report_file $build_dir/route_antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage route
