# Routed partition picture

set platform $::env(FLOW_HOME)/platforms/asap7
set picture $::env(PICTURE)

# Read the views and the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def build/sme_lane/final.def

# Draw the routed partition about 240 pixels wide
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 240.0}]
save_image -resolution $resolution $picture
puts "picture: generated $picture from build/sme_lane/final.def"
