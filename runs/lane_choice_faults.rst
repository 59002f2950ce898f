Three faults of the lane choice and burst start
===============================================

Three faults of the lane choice broke requirements of the block: a lane
that lost its link for good while it held a burst stopped the whole block,
a command for the targets of a running burst stopped command intake on both
legs, and parked bursts started lowest context first, so a write in a high
context got no DATA while lower ones kept arriving. Rows S7 and S8 of the
design review list the first two. The RTL before the mends is that of
``e4de5d7``, and the mends are ``222aa74``.

Tests
-----

Each fault has a case in the testbench that fails on the RTL of ``e4de5d7``
and passes on ``222aa74`` (seed 1, at the specification's clocks). The
first column names the case and the bench run that holds it; the figures
are from the bench of ``3a22992`` before the mend and of ``4b0ac51`` after
it.

======================== ================== ===================================== =====================================
case (run)               fault              before the mend                       after the mend
======================== ================== ===================================== =====================================
``lost_link_burst``      lost lane holds    write 0 never ends and write 2 is     the links of lanes 0 and 4 fall;
(``workload``)           its burst          never taken; ``cmd_ready`` stays low  write 0 ends with status 8 on both
                                            20 us after the read data resumes     legs, and writes 1 and 2 complete on
                                                                                  live lanes 2.8 us after the read data
                                                                                  resumes
``busy_target_intake``   command behind a   writes 2 to 4 are not taken within    writes 2 to 4 complete 1.6 us after
(``crossed``)            busy target        3 us of being offered                 they are offered, while write 0 still
                                                                                  sends
``parked_burst_bound``   parked bursts      13 DATA frames of other writes go     8 (leg A) and 7 (leg B) DATA frames
(``crossed``)            lowest context     ahead of write 7 on each leg after    go ahead of it; write 7 completes
                         first              its XFER_RDY (limit 12)               7.3 us after its later XFER_RDY
``parked_burst_groups``  the same, across   not run                               7 and 8 DATA frames go ahead of the
(``nak_timeout``)        groups of the map                                        two parked writes on each leg, in
                                                                                  contexts 16 and 17, 128 and 129, and
                                                                                  160 and 161
======================== ================== ===================================== =====================================

Each mend was also taken out alone, with the other two in place, and the
case of its fault then failed: without the aborted-frame report write 0
never ended, without the jobs handed back writes 2 to 4 were not taken
within 3 us, and with the lowest-first map the run stopped with no command
taken or completed for 30,000 core_clk cycles.

The bench's core-reset step now returns the open-burst count of the target
commands that it marks dead (``4295444``). Without that, the resets run
failed on the mended RTL with four XFER_RDY timeouts, because the block now
has more writes in flight when the core reset falls, and two dead bursts
then blocked a target for good.

Mends
-----

A lane that is not ready while it holds a COMMAND frame or burst reports the
job as an ABORTED frame on the status port of its leg's first lane, which
fails the leg with LANE_RESET, and the lane becomes idle once the report is
taken. A lane that is not ready is no longer taken as connected to its
target in any state, so later frames for the target go to live lanes.

A COMMAND frame or burst that waits 64 cycles for the busy lane of its
target while another lane is free goes back to the leg's map of parked
contexts. A dispatch job that finds the leg still in LEG_COMMAND hands the
COMMAND frame back, with the block address read from the command half in
place of the host address. Dispatch jobs and the lanes' XFER_RDYs take the
intake in turn, because jobs handed back can keep the map busy.

The map of parked contexts picks in turn from the context taken last, in
place of the lowest context.

Size
----

The mends add 88 registers to the top. Synthesis at medium effort gave
66,528 logic cells, over the limit of 66,000 (66,611 for a draft of the
mends, the figure in ``tools/tools.mk``), although the same RTL with single
parts of the mends taken out gave anything from 66,081 to 66,960: a change
of the text draws the cells anew, by some 2% either way. At high
effort the top comes out at 65,741 logic cells (65,846 with buffers), and
the frozen RTL of ``e4de5d7`` at 64,440. The top now builds at high effort
(``ee87b12``); the partition keeps medium effort, and its netlist and
layout are unchanged byte for byte.

Layout (run 62)
---------------

The top was laid out again from synthesis with the flow of run 61
(``make views-sataran_sme`` from ``3a22992``; the partition of run 54 is
unchanged). It routes with no router violation, but it misses setup:

=================================== ============== ==============
stage (flow's own timing)           run 61         run 62
=================================== ============== ==============
placement, core_clk                 -388.8 ps      -529.2 ps
clock tree, func24 SS               -391.3 ps      -424.2 ps
detailed routing, SS                -322.1 ps      -413.0 ps
routed-design repair, setup before  -85.8 ps       -484.6 ps
routed-design repair, setup after   +7.0 ps        -350.5 ps
final, SS setup                     -327.0 ps      -357.5 ps
final, FF hold                      +5.9 ps        +5.0 ps
router violations                   0              0
=================================== ============== ==============

The flow's final setup figure also covers paths that the sign-off does not
time as the flow does: on run 61 it read -327.0 ps where the whole sign-off
read +12.0 ps. The routed-design repair's figures compare like with like,
and there run 62 is 357.5 ps behind run 61.

The two worst families at the start of the routed-design repair are not in
the mended logic. The staging read grant (``u_transfer.u_arbiter.grant_q``)
reaches leg 0's slot table (``u_slots.state``) through about 940 ps of wire
buffers, 484.6 ps short: the slot table's registers sit about 30 um further
west than on run 61 and the path detours. The supervisor's frame choice
(``u_supervisor.frame_choice`` to ``job_context``) runs about 800 um across
the lanes' status queues, 410.3 ps short. The context port's registers also
moved from x = 68 um to x = 162 um. The netlist from high-effort synthesis
placed differently from run 61's throughout, and the flow's guides, tuned on
runs 45 to 61, hold only the lane feeders, the staging arbiter and the
staging read stages. No change to the flow was tried for this run.

Sign-off
--------

The top's whole sign-off on run 62 (``runs/sataran_sme_signoff.rst``)
passes bench, coverage (97.5% lines, 95.8% branches), gate-level
simulation, equivalence and the mutant score, and fails slack and clocks.
The mutant check first scored 24 of 30 on the mended RTL (``3a22992``).
Of the six survivors of the main draw, two lay in the mended logic: the
report of a lost lane on leg B's first lane, and the group logic of leg
A's parked map at group 9; in the control draw, leg B's at group 8. No
case reached them. ``lost_link_burst`` now also loses a lane of leg B, and
``parked_burst_groups`` runs at groups 0 and 1, 7 and 8, and 9 and 10; the
whole run then caught 26 of 30, and 16 of 20 in the control draw. The
control survivor ``!repark_busy`` stuck at 1 in leg 0's dispatcher needs a
job handed back while the intake still holds the previous one, which no
case drives. The other survivors lie in logic that the mends did not
change.

Not checked
-----------

* Only seed 1 and 24G were run for the three cases.
* A lane that loses its link in the middle of a frame still waits for the
  frame's end, which comes only once the link is back. The lane's job is
  reported and its target goes to a live lane, but the lane itself stays
  busy meanwhile. No case drives this.
* Jobs for two busy targets while another lane is free go back to the map
  and return in turn, a dispatch job every 64 cycles or so, for as long as
  the lanes stay busy. This costs row-port and intake cycles but holds no
  lane's XFER_RDYs, which take every other intake job. The bound on the
  wait of a burst that went back is not proven.
