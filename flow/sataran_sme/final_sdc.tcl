# Top level constraints of one mode

source flow/sataran_sme/corners.tcl
set mode $::env(MODE)
read_db $build_dir/final.odb

# Read the mode's constraints against the built tree and write them out
set ::clock_tree_built 1
read_sdc constraints/sataran_sme.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $build_dir/final_$mode.sdc
puts "final: wrote final_$mode.sdc"
