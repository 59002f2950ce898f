# Design and libraries

set level $::env(LEVEL)
set build_dir build/$level
set lane_dir build/sme_lane
# Let a trial run stand in another folder, on its own netlist and partition views
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(LANE_DIR)]} { set lane_dir $::env(LANE_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "sataran_sme"} {
  read_lef $lane_dir/sme_lane.lef
}

# Read the slow corner
foreach vt {R L SL} {
  foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "sataran_sme" && [file exists $lane_dir/sme_lane_slow.lib]} {
  read_liberty $lane_dir/sme_lane_slow.lib
}

# Keep repair off the cells that crowd pins and off SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "saved $build_dir/$stage.odb and $stage.def"
}

# Sum the area of the standard cells now in the design
proc standard_cell_area {} {
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
