# Top level power grid additions on the routed design

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage eco_setup
constrain_built_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the routed grid as it stands
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name existing -existing

# Add an M5 strap pair halfway between the SRAM grid's pairs on the 256x64 SRAMs
# The frame buffers and progress tables were the worst SRAM points of both
# rails with the partitions at their own power. Added before placement, the
# same straps on every SRAM stopped the router over the centre SRAMs.
define_pdn_grid -name sram_extra -macro -cells {fakeram_256x64} -halo $sram_grid_halo
add_pdn_stripe -grid sram_extra -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {1.0 + $m5_pitch / 2.0}]
add_pdn_connect -grid sram_extra -layers {M4 M5}
add_pdn_connect -grid sram_extra -layers {M5 M6}

# Add a strap pair one micron inside the west row end of each channel mouth
# These row ends of the floorplan lie 2.84 um from the nearest regular pair,
# and the tree buffers that crowd there read the worst VDD drop.
set channel_mouth_row_ends {70.52 140.72 210.92 281.12 351.32 421.52 491.72 561.92}
define_pdn_grid -name mouths -pins {}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach x $channel_mouth_row_ends {
  add_pdn_stripe -grid mouths -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [format %.3f [expr {$x + 1.0 - $core_left}]] -number_of_straps 1
}
add_pdn_connect -grid mouths -layers {M2 M5}
add_pdn_connect -grid mouths -layers {M5 M6}
pdngen -failed_via_report $build_dir/eco_grid_vias.rpt

# Route the signal wires that the new straps cut
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8
detailed_route -output_drc $build_dir/eco_grid_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -droute_time_limit $route_time_limit -verbose 1
set_thread_count 4
set violations 0
set file [open $build_dir/eco_grid_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "eco_grid: $violations router violations"

# Report the design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_grid
save_stage eco_grid
