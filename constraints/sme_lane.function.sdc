# Lane partition clocks in function

# Clock pins
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name tx24_clk -period 1666 [get_ports tx24_clk]
create_clock -name tx12_clk -period 3333 [get_ports tx12_clk]
create_clock -name rx_clk -period $rx_period [get_ports phy_rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Rate mux output
# lane_clk is a generated clock on the rate mux output, mastered by the PLL
# clock that the mode selects, so it stops the other leg at the mux.
create_generated_clock -name lane_clk -source [get_ports $lane_master] -master_clock $lane_master -combinational [get_pins u_rate_clock_mux.u_lane_clock.u_or/Y]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks tx24_clk]
set_clock_uncertainty -setup 90 [get_clocks tx12_clk]
set_clock_uncertainty -setup $rate_uncertainty [get_clocks {rx_clk lane_clk}]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
