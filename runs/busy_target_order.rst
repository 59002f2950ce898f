Jobs behind a busy target, and the count of second reads
========================================================

Two faults remained after the lane-choice mends of ``222aa74``: two or more
jobs for one busy target still held every later burst of their leg, and
register 0x07 of node 0 missed second reads when more than four contexts
had released chunks. The RTL before this pass is that of ``c5d37db``. The
first fault is mended in ``894417a``; the second is mended only in part
(``b8355ee``) and stays open.

Tests
-----

Figures at seed 1 and the specification's clocks. Write numbers are the
bench's, which count from 0.

============================ ================== ===================================== =====================================
case (run)                   fault              before the mend (``c5d37db``)         on ``894417a``
============================ ================== ===================================== =====================================
``busy_target_bursts``       bursts for idle    write 3's first DATA frames go out    write 3's first DATA frames go out
(``single_lane``)            lanes held behind  14,280 ns (leg A) and 14,290 ns (leg  1,110 to 1,140 ns after its XFER_RDYs
                             two jobs for a     B) after its XFER_RDYs, once write 0  at seeds 1 to 5; longest DATA frame
                             busy target        has sent all its data (limit 3 us)    interval 266 lane_clk cycles
``released_contexts``        second reads not   48 chunks read twice, register 0x07   65 chunks read twice, register 0x07
(``make open-faults``)       counted            counts 44                             counts 71: **fails**
============================ ================== ===================================== =====================================

``released_contexts`` takes twelve writes of 8 KiB whose legs' targets ask
for them in opposite orders, so that staging fills and chunks of many
contexts are released. It checks the specification (Interface description,
Data fetch) and fails on the RTL of this pass, so it is kept off the bench's
run lines, which the sign-off runs, and ``make open-faults`` runs it alone.

Every run line of ``design.json`` passes on ``894417a`` at seeds 1 to 3.

The first mend and why it was replaced
--------------------------------------

The first mend (``d21cd3d``) sent a held burst back to the map after 64
cycles whatever job waited behind it. The jobs for the busy target then
took turns in the held place, and whichever was held when the lane came
free took it. ``busy_target_bursts`` passed, but the crossed run stopped
with no command taken or completed for 30,000 core_clk cycles: the leg B
COMMAND frame of ``parked_burst_bound``'s parked write was never sent while
the background bursts kept lane 4 busy. ``parked_burst_bound`` alone
passed, so the outcome hung on the phase at which the jobs met the free
lane.

Two further drafts kept the order with a mark on the first job of the busy
target and sent back every other job for that target until the marked one
returned. Sent back at once, they came out at 66,160 logic cells after
synthesis, over the limit of 66,000. Sent back one every 64 cycles, the
lane stood idle while the marked job came round, and ``burst_cut,
credit_stall`` stopped with no command taken or completed for 30,000
cycles.

Mend
----

The held job keeps its place. After it has waited 64 cycles for the busy
lane of its target while another lane of the leg is free, the job behind it
in the intake's slot goes back to the leg's map if it is for the same
target, so the map offers its next context, and the held job goes back only
for a job of another target, as before ``d21cd3d``. When a job that waited
is taken by its lane, the map's turn starts again from that job's context,
and a job that the intake took for the slot before then, or in the same
cycle, goes back too. The bursts that wait for one lane therefore start in
turn by context number from the last one started. The map looks again at
the group of its last context when a job comes back; before, an entry set
after the last context in that group waited for the next take, and the
returned job was offered again at once.

With the new order, the backpressure run failed: write 5 ended with leg B
status 6 (RETRIES_EXHAUSTED). A target had opened a connection on one lane
while its earlier burst still held another lane; the lane choice gave the
target's next burst to the connected lane, and the first lane's OPENs were
then refused 16 times. The lane choice now uses a lane that reports a
connection to the target only while no other lane of the leg holds a job for
it, so one target sees one connection (Interface description, Write flow,
rule 1).

The ``dropped_marks`` case had filled each leg's lane, held job and slot
with bursts for one target so that no later burst left the map. Under the
mended rules the later bursts take the free lanes and wait there for the
held read data, and no COMMAND frame can go out. The case now sends every
COMMAND frame first, starts one holder burst on each lane, and only then
lets the targets send the XFER_RDYs that are to wait (``0909a3e``). It no
longer fails on the RTL with the stale-mark fault of review row S9 (the map
not cleared on a drop): a copy of the RTL with that clear taken out passed
it about 900 ns later. The RTL of ``222aa74`` with the same change passed
the old case as well.

The count of second reads
-------------------------

The fetch keeps the released ranges of four contexts. A release for a
context without a record, while all four records held others, was counted
at once, and the record update then wrote record 0, since the index of a
free record stays 0 when none is free. The context that record 0 held lost
its range. ``b8355ee`` makes a new record only while one is free, and a
release that finds the table full is still counted when it is made. That
count is not always right: the leg may end or fail before it needs the
chunk. With the bursts of this pass's order, ``released_contexts`` reads 71
against 65 second reads. Counting each second read when it is read, for any
number of contexts, needs each context's released range until its other leg
reads it again. The block keeps no such state, and 256 ranges in registers
would take the top far over its size limit, so the fault stays open.

