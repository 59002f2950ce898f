# Partition timing view of one corner

set corner $::env(CORNER)
set build_dir build/sme_lane
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read one corner only, so that no view takes another corner's delays
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${suffix}_nldm_2*.lib*] 0]
  }
}
read_db $build_dir/final.odb

# Read the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc,
# which hides hold at the top, so set_driving_cell is skipped here.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Give the rate mux output its 12G clock as well
# The constraints carry the 24G clock alone. With both, the view has the
# transmit arcs of both PLL pins, and the top stops the clock that its mode
# leaves unselected at the partitions' pins.
create_generated_clock -name lane_clk_12 -add -source [get_ports tx12_clk] -master_clock tx12_clk -combinational \
  [get_pins u_rate_clock_mux.u_lane_clock.u_or/Y]
set_clock_groups -physically_exclusive -group lane_clk -group lane_clk_12

# Write the view
write_timing_model -library_name sme_lane_$corner $build_dir/sme_lane_$corner.lib
puts "views: wrote sme_lane_$corner.lib"
