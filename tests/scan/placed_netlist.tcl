# Placed netlist of a level

source flow/common.tcl
read_db $build_dir/place.odb
write_verilog $build_dir/place.v
puts "placed_netlist: wrote $build_dir/place.v"
