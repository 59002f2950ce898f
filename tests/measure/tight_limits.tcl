# Limits tightened past every measured figure

source flow/measure/limits.tcl
set limit(partition_utilization_pct_tolerance) 0.001
set limit(top_utilization_pct_tolerance) 0.001
set limit(slvt_pct) -1
set limit(channel_um) 1
set limit(ir_drop_pct) 0.01
