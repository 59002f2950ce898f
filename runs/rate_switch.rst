Rate-switch test on the RTL
===========================

The rate-switch bench (``tb/rate_switch_tb.sv``) drives the top with the
project's PHY, target and AXI memory models. All eight lanes carry writes on
both legs at 24G. Then each lane in turn drops its link, changes
``phy<n>_rate_24g`` and its recovered clock to 12G, and comes back up, while
the other seven keep running. After at least four DATA frames at 12G the lane
is switched back to 24G the same way. Every high and low pulse of each lane's
lane_clk is measured from ``dut.u_lane<n>.lane_clk`` for the whole run.

You run it with ``tests/rate_switch.sh``. It builds the bench with Verilator 5
from the file list of ``design.json`` and the kit's cell models, prints its
progress, and exits non-zero unless the run ends with ``RATE SWITCH PASS``.
``--files LIST`` replaces the RTL with another file list, and ``--netlist``
with ``--probe PATTERN`` runs a gate-level netlist whose lane_clk nets have
other names.

What the bench checks
---------------------

============================== ==============================================================
check                          rule
============================== ==============================================================
lane_clk pulses                every high and low pulse is 833 ps or longer, from power-on on
switch pause                   lane_clk stops no longer than 17 tx12_clk cycles in a switch
new rate                       lane register 0x06 shows ready, link up and the new rate, and
                               lane_clk runs at that rate
other lanes                    a burst under way on a lane that is not switching moves on
                               within each phase, and every DATA frame on such a lane follows
                               the previous one of its burst on the wire and at the target,
                               with the right data
writes                         a leg may fail only with LANE_RESET while it was in flight
                               during a switch of a lane of its leg, or with an ACK, XFER_RDY
                               or RESPONSE timeout if it also had a frame on that lane. Every
                               other leg completes GOOD, and every context returns
============================== ==============================================================

A lane that has no burst may stay idle through a phase, and the bench lists
such lanes. A write that never completes fails the drain at the end.

A leg whose burst was cut by the link drop can have its remaining frames sent
after the link returns, with a gap in offset. The interface description
(Leg failures) allows this for a failed leg, so the bench reports such a gap on
a switching lane, tells the target to drop that command, and then requires the
leg to fail.

Result
------

The first run on the RTL failed. Every rate switch was clean, but at power-on
every lane gave one short low pulse, 12 ns after the transmit reset ended::

    250.0 ns: power-on reset released
    ERROR 262.0 ns: lane 0: lane_clk  low pulse of 278 ps
    lane 0: start-up 833/278  24G 833/833  12G 1667/1666  switching 833/833  pause 9914 ps
    FIGURE rate_switch_short_pulses 8
    RATE SWITCH FAIL

lane_clk started on tx24_clk at 259.263 ns, then rose with tx12_clk 278 ps
after tx24_clk fell, ran one and a half tx12_clk cycles and returned to
tx24_clk. The rate synchronizers of each leg read 12G from their reset value
until the pin's value has passed them, so the 12G leg, which leaves reset
later on its slower clock, saw "12G selected, 24G leg off" and started beside
the running 24G leg. Each leg is now held off for the two cycles that its
synchronizers need after its reset. The second run passes::

    lane 0: start-up 833/833  24G 833/833  12G 1667/1666  switching 833/833  pause 9914 ps
    FIGURE rate_switch_short_pulses 0
    RATE SWITCH PASS

Figures from seed 1:

============================================ ================= =================
figure                                       first run         after the fix
============================================ ================= =================
shortest pulse at start-up                   278 ps low        833 ps
shortest pulse at 24G, high and low          833 ps, 833 ps    833 ps, 833 ps
shortest pulse at 12G, high and low          1,666 ps          1,666 ps
shortest pulse inside a switch               833 ps            833 ps
longest pause in a switch                    9.2 to 12.2 ns    9.2 to 12.1 ns
writes issued and completed                  92                92
writes with both legs GOOD                   79                79
gaps left by a switching lane                4                 3
DATA frames checked on the wire              1,365             1,399
errors on the seven other lanes              0                 0
============================================ ================= =================

Seed 4
------

On a5eb218 seeds 1, 2 and 3 passed and seed 4 failed, with every lane_clk
pulse clean::

    ERROR 61652.5 ns: lane 4 carried no DATA frame while lane 3 switched to 12G
    61652.5 ns: DATA frames per lane while lane 3 switched to 12G: 7 11 4 4 0 11 12 6
    RATE SWITCH FAIL

