# Partition abstract

# Write the footprint, pins and blockages of the placed partition
write_abstract_lef -bloat_occupied_layers $build_dir/sme_lane.lef
puts "abstract: wrote sme_lane.lef"
