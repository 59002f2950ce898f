# Top for placement and the clock tree

set constraints [file dirname [info script]]

# Clocks as in 24G
set rx_period 1666.5
set rate_uncertainty 45
source $constraints/sataran_sme.function.sdc

source $constraints/variation.sdc
source $constraints/sataran_sme.sram.sdc

# North, west and east ports
set command_budget 380
set axi_budget 475
set pass_budget 430
set ring_budget 4000
source $constraints/sataran_sme.ports.sdc

# PHY dwords at 24G against the clock at the pin
set phy_budget 580
set phy_clock tx24_clk
source $constraints/sataran_sme.phy.sdc

# Test pins
# The flow holds test_mode low, because a free test mux would put ring_clk
# on every register and turn each path into a crossing. The test muxes sit
# above the trees, so shift paths see the same trees as in function.
set_case_analysis 0 [get_ports test_mode]

# Shift enable and scan pins
# scan_en stays free so that its buffer tree is built and the shift enable
# is timed. It and the scan pins reach every domain, so they keep the 900 ps
# bound of a crossing, and a zero delay against ring_clk leaves no endpoint
# of theirs unconstrained.
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside 0 [get_ports scan_out*]
set_max_delay 900 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source $constraints/scan.sdc

source $constraints/sataran_sme.crossings.sdc
