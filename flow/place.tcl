# Placement

source flow/common.tcl
source flow/$level/settings.tcl
load_stage floorplan

# Place once for the scan order
# This pass only orders the chains, so its timing repairs stay virtual. Kept,
# they were repaired again by the second pass, which cannot drop them.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed 1
source flow/scan_stitch.tcl

# Place again with the chains and repair
global_placement -incremental -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
optimize_mirroring

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end > $build_dir/place_timing.rpt
set file [open $build_dir/place_timing.rpt]
set group ""
while {[gets $file line] >= 0} {
  if {[regexp {^max_delay/setup group (\S+)} $line -> group]} { continue }
  if {$group ne "" && [regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    puts "place: worst setup slack $group $slack ps"
    set group ""
  }
}
close $file
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage place

# Write the partition's abstract for the top
if {[file exists flow/$level/abstract.tcl]} {
  source flow/$level/abstract.tcl
}
