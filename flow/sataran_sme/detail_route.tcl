# Top level detailed routing

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage antenna
constrain_built_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides with eight threads
# The top's detailed route is most of the flow's time. The count is fixed so
# that every run routes alike.
set_thread_count 8
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_time_limit $route_time_limit -verbose 1

# Count the violations left
set violations 0
set file [open $build_dir/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "route: $violations router violations"

# Report the routed design
check_antennas -report_file $build_dir/route_antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage route