Lane 4 had not stalled. Through the whole phase, from 54.6 to 61.7 us, it was
ready and idle, and leg B's dispatcher held no burst or COMMAND frame for it.
The dispatcher had lane 4 connected to target 8 and lanes 5 to 7 to targets 9
to 11, so only a write to target 8 could use lane 4, and target 8 had none.
Its previous write ended with a RESPONSE at 54.2 us, and its next one (write
39, to targets 3 and 8) was taken at 60.5 us, so its first DATA frame went
out at 62.1 us, after the phase had ended.

The design took no write from 52.4 to 56.7 us or from 56.7 to 60.5 us,
although ``cmd_valid`` was high. First the leg B COMMAND frame of context 0
waited for lane 5, which was sending two bursts (4,096 and 3,604 bytes) to its
target (9). Then the leg A COMMAND frame of context 2 waited for lane 3,
which was sending a 4 KiB burst to its target (1) at 12G. The interface description (Write flow,
and Requests that meet) requires both. A COMMAND frame goes on the lane
connected to its target and only between bursts, and ``cmd_ready`` stays low
while either leg's COMMAND queue is full. No write for lane 4 could therefore
enter the design in that window. The bench asked for DATA frames on every
lane in every phase, which is more than the requirement that no frame is lost
or reordered on the other lanes.

The bench was corrected, and the design is unchanged. At the start of each
phase the bench notes the burst that each lane is part-way through, as the
target models see it, and it fails the phase if such a burst on a lane other
than the switching one is still at the same offset at the end. Lost and
reordered frames are caught as before, by the offset checks on the wire and at
the targets and by the completion check, which lets a leg fail only when the
switching lane can explain it. With the change, seed 4 reports the lane as
idle and passes::

    61652.5 ns: DATA frames per lane while lane 3 switched to 12G: 7 11 4 4 0 11 12 6
    61652.5 ns: idle with no burst under way: lane 4
    checked burst under way kept going: 45 times
    RATE SWITCH PASS

Seeds 1 to 6, before (a5eb218) and after (fc54cae) the bench change, with the
figures of the second run:

==== ======== ======= ============ ========= ================ ============= ===========
seed before   after   writes       both legs DATA frames      bursts        idle lanes
                      completed    GOOD      checked at the   followed
                                             targets          across phases
==== ======== ======= ============ ========= ================ ============= ===========
1    pass     pass    89 of 89     76        1,442            45            none
2    pass     pass    85 of 85     68        1,378            27            none
3    pass     pass    95 of 95     81        1,360            43            none
4    fail     pass    92 of 92     78        1,440            45            lane 4 once
5    pass     pass    90 of 90     77        1,339            30            none
6    pass     pass    96 of 96     85        1,438            41            none
==== ======== ======= ============ ========= ================ ============= ===========

No seed had a short pulse or a gap on a lane that was not switching.

Note that a 4 KiB burst at 12G held the command port for about 4 us in seed 4,
because the COMMAND queue of each leg holds one frame. The specification
allows this. A deeper queue would let writes to other targets in meanwhile.

Bad input
---------

A copy of the design under ``build/`` drives each lane_clk from a plain
multiplexer on ``phy_rate_24g`` instead of the rate mux. It fails as it
should, with seven short pulses in the switches of lanes 0 to 4 (from 265 to
796 ps). The glitches also upset the other lanes, which left a leg B with an
XFER_RDY_TIMEOUT that no switch explains and some lanes without DATA frames.

For the burst check, a copy of the bench holds the feeder of lane 6 off
(``send_valid`` forced low) from the first moment after 70 us at which lane 6
is inside a burst. Seed 4, cut at 120 us with ``+limit_ns``, then fails as it
should. Lane 0 stopped as well, which was not traced further::

    70050.0 ns: FAULT lane 6 feeder held off
    ERROR 82952.5 ns: lane 0 stopped at offset 5120 of write 44 while lane 4 switched back to 24G
    ERROR 82952.5 ns: lane 6 stopped at offset 6144 of write 40 while lane 4 switched back to 24G
    RATE SWITCH FAIL

Partition netlist
-----------------

The partition's final netlist (``build/sme_lane/final.v`` of the lane
snapshot, built from the RTL of ``12c8573``) then took the place of
``rtl/sme_lane.sv`` in all eight lanes, with the top's RTL around it. The
netlist has no net named ``lane_clk``, so the probe is the output of the rate
mux's OR cell, ``_06212_``::

    tests/rate_switch.sh --files LIST --netlist --probe 'dut.u_lane%d._06212_' --seed N

A Verilator build of that design had not finished after 48 minutes and 16 GB,
so ``--netlist`` now runs the file list in the project's simulator, with the
kit cell models of every threshold flavour and every kit flop starting from a
value drawn from the seed. The RTL registers of the top start unknown. The
bench also stopped following a burst that its own lane's link drop had cut
(on ``103d9ef``), because seed 2 flagged one in the next phase, on the RTL as
well as on the netlist. That leg had failed, so the rest of its burst was
never due.

