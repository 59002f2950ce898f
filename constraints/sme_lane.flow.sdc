# Lane partition for placement and the clock tree

set constraints [file dirname [info script]]

# Clocks as in 24G
set rx_period 1666.5
set rate_uncertainty 45
set lane_master tx24_clk
source $constraints/sme_lane.function.sdc

source $constraints/variation.sdc

# Core side and ring
set core_budget 476
set ring_budget 4000
source $constraints/sme_lane.ports.sdc

# PHY at 24G
set phy_budget 580
source $constraints/sme_lane.phy.sdc

# Test pins
# The flow holds test_mode low, because a free test mux would put ring_clk
# on every register and turn each path into a crossing. The test muxes sit
# above the trees, so shift paths see the same trees as in function.
set_case_analysis 0 [get_ports test_mode]

# Shift enable and scan pins
# scan_en stays free so that its buffer tree is built and the shift enable
# is timed. It and the scan pins reach every domain, so they keep a crossing
# bound, and a zero delay against ring_clk leaves no endpoint of theirs
# unconstrained. scan_en gets 600 ps here, because the top's own path to
# this pin shares its 900 ps.
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside 0 [get_ports scan_out*]
set_max_delay 600 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source $constraints/scan.sdc

source $constraints/sme_lane.crossings.sdc
