# Partition abstract

# Write the footprint, pins and blockages of the placed partition
write_abstract_lef -bloat_occupied_layers $build_dir/sme_lane.lef

# Write the slow timing view
write_timing_model -library_name sme_lane_slow $build_dir/sme_lane_slow.lib
puts "abstract: wrote sme_lane.lef and sme_lane_slow.lib"
