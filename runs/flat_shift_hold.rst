Flat shift hold at the PHY transmit ports
=========================================

``make measure-flat`` times the top with every partition flat, in each mode
at the slow and fast corners. From run 51 on it read a hold miss in shift at
the PHY transmit ports (-272.8 ps at SS on run 51, -332.4 ps on run 59 and
-332.7 ps on run 61), while every sign-off run, which times the top against
the partition's timing views, passed hold in shift.

Cause
-----

In the flat report the launching clock, lane_clk of the lane, started at
the output of the partition's rate-mux OR gate with no source latency,
while the capturing ring_clk reached its register through the top's tree
at 647.7 ps. Two other definitions of lane_clk in shift, from the ring_clk
port directly and from the partition's ring_clk pin, read the same miss.

Shift holds ``test_mode`` at 1, and with it the test enable (SE) of every
integrated clock gate, among them the 24G gate of each lane's rate mux. The
static timer passes no rising edge through a clock gate whose SE is held at
1, so no clock reached the OR gate from ring_clk, and lane_clk was timed as
if it began there. The cell itself passes its clock whenever SE is 1.

Fix
---

``flow/measure/flat.tcl`` now takes SE to 0 by case analysis on every
clock gate in shift (707 gates on run 61) and leaves each gate's own enable
to the design (``565e884``). The launching clock then runs from ring_clk
through the top's tree, the partition's test mux, the 24G gate and the OR
gate. The same sessions on run 61, with the build of ``08a92b5``:

================================== =============== ===============
figure (run 61, shift)             before          after
================================== =============== ===============
hold, PHY transmit ports, SS       -332.7 ps       +121.4 ps
hold, PHY transmit ports, FF       -229.0 ps       +52.3 ps
hold, worst endpoint, SS           -332.7 ps       +19.9 ps
hold, worst endpoint, FF           -229.0 ps       +5.9 ps
setup, worst endpoint, SS          +83.4 ps        +83.4 ps
================================== =============== ===============

A whole ``make measure-flat`` from ``8481071`` on the same build then read
these figures again, with all 72 figures of the six sessions and the IR
drop of both levels passing. The function modes hold ``test_mode`` at 0, so
their figures do not change.
The registers behind the gates of the partitions and the top, which the
earlier measurement left without a clock in shift, are now timed too.
