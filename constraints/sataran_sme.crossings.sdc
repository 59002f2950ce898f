# Top crossings

# Asynchronous inputs
# Resets and PHY status pins enter synchronizers here or in the partitions.
# They keep the 900 ps bound of the Gray pointers, and hold is left to the
# synchronizers.
set asynchronous [get_ports {rst_core_n rst_ring_n phy*_rst_tx_n phy*_rst_rx_n phy*_rate_24g phy*_link_up}]
set_max_delay 900 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# Registers of each clock
# Crossings are bounded from register to register, so that ports keep their
# own budgets, the scan pins in shift among them.
source [file join [file dirname [info script]] registers.sdc]

# Leave the partitions out of the register lists
# A partition's pins belong to several clocks, which its timing view keeps
# apart, but the lists give the whole partition to one of them. In shift
# that put the ring-to-core bound on the partitions' ring-domain pins and
# took away their hold check, so each pin is timed by its view's own clock.
foreach name [array names ends] {
  set kept {}
  foreach cell $ends($name) {
    if {[get_property $cell ref_name] ne "sme_lane"} {
      lappend kept $cell
    }
  }
  set ends($name) $kept
}

# Ring node and core registers
# The ring node's registers cross to core_clk and the core counters back to
# ring_clk through synchronizers and held words. They keep a 900 ps maximum
# delay in place of a false path and drop only their hold check (Timing
# Exceptions, section 8.4 Max delay and min delay).
set_max_delay 900 -ignore_clock_latency -from $ends(ring_clk) -to $ends(core_clk)
set_false_path -hold -from $ends(ring_clk) -to $ends(core_clk)
set_max_delay 900 -ignore_clock_latency -from $ends(core_clk) -to $ends(ring_clk)
set_false_path -hold -from $ends(core_clk) -to $ends(ring_clk)
