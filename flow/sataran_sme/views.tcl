# Top level timing view of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir build/sataran_sme
set lane_dir build/sme_lane
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(LANE_DIR)]} { set lane_dir $::env(LANE_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read one corner only, so that no view takes another corner's delays
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_dir/sme_lane.lef
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${suffix}_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_dir/sme_lane_$corner.lib
read_db $build_dir/final.odb

# Read the mode's constraints without their driving cells
# The timing model would count each port's driving cell into its arcs, and
# the block that integrates this one brings its own drivers.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/sataran_sme.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Write the view
write_timing_model -library_name sataran_sme_${mode}_$corner $build_dir/sataran_sme_${mode}_$corner.lib
puts "views: wrote sataran_sme_${mode}_$corner.lib"
