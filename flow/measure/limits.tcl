# Measured targets

# Slack in every mode and corner, flat across the hierarchy
set limit(slack_ps) 0

# Clock trees from the top pins
set limit(core_clk_insertion_ps) 650
set limit(core_clk_skew_ps) 120
set limit(lane_clk_insertion_ps) 760
set limit(lane_clk_skew_ps) 60
set limit(rx_clk_insertion_ps) 380
set limit(rx_clk_skew_ps) 60

# Floorplan
# Starting utilization is a target, not a ceiling, so it passes within
# one point either side.
set limit(partition_utilization_pct) 68
set limit(partition_utilization_pct_tolerance) 1
set limit(top_utilization_pct) 62
set limit(top_utilization_pct_tolerance) 1
set limit(slvt_pct) 25
set limit(channel_um) 12

# Static IR drop of both levels added, per rail
set limit(ir_drop_pct) 3
