# Top level setup repair after the hold repair

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage eco_hold_shift
constrain_built_tree
source flow/sataran_sme/eco_route.tcl

# Size the cells of the paths that the hold stages left short
# The hold buffers and the routing of the nets that they changed took run 66
# from +1.8 ps after the skew and sizing stage to -26.3 ps at sign-off (SS,
# func24), on five endpoints of the fetch lookup and the dispatchers'
# prefetch and byte count registers. Only sizing and threshold swaps are
# used, which change no net but the resized cells' own, so the hold stages'
# buffers stay in place. The margin is that of the skew and sizing stage.
set eco_setup_margin 10
set slvt_cells {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_SL] {
  set name [get_name $lib_cell]
  if {[regexp {x1p|xp|^DFF|^SDF|^ICG|^DHL|^DLL|^TIE} $name]} { continue }
  lappend slvt_cells $lib_cell
}
unset_dont_use $slvt_cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_setup_before
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
route_changes eco_setup

# Report the repaired design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco_setup
