# Top level hold repair on extracted wires

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage $::env(ECO_INPUT)
constrain_built_tree
source flow/sataran_sme/eco_route.tcl
set stage $::env(ECO_OUTPUT)

# Repair hold on the extracted wires of one mode
# Every earlier hold repair judged wires by estimate, and the sign-off of
# run 34 found ends up to 11.5 ps short, in function at FF and on the scan
# input links in shift at TT and FF. The flow constraints drop hold from the
# scan pins, so shift runs as a stage of its own with the shift constraints.
# It aims 5 ps past zero in function, since its extraction and the
# sign-off's differ by a few ps. In shift the sign-off of run 64 found the
# scan input link to the ring node 4.3 ps short where this stage read 5.1 ps
# to spare, so shift aims 15 ps past zero.
set eco_hold_margin [expr {[string match *shift* $stage] ? 15 : 5}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners $stage
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
route_changes $stage

# Report the repaired design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage $stage
