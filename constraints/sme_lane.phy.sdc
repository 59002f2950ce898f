# Lane partition PHY dwords

# Budgets against the clock at the pin
# The tx trunk (300 ps) and the south-strip buffer and wire (40 ps) lie
# between the top pins and this partition, so they are added to the top's
# budget: 580 + 300 + 40 = 920 ps out and 580 + 40 = 620 ps in at 24G, and
# 1,510 and 1,210 ps at 12G. The rx clock passes a strip buffer like its
# data, so it earns no credit, and the minimum delays stay 0 ps. The driving
# cell of the timing model is already in this level's analysis, on every
# port. The trunk and strip figures are planning values that flat timing
# of every lane checks.
set trunk 300
set strip 40
set_input_delay -clock rx_clk -max [expr {$phy_budget + $strip}] [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min 0 [get_ports phy_rx_data*]
set_output_delay -clock $lane_master -max [expr {$phy_budget + $trunk + $strip}] [get_ports phy_tx_data*]
set_output_delay -clock $lane_master -min 0 [get_ports phy_tx_data*]
