# Top level antenna repair

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage global_route
constrain_built_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the global routes and bridge what the rules flag
# The kit's cell library has no diode, so repair uses metal bridges alone.
set violations [check_antennas -report_file $build_dir/antenna.rpt]
puts "antenna: $violations nets over the antenna rules on the global routes"
if {$violations > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  global_route -end_incremental
  puts "antenna: [check_antennas] nets left after repair"
}
save_stage antenna
