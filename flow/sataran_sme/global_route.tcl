# Top level global routing

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage shift_repair
constrain_built_tree

# Sum the overflow in a congestion report
proc report_overflow {stage report} {
  set edges 0
  set tracks 0
  if {![file exists $report]} {
    puts "$stage: overflow 0 tracks"
    return
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr edges
      incr tracks $excess
    }
  }
  close $file
  puts "$stage: overflow $tracks tracks in $edges reported gcells"
}

# Route signals and clocks on M2 to M7, below the M8 and M9 mesh
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Keep a route with overflow, so that detailed routing shows what the
# overflow costs in violations. The router stops on overflow only after all
# its rounds, and keeps the routes, where a route that allows congestion ends
# after a few rounds with several times the overflow.
file delete -force $build_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $build_dir/congestion.rpt \
  -congestion_iterations $congestion_iterations -verbose} message]} {
  puts "global_route: $message"
}
report_overflow global_route $build_dir/congestion.rpt

# Repair timing on the global routes
# Slew and load were repaired on the placement estimate after the tree. Here
# repair_design ran for over ten minutes on the top, twice, without ending.
estimate_parasitics -global_routing
report_corners global_route
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route the repaired cells again
# As above, overflow left here goes on to detailed routing.
global_route -start_incremental
if {[catch {global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt} message]} {
  puts "global_route: $message"
}
report_overflow global_route $build_dir/congestion.rpt

# Report timing at both corners
estimate_parasitics -global_routing
report_corners global_route
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage global_route
