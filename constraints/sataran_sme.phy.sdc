# Top PHY dwords

# Budgets against the clock at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk_$lane -max $phy_budget [get_ports phy${lane}_rx_data*]
  set_input_delay -clock rx_clk_$lane -min 0 [get_ports phy${lane}_rx_data*]
}
set_output_delay -clock $phy_clock -max $phy_budget [get_ports phy*_tx_data*]
set_output_delay -clock $phy_clock -min 0 [get_ports phy*_tx_data*]
