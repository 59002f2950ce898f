First placement of both levels
==============================

This run took the partition and the top from synthesis through detailed
placement at full size, on the RTL as it stood while it was being written.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and
placement parasitics, from the flow constraints.

Pass-through stages outside their channels
------------------------------------------

The first top placement missed core_clk by 825 ps, on the path from
``pt_in[427]`` into the first pass-through stage::

    Startpoint: pt_in[427] (input port clocked by core_clk)
    Endpoint: u_pass_stage0.data_out[427]$_DFF_P_
    -825.4   slack (VIOLATED)

The stage's flops stood at x = 480 um, 340 um east of their channel. The
fences were made before the scan swap, and the swap replaces every flop
instance, so the fences were empty. They are now made after the swap, and
the floorplan check counts the fenced stage flops (1,728).

Top logic in the strips and channels
------------------------------------

With the stages fenced, the worst paths ran from each gearbox into its
frame buffer. The cells of one lane's gearbox were spread from x = 70 to
483 um and down to y = 2 um, inside the south strip and the channels, so
the write data crossed the die. Soft blockages now keep global placement out
of the south strip, the side strips and the four channels that hold no
stage. Each lane's gearbox and feeder is fenced on the pin side of its frame
buffer and the staging arbiter between the two middle banks. The outer
frame buffers moved to the outer edge of their partitions to leave pin
channels beside the contexts.

Results
-------

Top core_clk slack after each change, on one trial netlist without the
event FIFO, and then on the full top:

=============================================== =============== ============
layout                                          core_clk (ps)   netlist
=============================================== =============== ============
stages fenced before the scan swap              -825            trial
stages fenced after the swap                    -1,171          trial
soft blockages over strips and channels         -649            trial
lane and arbiter guides, outer buffers moved    -548            trial
same flow, five runs as the RTL changed         -554 to -1,097  full top
=============================================== =============== ============

The last row moves with the RTL and the partition size, which changed between runs. The worst top
paths now run from the context port's SRAM address register into the fetch
request registers, and through the one-cycle staging grant, each with chains
of small buffers that repair placed along long wires. Placement without
timing weights was tried once and missed core_clk by 2,584 ps, and placement
that leaves the netlist alone missed by 1,144 ps, so both were dropped. A
fence that also held both slot tables beside the arbiter moved the worst
path to the slot table to fetch path and missed by 966 ps, so it was
dropped too.

============== =========== ======= ====== ====== ============= ===========
level          synthesized placed  scan   taps   core (um)     utilization
============== =========== ======= ====== ====== ============= ===========
partition      22,294      23,372  6,032  1,019  54.9 x 91.5   68.0%
top, own cells 99,401      173,741 27,013 17,114 556.6 x 229.0 61.9%
============== =========== ======= ====== ====== ============= ===========

The top placement holds 74,519 buffers that timing-driven placement and
repair added, which is most of the growth from synthesis.

Not checked
-----------

No clock tree, routing, hold, IR drop or DRC was run. The partition's paths
that miss (the 900 ps bound into ``u_connection``, and a 1 ps rx_clk to
ring_clk relationship at ``u_registers.u_status_sync``) are left to the RTL
and constraints.
