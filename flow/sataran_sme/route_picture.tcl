# Routed top picture

set platform $::env(FLOW_HOME)/platforms/asap7
set picture $::env(PICTURE)
set build_dir build/sataran_sme
set lane_dir build/sme_lane
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(LANE_DIR)]} { set lane_dir $::env(LANE_DIR) }

# Read the views and the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_dir/sme_lane.lef
read_def $build_dir/final.def

# Draw the routed top 1200 pixels wide without the supply mesh
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1200.0}]
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution $resolution $picture
puts "picture: generated $picture from $build_dir/final.def"
