# Top PHY dwords

# Budgets against the clock at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk_$lane -max $phy_budget [get_ports phy${lane}_rx_data*]
  set_input_delay -clock rx_clk_$lane -min 0 [get_ports phy${lane}_rx_data*]
}
set_output_delay -clock $phy_clock -max $phy_budget [get_ports phy*_tx_data*]
set_output_delay -clock $phy_clock -min 0 [get_ports phy*_tx_data*]

# Unselected PLL clock
# Every rate mux of the mode passes $phy_clock, so the other PLL clock ends
# at the partitions' pins. The partition views carry the transmit arcs of
# both pins (Timing Exceptions, section 8.5 Case analysis and disabling arcs).
set unselected [dict get {tx24_clk tx12_clk tx12_clk tx24_clk} $phy_clock]
set_sense -type clock -stop_propagation -clocks [get_clocks $unselected] [get_pins u_lane*/$unselected]
