# Top in scan shift

set constraints [file dirname [info script]]

# Shift clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Core root
# The test mux gives the core root ring_clk in shift, and the root keeps the
# name core_clk so that the crossing bounds stay as in function.
create_generated_clock -name core_clk -source [get_ports ring_clk] -combinational [get_pins u_core_clock_mux.u_mux/Y]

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
# The test muxes drop the core, PLL and recovered clocks in shift, here and
# in every partition, so their pins are held low instead of being left as
# inputs with no delay.
set_case_analysis 0 [get_ports {core_clk tx24_clk tx12_clk phy*_rx_clk}]

source $constraints/variation.sdc
source $constraints/sataran_sme.sram.sdc

# Every port at the shift rate
set command_budget 4000
set axi_budget 4000
set pass_budget 4000
set ring_budget 4000
source $constraints/sataran_sme.ports.sdc

# Scan pins
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# PHY dwords
# The partitions clock their PHY registers from ring_clk in shift, which
# their timing views do not show, so the dwords are held to the shift clock.
set_input_delay {*}$outside -max 4000 [get_ports phy*_rx_data*]
set_input_delay {*}$outside -min 0 [get_ports phy*_rx_data*]
set_output_delay {*}$outside -max 4000 [get_ports phy*_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy*_tx_data*]

source $constraints/sataran_sme.crossings.sdc
