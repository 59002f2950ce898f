# Lane partition in scan shift

set constraints [file dirname [info script]]

# Shift clock and core clock
# The top's test mux already gives core_clk the shift clock in this mode.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Domain roots
# The test muxes select ring_clk at each root, and every root keeps a clock
# of its own name so that the crossing bounds stay as in function.
create_generated_clock -name tx24_clk -source [get_ports ring_clk] -combinational [get_pins u_rate_clock_mux.u_tx24_test_mux.u_mux/Y]
create_generated_clock -name tx12_clk -source [get_ports ring_clk] -combinational [get_pins u_rate_clock_mux.u_tx12_test_mux.u_mux/Y]
create_generated_clock -name rx_clk -source [get_ports ring_clk] -combinational [get_pins u_rx_test_mux.u_mux/Y]

# Rate mux output
# test_mode forces the rate mux onto its tx24 leg, so lane_clk follows the
# tx24 root in shift.
set lane_master tx24_clk
create_generated_clock -name lane_clk -source [get_pins u_rate_clock_mux.u_tx24_test_mux.u_mux/Y] -master_clock $lane_master -combinational [get_pins u_rate_clock_mux.u_lane_clock.u_or/Y]

# Uncertainty
set_clock_uncertainty -setup 200 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift holds test_mode and scan_en high, so every root takes ring_clk and
# every flop takes its scan input (Timing Exceptions, section 8.5 Case
# analysis and disabling arcs).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Deselected clock pins
# The test muxes drop the PLL and recovered clocks in shift, so their pins
# are held low instead of being left as inputs with no delay.
set_case_analysis 0 [get_ports {tx24_clk tx12_clk phy_rx_clk}]

source $constraints/variation.sdc

# Ports at the shift rate
set core_budget 4000
set ring_budget 4000
source $constraints/sme_lane.ports.sdc

# Scan pins
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# PHY dwords
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 4000 [get_ports phy_rx_data*]
set_input_delay {*}$outside -min 0 [get_ports phy_rx_data*]
set outside [at_mean_arrival lane_clk]
set_output_delay {*}$outside -max 4000 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

source $constraints/sme_lane.crossings.sdc
