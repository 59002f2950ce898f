# Placed layout picture

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the placed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "sataran_sme"} {
  read_lef build/sme_lane/sme_lane.lef
}
read_def build/$level/place.def

# Draw the top 1200 pixels wide and the partition 480, without the supply
# mesh that would hide the macros and fences
set width [expr {$level eq "sataran_sme" ? 1200.0 : 480.0}]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $width}]
# Cell names and pins only clutter the partition's picture at this scale.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {$level eq "sme_lane"} {
  lappend options -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false}
}
save_image {*}$options -resolution $resolution build/$level/place.png
puts "picture: flow/picture.tcl generated build/$level/place.png from build/$level/place.def"
