# Lane partition clock tree

source flow/sme_lane/corners.tcl
source flow/sme_lane/settings.tcl
load_stage place

# Buffer every port
# The repair skips ports under case analysis and the clock pins, so each
# input still without a buffer of its own gets one here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [all_inputs] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} { continue }
  set name [get_full_name $port]
  insert_buffer -net $net -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  puts "cts: buffered input $name"
}
detailed_placement

# Build the trees
# The tree builder spends skew on setup unless it is bounded, and the port
# registers must stay near the mean arrival, so skew is capped for every
# clock. lane_clk gets a single tree below the rate mux OR gate, which
# serves both rates, while the core_clk, ring_clk and rx_clk trees start at
# their pins.
clock_tree_synthesis -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size

# Time ports against the built tree
constrain_built_tree
estimate_parasitics -placement
report_corners cts
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_corners cts
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
