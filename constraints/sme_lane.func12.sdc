# Lane partition in 12G mode

set constraints [file dirname [info script]]

# Clocks at the 12G rate
set rx_period 3333
set rate_uncertainty 90
set lane_master tx12_clk
source $constraints/sme_lane.function.sdc

# Test pins
# Function holds test_mode and scan_en low, so the test muxes pass the
# functional clocks and every flop takes its D input (Timing Exceptions,
# section 8.5 Case analysis and disabling arcs).
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/variation.sdc

# Core side and ring
set core_budget 476
set ring_budget 4000
source $constraints/sme_lane.ports.sdc

# PHY at 12G
set phy_budget 1170
source $constraints/sme_lane.phy.sdc

source $constraints/scan.sdc

source $constraints/sme_lane.crossings.sdc
