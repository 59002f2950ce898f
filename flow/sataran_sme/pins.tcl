# Top level pins

set die_top [lindex $die 3]
set die_right [lindex $die 2]
# Each pin placed by location stands half its length inside the edge, so
# that the whole shape lies inside the die.
set inset 0.15

# PHY pins straight below each partition pin, in lane order
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match phy_* $pin]} { continue }
    set port "phy${lane}_[string range $pin 4 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: partition pin $pin of lane $lane has no top port $port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M3 -location [list $x $inset] -pin_size {0.018 0.3}
  }
}

# Pass-through pins in bit order, south to north, level with the partitions
set count 576
set span_bottom $lane_y
set span_top [expr {$lane_y + $lane_height}]
set pitch [expr {floor(($span_top - $span_bottom) / $count / $side_track) * $side_track}]
if {$pitch < 2 * $side_track} {
  set span_bottom $core_margin
  set span_top [expr {$die_top - $core_margin}]
  set pitch [expr {floor(($span_top - $span_bottom) / $count / $side_track) * $side_track}]
}
set y [expr {($span_bottom + $span_top - $pitch * ($count - 1)) / 2.0}]
set y [expr {round(($y - $side_track_offset) / $side_track) * $side_track + $side_track_offset}]
for {set bit 0} {$bit < $count} {incr bit} {
  place_pin -pin_name "pt_in\[$bit\]" -layer $side_layer -location [list $inset $y] -pin_size $pin_size_side
  place_pin -pin_name "pt_out\[$bit\]" -layer $side_layer -location [list [expr {$die_right - $inset}] $y] -pin_size $pin_size_side
  set y [expr {$y + $pitch}]
}

# North pins by the logic that serves them
set west_end [expr {$context_mid - 40.0}]
set west_start [expr {$context_mid + 40.0}]
set_io_pin_constraint -pin_names [get_ports {cmd_* cpl_*}] \
  -region top:[format %.2f-%.2f $west_end $west_start]
set core_clk_x [expr {round(($centre - $vertical_track_offset) / $vertical_track) * $vertical_track + $vertical_track_offset}]
place_pin -pin_name core_clk -layer $north_layer -location [list $core_clk_x [expr {$die_top - $inset}]] -pin_size $pin_size_vertical
set_io_pin_constraint -pin_names [get_ports {axi_* tx24_clk tx12_clk rst_core_n}] \
  -region top:[format %.2f-%.2f $staging_left $staging_right]

# Scan ports of each partition's chains straight above that partition
# The chains carry the 900 ps crossing bound outside shift, and from the east
# pins the western partitions were over 450 um away.
set lane_scan_ports {}
foreach inst $lanes {
  regexp {u_lane([0-7])$} [$inst getName] -> lane
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    foreach bterm [[$iterm getNet] getBTerms] { lappend ports [$bterm getName] }
  }
  if {[llength $ports] != 16} {
    error "pins: lane $lane reaches [llength $ports] scan ports, expected 16"
  }
  lappend lane_scan_ports {*}$ports
  set x [dict get $lane_x $lane]
  set_io_pin_constraint -pin_names [get_ports $ports] -region top:[format %.2f-%.2f $x [expr {$x + $lane_width}]]
}

# Shift enable at the north centre, beside core_clk, so that its tree reaches both ends of the row
place_pin -pin_name scan_en -layer $north_layer -location [list [expr {$core_clk_x + 2 * $vertical_track * 10}] [expr {$die_top - $inset}]] \
  -pin_size $pin_size_vertical

set east_start [expr {$staging_right + 5.0}]
set east_end [expr {$die_right - 5.0}]
set east_ports {}
foreach port [get_ports {ring_* rst_ring_n test_mode scan_in* scan_out*}] {
  if {[get_full_name $port] ni $lane_scan_ports} { lappend east_ports $port }
}
set_io_pin_constraint -pin_names $east_ports -region top:[format %.2f-%.2f $east_start $east_end]
place_pins -hor_layers M4 -ver_layers $north_layer -min_distance 2 -min_distance_in_tracks

# Write the PHY and pass-through pin order for integration
source flow/sataran_sme/pin_order.tcl
