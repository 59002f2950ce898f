# Lane partition at two corners

set level sme_lane
set build_dir build/sme_lane
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the slow and fast corners
# The stages from the clock tree on repair hold at the fast corner as well,
# so both corners are named before any library is read.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${suffix}_nldm_2*.lib*] 0]
    }
  }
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

# Print the worst setup and hold slack at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