Seed 1 passes. Seeds 2 and 3 fail, each only in the first 5 ns after
power-up, before the transmit reset has reached the rate mux::

    ERROR 2.1 ns: lane 0: lane_clk low pulse of 200 ps
    ERROR 2.1 ns: lane 3: lane_clk low pulse of 200 ps
    ERROR 4.4 ns: lane 0: lane_clk low pulse of 632 ps
    lane 0: start-up 833/200  24G 833/833  12G 1667/1666  switching 833/833  pause 9914 ps  (177491 pulses)
    FIGURE rate_switch_short_pulses 3
    RATE SWITCH FAIL

Both legs' enable flops start at 1 in those lanes, so lane_clk is the OR of
tx24_clk and tx12_clk until the reset, which reaches the enables through
plain two-stage synchronizers, turns one leg off (200 ps is the gap between
tx24_clk falling at 1.866 ns and tx12_clk rising at 2.066 ns). The RTL runs
start from zeros and never show it. The interface description (Rate switch)
gives no exception for power-up, so this is left to the RTL: either the
enables take the transmit reset at once, or the description exempts the
cycles before the reset takes hold.

=========================================== ============== ============== ==============
figure                                      seed 1         seed 2         seed 3
=========================================== ============== ============== ==============
result                                      pass           fail           fail
short pulses, all at start-up               0              3 (lanes 0, 3) 2 (lane 1)
shortest pulse at start-up, high and low    833, 833 ps    833, 200 ps    833, 200 ps
shortest pulse at 24G, high and low         833, 833 ps    833, 833 ps    833, 833 ps
shortest pulse at 12G, high and low         1,667, 1,666   1,667, 1,666   1,667, 1,666
shortest pulse inside a switch              833, 833 ps    833, 833 ps    833, 833 ps
longest pause in a switch                   12.5 ns        12.5 ns        12.5 ns
writes completed                            93 of 93       90 of 90       92 of 92
writes with both legs GOOD                  79             77             80
DATA frames checked on the wire             1,505          1,418          1,436
gaps left by a switching lane               0              0              0
frames lost or reordered on other lanes     0              0              0
=========================================== ============== ============== ==============

For a bad input, a copy of the netlist with the rate mux's OR cell replaced
by an AND cell leaves lane_clk stopped. Seed 1 fails as it should, with
invalid dwords on every lane from the release of the reset and the
watchdog at 600 us.

The netlist seeds run in about two minutes each. On the RTL, as before with
Verilator and from zeros, seeds 1 and 3 pass on ``103d9ef``, and seed 2
passed on the bench just before the burst change, which only stops
following cut bursts.

Judging from the transmit reset
-------------------------------

The interface description (Rate switch) now lets lane_clk carry short pulses
after power-up until the transmit reset has reached the mux's enables, which
happens by the third edge of each leg's clock after ``phy<n>_rst_tx_n``
first falls. Since ``d914a6b`` the bench judges each lane's pulses from the
later of those two edges. It counts the pulses before that point apart and
prints the shortest of them, and every pulse that ends after it is judged
against 833 ps as before. With the reset falling at 0.1 ns, the point is the
third tx12_clk edge at 8,732 ps on every lane. A first version read that time
inside a process waiting on the clocks, which Verilator gave as 8,000 ps.
Since ``fdc1933`` the clock processes pass their time in, and the RTL and
netlist runs print the same point. The rate-switch run also leaves the new
back-off check of the main bench off (``6a3fef5``), so it is judged on the
switch alone.

The partition's final netlist (``final.v`` of the lane snapshot taken from
main at ``0e22aca``, whose lane RTL differs from main only in assertions)
was run in all eight lanes as before, with the probe ``_06212_`` and seeds 1
to 3, and the RTL from zeros with the same seeds. All runs are of the bench
at ``fdc1933``.

=========================================== ========= ========= ========= ========= ========= =========
figure                                      RTL 1     RTL 2     RTL 3     netlist 1 netlist 2 netlist 3
=========================================== ========= ========= ========= ========= ========= =========
result                                      pass      pass      pass      fail      pass      pass
short pulses judged                         0         0         0         0         0         0
shortest pulse before 8,732 ps              833 ps    833 ps    833 ps    833 ps    200 ps    200 ps
lanes with a pulse under 833 ps before it   none      none      none      none      0, 3      1
longest pause in a switch                   12.5 ns   12.1 ns   11.4 ns   12.5 ns   10.8 ns   12.5 ns
writes completed                            98 of 98  92 of 92  98 of 98  95 of 95  94 of 94  103 of 103
writes with both legs GOOD                  78        77        80        79        79        89
DATA frames checked on the wire             1,516     1,481     1,518     1,373     1,392     1,538
gaps left by a switching lane               0         0         0         0         0         0
=========================================== ========= ========= ========= ========= ========= =========

