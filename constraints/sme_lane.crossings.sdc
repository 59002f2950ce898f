# Lane partition crossings

# Asynchronous inputs
# The PHY resets and status pins enter synchronizers, and lane_id is tied at
# the top. They keep the 900 ps bound of the Gray pointers, and hold is left
# to the synchronizers.
set asynchronous [get_ports {phy_rst_tx_n phy_rst_rx_n phy_rate_24g phy_link_up lane_id*}]
set_max_delay 900 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# Registers of each clock
# Crossings are bounded from register to register, so that ports keep their
# own budgets, the scan pins in shift among them.
source [file join [file dirname [info script]] registers.sdc]

# Frame FIFOs
# The txf, txs and rxf FIFOs pass Gray pointers, their reset handshakes and
# the words those pointers qualify between core_clk and lane_clk. lane_ready
# goes to core_clk through a synchronizer, and the far address of the open
# connection through a mailbox. A false path would let one
# pointer bit arrive late, so each crossing keeps a 900 ps maximum delay
# below the shorter period and drops only its hold check (Timing Exceptions,
# section 8.4 Max delay and min delay).
set_max_delay 900 -ignore_clock_latency -from $ends(core_clk) -to $ends(lane_clk)
set_false_path -hold -from $ends(core_clk) -to $ends(lane_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(lane_clk) -to $ends(core_clk)
set_false_path -hold -from $ends(lane_clk) -to $ends(core_clk)

# Elastic buffer
# Received dwords cross from rx_clk to lane_clk with Gray pointers both
# ways, and the overflow count crosses as a Gray code.
set_max_delay 900 -ignore_clock_latency -from $ends(rx_clk) -to $ends(lane_clk)
set_false_path -hold -from $ends(rx_clk) -to $ends(lane_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(lane_clk) -to $ends(rx_clk)
set_false_path -hold -from $ends(lane_clk) -to $ends(rx_clk)

# Lane registers
# The ring node's settings reach lane_clk through synchronizers, and the lane
# loads its copy only when two successive samples agree. The 900 ps bound
# keeps every bit of one change within a lane_clk period, which that rule
# needs. The counter snapshots come back through a request and acknowledge
# pair.
set_max_delay 900 -ignore_clock_latency -from $ends(ring_clk) -to $ends(lane_clk)
set_false_path -hold -from $ends(ring_clk) -to $ends(lane_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(lane_clk) -to $ends(ring_clk)
set_false_path -hold -from $ends(lane_clk) -to $ends(ring_clk)

# Receive counters
# The receive side's counter snapshot comes back to ring_clk through a
# request and acknowledge pair, like the lane counters.
set_max_delay 900 -ignore_clock_latency -from $ends(ring_clk) -to $ends(rx_clk)
set_false_path -hold -from $ends(ring_clk) -to $ends(rx_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(rx_clk) -to $ends(ring_clk)
set_false_path -hold -from $ends(rx_clk) -to $ends(ring_clk)

# Rate mux enables
# Each leg's enable is synchronized into the other leg, and the 24G enable is
# reported to core_clk and the ring through synchronizers.
set_max_delay 900 -ignore_clock_latency -from $ends(tx24_clk) -to $ends(tx12_clk)
set_false_path -hold -from $ends(tx24_clk) -to $ends(tx12_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(tx12_clk) -to $ends(tx24_clk)
set_false_path -hold -from $ends(tx12_clk) -to $ends(tx24_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(tx24_clk) -to $ends(core_clk)
set_false_path -hold -from $ends(tx24_clk) -to $ends(core_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(tx24_clk) -to $ends(ring_clk)
set_false_path -hold -from $ends(tx24_clk) -to $ends(ring_clk)

# Rate report to lane_clk
# lane_clk runs from the 12G leg in func12, so the 24G enable reaches its
# synchronizer from an unrelated clock there. In the other modes the two
# share a root and the path is timed whole.
if {$lane_master eq "tx12_clk"} {
  set_max_delay 900 -ignore_clock_latency -from $ends(tx24_clk) -to $ends(lane_clk)
  set_false_path -hold -from $ends(tx24_clk) -to $ends(lane_clk)
}
