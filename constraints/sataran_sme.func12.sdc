# Top in 12G mode

set constraints [file dirname [info script]]

# Clocks at the 12G rate
set rx_period 3333
set rate_uncertainty 90
source $constraints/sataran_sme.function.sdc

# Test pins
# Function holds test_mode and scan_en low, so the test muxes pass the
# functional clocks and every flop takes its D input (Timing Exceptions,
# section 8.5 Case analysis and disabling arcs).
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/variation.sdc
source $constraints/sataran_sme.sram.sdc

# North, west and east ports
set command_budget 380
set axi_budget 475
set pass_budget 430
set ring_budget 4000
source $constraints/sataran_sme.ports.sdc

# PHY dwords at 12G against the clock at the pin
set phy_budget 1170
set phy_clock tx12_clk
source $constraints/sataran_sme.phy.sdc

source $constraints/scan.sdc

source $constraints/sataran_sme.crossings.sdc
