# Top level at two corners

set level sataran_sme
set build_dir build/sataran_sme
set lane_dir build/sme_lane
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(LANE_DIR)]} { set lane_dir $::env(LANE_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the technology, cell, SRAM and partition views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_dir/sme_lane.lef

# Read the slow and fast corners
# The SRAMs have a typical view only, which stands in at both corners with
# the derate of the constraints. The partition's view of each corner carries
# its own clock insertion delays, which the tree builder balances against.
# A stage that sets typical_corner also reads TT, for the clock pin slews
# that sign-off judges there.
set corner_suffixes {slow SS fast FF}
if {[info exists typical_corner]} { lappend corner_suffixes typical TT }
define_corners {*}[dict keys $corner_suffixes]
foreach {corner suffix} $corner_suffixes {
  foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${suffix}_nldm_2*.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $lane_dir/sme_lane_$corner.lib
}

# Keep repair off the cells that crowd pins and off SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

proc load_stage {stage} {
  global build_dir platform
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "saved $build_dir/$stage.odb and $stage.def"
}

# Read the constraints again once the tree is built
# Port budgets count from the mean clock arrival at the registers, which
# only a built tree gives.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Print the worst setup and hold slack and the total negative slack at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s worst setup slack %.1f ps, total %.0f ps, worst hold slack %.1f ps, total %.0f ps" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
