# Scan pins outside shift

# Scan pins carry nothing while scan_en is low. They reach every domain, so
# they keep the 900 ps bound of a crossing here, and the shift mode gives
# them their budgets against ring_clk.
set_max_delay 900 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 900 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
