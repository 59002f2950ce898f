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

# Draw the placed design about 1200 pixels wide
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1200.0}]
save_image -resolution $resolution build/$level/place.png
puts "picture: wrote build/$level/place.png"
