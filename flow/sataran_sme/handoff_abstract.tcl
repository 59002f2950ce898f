# Top level abstract

source flow/sataran_sme/corners.tcl
read_db $build_dir/final.odb

# Write the footprint, pins and blockages of the routed top
write_abstract_lef -bloat_occupied_layers $build_dir/sataran_sme.lef
puts "abstract: wrote sataran_sme.lef"
