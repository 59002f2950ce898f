# Top level congestion trial

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 5}]
load_stage $stage

# Route a copy of the stage with a few rounds of congestion repair
# Five rounds take under a minute and rank floorplans as the full route
# does; the database is not saved.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build_dir/congestion_$stage.rpt
global_route -congestion_report_file $build_dir/congestion_$stage.rpt -congestion_iterations $rounds -allow_congestion -verbose
puts "congestion: $build_dir/congestion_$stage.rpt after $rounds rounds"