In every run the shortest pulse is 833 ps at 24G and inside a switch and
1,666 ps at 12G. The start-up pulses of netlist seeds 2 and 3 are those that failed the
earlier netlist of ``12c8573`` (200 ps, the gap between tx24_clk falling at
1.866 ns and tx12_clk rising at 2.066 ns). They now end before the judging
point and are allowed.

Netlist seed 1 fails for reasons other than the clock. Three legs that had
no frame on a switching lane end with XFER_RDY_TIMEOUT, and a target sees a
new COMMAND in a context whose earlier write it still holds::

    ERROR 47801.1 ns: target 3: context 1 reused while write 23 is still open
    ERROR 101731.3 ns: write 63 completion 014000004409103f: leg A status 4, allowed mask 0001
    RATE SWITCH FAIL

The timeouts look like the XFER_RDY waits in the receive intake that the
bench records describe (Bench runs from a random start, Mutant runs). The
reused context was not traced further. The PHY model's recovered clock now
starts low (``abfb4c5``), which changes the traffic of a four-state netlist
run, so this seed's traffic differs from that of the earlier record.

For a bad input, the plain multiplexer copy of the rate mux described above
(Bad input) was run again on the bench of ``fdc1933``, seed 1, cut at 30 us
with ``+limit_ns``. It fails, with short pulses judged well after the point::

    ERROR 10152.7 ns: lane 0: lane_clk high pulse of 747 ps
    ERROR 17252.5 ns: lane 0: lane_clk  low pulse of 492 ps
    RATE SWITCH FAIL

The pulse at 10.15 us comes before lane 0's first switch and was not traced.

The RTL seeds take 198 to 204 s of CPU time each in Verilator, and the
netlist seeds 85 to 115 s in the simulator with one thread.

Final netlists
--------------

The routed top of run 31 (``227207a``) gave the first final netlist of the
top. Its ``final.v`` and the partition's ``final.v`` took the place of the
whole RTL, with the SRAM models, and the probe became ``_06219_``, the
output of the rate mux's OR cell in that partition netlist::

    tests/rate_switch.sh --files LIST --netlist --probe 'dut.u_lane%d._06219_' --seed N

Seeds 1 to 3 of both final netlists pass, and so does seed 1 of the top's
RTL around the partition's final netlist, the run that failed on the older
netlist above. All runs are of the bench of ``b035d54``.

=========================================== ========= ========= ========= ==============
figure                                      final 1   final 2   final 3   partition 1
=========================================== ========= ========= ========= ==============
result                                      pass      pass      pass      pass
short pulses judged                         0         0         0         0
shortest pulse before 8,732 ps              200 ps    833 ps    200 ps    200 ps
writes completed                            97 of 97  97 of 97  90 of 90  97 of 97
writes with both legs GOOD                  85        84        75        85
legs failed on a switching lane             12        13        15        12
DATA frames checked on the wire             1,427     1,484     1,362     1,427
gaps left by a switching lane               0         0         0         0
=========================================== ========= ========= ========= ==============

In every run the shortest pulse is 833 ps at 24G and inside a switch and
1,666 ps at 12G. The partition run gives the same figures as the final
run of its seed, as it should, since the top's routed netlist is
equivalent to its RTL and the bench's traffic follows its seed.
Each seed took about four minutes in the simulator with one thread.

Not run
-------

A rate change with the link kept up, and a transmit reset alone after
power-on (which also restarts lane_clk), were not tried.

The mended RTL
--------------

The partition RTL changed with the faults of ``runs/rtl_faults.rst``, so the
test ran again on ``a843600``: the RTL with seeds 1 to 3, and the
partition's final netlist of run 54 in all eight lanes, with the top's RTL
around it and the probe on the rate mux's OR cell output (``_06758_`` in
that netlist), seeds 1 to 3::

    tests/rate_switch.sh --seed N
    tests/rate_switch.sh --files LIST --netlist --probe 'dut.u_lane%d._06758_' --seed N

All six runs pass, with no lane_clk pulse under 833 ps and every write
completed:

=========================================== ========= ========= ========= ========= ========= =========
figure                                      RTL 1     RTL 2     RTL 3     netlist 1 netlist 2 netlist 3
=========================================== ========= ========= ========= ========= ========= =========
result                                      pass      pass      pass      pass      pass      pass
short pulses judged                         0         0         0         0         0         0
DATA frames checked on the wire             1,381     1,352     1,481     1,504     1,391     1,520
writes completed                            91/91     86/86     100/100   96/96     89/89     98/98
=========================================== ========= ========= ========= ========= ========= =========

The top's final netlist of run 55 was not run in this test.
