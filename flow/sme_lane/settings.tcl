# Lane partition settings

# floorplan
set signal_layers M2-M5
set clock_layers M4-M5
set utilization 0.68
set aspect [expr {110.0 / 66.0}]
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set pin_layer M3
set pin_track 0.036
set pin_track_offset 0.009
set pin_size {0.018 0.3}
set pin_edge_gap 3.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# The PHY pins run west to east in this order at both levels, so that each
# lane's top pins sit straight below its partition pins.
proc phy_pin_order {} {
  set pins {phy_rst_rx_n phy_rx_clk}
  for {set bit 0} {$bit < 36} {incr bit} { lappend pins "phy_rx_data\[$bit\]" }
  lappend pins phy_link_up phy_rate_24g
  for {set bit 0} {$bit < 36} {incr bit} { lappend pins "phy_tx_data\[$bit\]" }
  lappend pins phy_rst_tx_n
  return $pins
}

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.0

# placement
set place_density 0.72

# scan
set sync_first_stage {*stage\[0\]*}

# clock tree
set port_buffer BUFx4_ASAP7_75t_R
set cts_max_skew 40
set cts_cluster_size 32

# repair after the tree and after global routing
# Hold keeps 10 ps in hand because flat timing of the top sees the
# partition's hold a few picoseconds worse than it is alone.
set setup_margin 40
set hold_margin 10
set shift_sdc constraints/sme_lane.shift.sdc
# Shift hold aims at 60 ps at placement, because the delay chain that
# balances the tx roots against lane_clk grew by that much once routed, and
# no later stage repairs shift again.
set shift_hold_margin 60

# global routing
# The first global route filled at most a third of any layer with no
# overflow, so no layer is derated.
set layer_adjustments {}

# detailed routing
set bottom_routing_layer M2
set top_routing_layer M5

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
