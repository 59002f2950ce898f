# Lane partition global routing

source flow/sme_lane/corners.tcl
source flow/sme_lane/settings.tcl
load_stage shift_repair
constrain_built_tree

# Route signals and clocks below the M5 supply straps
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corners global_route
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route the repaired cells again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt

# Report timing at both corners
estimate_parasitics -global_routing
report_corners global_route
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage global_route