Size
----

``894417a`` synthesizes at high effort to 65,934 logic cells (limit 66,000,
``signoff run --only size``). Synthesis draws its cells anew with any
change of the text: the drafts of the mend gave 65,855 to 66,305 logic
cells in the same check.

Layout (runs 63 and 64)
-----------------------

Both runs took the top from the synthesis of ``894417a`` with the flow of
run 62; the partition of run 54 is unchanged. At placement the new netlist
read -551.2 ps on core_clk by the flow's timing, with the supervisor's
state to its job context at -418.4 ps among the worst families: its eight
frame queues stood together in the east of the strip (x = 340 to 500 um),
the rest of it in the west.

Run 63 kept the supervisor in one box above the two context SRAMs, filled
to about half (``81e5053``). Placement read -485.5 ps and the supervisor's
family -60.0 ps, but after the clock tree core_clk read -264.4 ps over 127
endpoints (placement parasitics), and global routing left 4,395 tracks
overflowing in 1,565 gcells, all at the box's west edge beside leg A's
progress SRAM, where the supervisor's row port and status wires crowd into
the band above the SRAMs. A wider box from the progress SRAM to the
contexts, a third full, left 7,839 crowded gcells in the five-round
congestion trial at placement, against none without a box. Run 63 was
stopped in detailed routing and the fence taken out (``e0a99bb``).

Run 64 ran without the box. After the clock tree and its repair, core_clk
read -98.9 ps over 48 endpoints (placement parasitics), and the
supervisor's path no longer failed. Global routing overflowed one track,
and detailed routing ended with no violation. The routed-design repair
stopped on its first run: rebuilding the buffer chain of ``pt_out[254]``,
which the pass-through stage drives through a fixed inverter, failed with
ODB-0370; such ports are now left alone (``e3019e0``). Its figures, by the
flow's timing at SS:

=================================== ============== ============== ==============
stage (flow's own timing)           run 61         run 62         run 64
=================================== ============== ============== ==============
placement, core_clk                 -388.8 ps      -529.2 ps      -551.2 ps
routed-design repair, setup before  -85.8 ps       -484.6 ps      -239.3 ps
routed-design repair, setup after   +7.0 ps        -350.5 ps      -133.5 ps
final, FF hold                      +5.9 ps        +5.0 ps        +5.2 ps
router violations                   0              0              0
=================================== ============== ============== ==============

The repair delayed the clocks of 167 registers and clock gates. The worst
paths left run from lane 3's feeder (``frame_command``) to leg 0's
slot-table state through 12 logic levels; the slot table's registers are
spread from x = 41 to 311 um, and the state registers start paths of their
own with no slack to spare, so their clocks cannot be delayed. The flow's
clock report reads the top's core_clk registers from 514.8 to 679.5 ps at
SS, already 679.4 ps before the repair, against the 650 ps insertion delay
and 120 ps skew that the specification gives.

Sign-off
--------

The partition, unchanged, had its whole run again from ``d1e504b`` under
the new RTL and bench: ``SIGNOFF OPEN`` on its mutant score alone, 24 of 30
(``runs/sme_lane_signoff.rst``). The top's whole run on run 64, started
from ``0d6dfd8``, ended ``SIGNOFF FAIL`` with 26 checks passed
(``runs/sataran_sme_signoff.rst``)::

    OPEN  slack        60 of 63 items passed, 2476 s
            fail setup/func24/SS: -0.11622 ns (at least 0), u_transfer.g_lane[3].u_feeder.frame_command$_DFFE_PP_/QN
              to u_transfer.g_leg[0].u_dispatch.u_slots.state[19]$_SDFFE_PP0P_/D; 124 of 51049 endpoints miss, by 4.075 ns in all
            fail hold/shift/FF: -0.004256 ns (at least 0), scan_in[7] to u_registers.u_node.ring_out[25]$_DFF_P_/SI
    FAIL  clocks       18 of 24 items passed, 8122 s
            fail port_skew/func24/SS/core_clk: 0.11219 ns (at most 0.0476), u_pass_stage2.data_out[271]$_DFF_P_/CLK
              at 0.6151, mean 0.5029; 258 of 2196 port registers over
    SIGNOFF FAIL sataran_sme (not signed off): 26 passed; failed: clocks; open: slack, levels

The bench, coverage (97.5% lines, 95.9% branches), the mutant score (26 of
30), gate-level simulation, equivalence, IR drop (VDD 1.92%, VSS 2.10%),
routing, DRC and LVS pass.

``make measure-flat`` on run 64 (from ``4d46ed9``) read flat setup -140.8 ps
at SS in func24 and func12 (TNS -5.41 ns), flat hold in shift at FF -9.2 ps
(TNS -14.1 ps), and the core_clk insertion and skew at 679.9 ps and 156.8
ps at SS, against 650 ps and 120 ps, the latest sinks being the first
pass-through stage's registers. Function hold (+5.2 ps at FF), shift setup,
the PHY ports, lane_clk and rx_clk pass, and the IR drop of both levels is
2.06% on VDD and 2.27% on VSS (at most 3%).

Not done: a repair of the remaining setup paths, of the pass-through
stages' clocks and of the shift hold paths.
