# Top level repair in scan shift

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl

# Read the tree and the shift constraints alone
# The flow constraints hold test_mode low and drop hold from the scan pins,
# so the core root on ring_clk and the scan pin paths are first timed here.
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
report_corners shift_repair

# Repair without giving back slack
# Shift runs at 100 MHz, so a repair that also recovers area would size
# down the cells of functional paths that have slack only here. Setup repair
# may therefore only size up and add buffers, and swaps no threshold
# voltage. With swaps allowed, the repair of 39 crossing bounds to the
# partitions moved 13,470 cells to LVT, and the faster flops then needed
# 17,089 hold buffers on the scan links.
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_corners shift_repair
save_stage shift_repair
