# Lane partition floorplan

source flow/common.tcl
source flow/sme_lane/settings.tcl

# Read the netlist
read_verilog $build_dir/synth.v
link_design sme_lane
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Size the core from the synthesized cell area
set cell_area [standard_cell_area]
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
set file [open $build_dir/floorplan.txt w]
puts $file "cell_area $cell_area"
close $file
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the PHY pins on the south edge in lane pin order
set die_width [lindex $die 2]
set phy_pins [phy_pin_order]
set pitch [expr {($die_width - 2 * $pin_edge_gap) / [llength $phy_pins]}]
set pitch [expr {floor($pitch / $pin_track) * $pin_track}]
set x [expr {($die_width - $pitch * ([llength $phy_pins] - 1)) / 2.0}]
set x [expr {round($x / $pin_track) * $pin_track + $pin_track_offset}]
# Each pin's centre stands half its length above the edge, so that the whole
# shape lies inside the die.
set y [expr {[lindex $pin_size 1] / 2.0}]
foreach pin $phy_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size $pin_size
  set x [expr {$x + $pitch}]
}

# Place the core-side, clock, ring and test pins on the north edge
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $phy_pins $name] < 0} { lappend north_pins $name }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the power grid
source flow/sme_lane/pdn.tcl

# Swap flops for their scan twins
source flow/scan_swap.tcl

save_stage floorplan
