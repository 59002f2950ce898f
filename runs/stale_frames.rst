Stale frames after a context release
====================================

A bench run from a random power-up state showed an XFER_RDY of an old command
taken for the next command in the same context. The record "Bench runs from
a random power-up state" found it on ``3d6e013`` with Verilator 5.046,
``--x-initial unique --x-assign unique`` and::

    +test=lost_target +verilator+rand+reset+2 +verilator+seed+1
    ERROR 13584.8 ns: target 2 write 116: transfer tag 020b, expected 030e
    ERROR 13584.8 ns: target 2 write 116: DATA at 0 has 108 bytes, expected 332
    30582.5 ns: 264 writes, 264 completions, 38 errors

The interface description (Contexts) says that frames of an old command can
never be taken for a later command in the same context. The RTL broke that
rule for a frame that was already inside the block when its context was
released.

Cause
-----

The intake takes one XFER_RDY at a time, and each job waits for its leg's
slot to the transfer logic, so frames queue in the lanes' receive FIFOs and
parsers for microseconds under load. Target 1's XFER_RDY of context 7 was
written into its lane's receive FIFO at 10,658.4 ns. The leg failed with
XFER_RDY_TIMEOUT, firmware released context 7, and the release reached the
context map at 12,420.3 ns. Write 116 took context 7 at 12,590.7 ns, and the
frame crossed into the top only after that. The intake then found context 7
in use, with its leg waiting for offset 0, and accepted the frame at
12,771.6 ns. Nothing in the frame tells the two commands apart, because the
tag is the context alone.

A context freed without a release has the same hole. When a leg gets its
RESPONSE before its last XFER_RDY is accepted, an XFER_RDY of that leg can
still wait on another lane of the wide port while the context is freed and
taken again. No bench run has shown this case.

Fix
---

After each release, the context map picks no context until the receive path
has drained (``95a2f43``, ``fef67c0``). The drain waits 16 core_clk cycles for
the FIFOs' frame counts to cross, then until every lane has been seen with
no frame in its partition, in the top's receive slice or in its parser, and
then until the intake and the merger have each been seen idle. A frame that
was inside the block at the release is therefore handled while its context
is free or quarantined, and it is dropped and counted in register 0x09. A
free at a completion in which a leg ended with a RESPONSE before its last
XFER_RDY was accepted starts the same drain. The tag's high byte is specified
as zero, which rules out a generation number in the tag.

The settle time was first 256 cycles, to cover frames still between the PHY
pins and the receive FIFO. With it the resets run failed::

    ERROR 17472.5 ns: contexts released one at a time: node 0 register 06 is 00fd0001, expected 00fd0000

That run releases one context at a time with a command waiting, and reads
register 0x06 as soon as the command is taken. Behind a 256-cycle drain the
take came so close to the read that the status word had not yet crossed to
ring_clk. At 16 cycles the command is taken before the release's response
leaves the ring, as before. A frame took at most 55.4 ns from its EOF at the
PHY pins to the write of its last word into the receive FIFO, measured in
the rate12 run (27.7 ns in workload and 28.3 ns in lost_target at 24G). The
interface description therefore promises the drop for frames whose EOF
reached the pins at least 100 ns before the release's write entered
``ring_in``.

Two checks in the top state the rule. Each XFER_RDY handed to the transfer
logic, and each RESPONSE that the merger accepts, must have been written into
its lane's receive FIFO after its context was last taken. The frame's time
follows it through the partition, the top's slice, the parser and the job.

Results
-------

All runs use Verilator 5.046 with ``--x-initial unique --x-assign unique``,
and the sign-off bench check starts from zeros. Copies marked as such were
built outside the repository and are not kept.

============================================ ======================================================
run                                          result
============================================ ======================================================
``3d6e013``, lost_target, seed 1             38 errors, the transfer tag error among them
copy of ``95a2f43`` with the drain disabled, fails at 12,772 ns, once in the whole run: XFER_RDY
lost_target, seed 1                          taken for context 7 arrived at 10658.4 ns, before the
                                             context was taken at 12590.7 ns
copy of ``fef67c0`` with the drain disabled  late_response fails at 11,707 ns, once: RESPONSE taken
and RESPONSE events held to one cycle in     for context 1 arrived at 9798.8 ns, before the context
2,048                                        was taken at 10291.6 ns
``fef67c0``, lost_target, seed 1             BENCH PASS, 0 errors. No frame written before its
                                             context's release was handled after it
copy of ``fef67c0`` with the drain acting    the XFER_RDY of context 7 is dropped at 12,771.6 ns,
only from 12,200 ns, lost_target, seed 1     and the counter behind register 0x09 steps from 15 to
                                             16. Context 7 is taken again at 14,436.6 ns.
                                             17 frames written before their context's release are
                                             handled after it, all dropped. 28 errors remain, all
                                             legs of live targets ending in XFER_RDY_TIMEOUT or
                                             RESPONSE_TIMEOUT, and no transfer tag or length error
twelve bench runs, sign-off bench check,     26 of 26 items pass, lane_frame_cycles 266, on both
``fef67c0`` and ``c0beab4``
twelve bench runs, ``fef67c0``, seeds 1, 2   35 of 36 pass. rate12 from seed 3 fails as on
and 3                                        ``3d6e013`` (no frame toward the initiator carried a
                                             bit error), a fault of the bench's PHY model.
                                             lost_target passes from seeds 1 and 3
four-state check, RTL and netlist,           both pass, 13 control outputs known through 3,000 ns
``c0beab4``
============================================ ======================================================

The copy that drains only from 12,200 ns runs exactly as ``3d6e013`` until
then, so it shows the original stale frame meeting the drain. The whole fix
changes the timing of lost_target from the first release on, and in that
run no frame of a released context was still inside the block.

Synthesis of the top, with the size check of the sign-off command, which
took the partition's views from a copy of the partition build of ``3d6e013``:

================ ============ =========
RTL              kit cells    registers
================ ============ =========
``3d6e013``      65,872       23,443
``95a2f43``      65,149       23,461
``fef67c0``      65,549       23,463
``c0beab4``      65,549       23,463
================ ============ =========

The drain adds 14 registers and the cut-short flag 6 more. The cell count
moves by several hundred between runs for reasons other than the change, as
``95a2f43`` shows with 18 more registers and 723 fewer cells than
``3d6e013``. ``c0beab4`` is 451 cells below the limit of 66,000.

Limits
------

A drain holds allocation for every context, not only the released one, and
it has no upper bound. It lasts until each lane has been seen empty, so a
lane that keeps receiving frames, or a merger held by untaken completions,
prolongs it. Each write of register 0x05 restarts it, even one that releases
nothing. Frames that reach the PHY pins less than 100 ns before the release
are not covered.

Not done
--------

The healthy-leg timeouts of the same random start are a separate finding
(the intake's throughput) and are not addressed here. lost_target passes from
seeds 1 and 3 only because the drains change its timing, and the copy that
drains from 12,200 ns still shows those timeouts. The bench has no
directed run that holds a frame inside the block across a release, or that
ends a leg with a RESPONSE while its XFER_RDY waits on another lane. The
gate-level runs, mutants and the layout were not run on this RTL.

Hang of late_response behind the drain
======================================

On ``ea90fe9`` and ``c1e2225`` the sign-off bench check (``so_bench``,
Verilator 5.046, from zeros) passes 25 of 26 items, and late_response ends at
its watchdog::

    14282.5 ns: CHECK: a late XFER_RDY still queued when its context is released and taken again
    ERROR 18001.0 ns: write 27 completion 004000044408101b: leg A status 4, allowed mask 0001
    19422.5 ns: write 19 in context 0 released after its late XFER_RDY
    ERROR 40000.0 ns: watchdog, the run did not finish

Cause
-----

The run was repeated from the check's command line with a monitor of the
context map, the intake and the AXI read address, built outside the
repository. Nothing moves after 19,347 ns, and the waits form a cycle:

* The bench holds ``axi_arready`` low from 14,282.5 ns and raises it only
  once the new write of the phase (targets 3 and 11) has been taken.
* That write waits for ``cmd_ready``, which is low because the drain that
  started with the release at 19,320.4 ns has not ended. Its lane mask stays
  at ``01000110``, so lanes 1, 2 and 6 are never seen empty. The merger is
  idle throughout, so completions are not the cause.
* Lane 2 holds the late XFER_RDY of context 0, which target 0 sent at
  19,232.0 ns, before the release. Lanes 1 and 6 hold XFER_RDYs of live
  writes.
* The intake has held the XFER_RDY of context 5, leg B, since 15,433.3 ns,
  waiting for that leg's slot to the transfer logic. Both legs' slots are
  full, because the dispatchers' held XFER_RDYs wait for lanes whose bursts
  wait for data, and the data waits for the AXI reads that the bench holds.

The drain works as the interface description (Contexts) states. No context
can be allocated while a frame that was inside at the release is still
queued, so a new write cannot take context 0 while the late XFER_RDY waits
in lane 2. The phase asks for exactly that before it lets the reads go on,
and it has no bound on the wait. The hang is therefore on the bench side, in
``test_late_response``: ``env.ar_ready_percent = 0`` stays in force across
``while (!fresh.taken) #10;``. The phase was written against RTL without the
drain, on which the write was taken at once with the stale frame.

A bench copy outside the repository let the reads go on 2 us after the new
write was offered, and it confirms that the RTL then finishes the drain. The
first slot empties at 23,270.2 ns, the late XFER_RDY of context 0 is dropped
at 23,377.8 ns with its context free, and the drain ends at 23,380.6 ns.
The new write takes context 0, and its own XFER_RDYs are accepted at
23,725.3 ns and 23,869.0 ns. The copy still fails, on the faults that follow.

================================================ ============================================================
run                                              result
================================================ ============================================================
``c1e2225``, sign-off bench check, 12 runs       25 of 26 items. late_response ends at the 40,000 ns
                                                 watchdog, 7 writes open
``98893ac`` (documents only), same check,        the same 25 of 26 items and the same late_response
``so_bench2``                                    lines
copy of the bench on ``c1e2225``, reads          run finishes at 26,232.5 ns, 29 writes, 29 completions,
resumed 2 us after the new write is offered      4 errors: writes 24, 26 and 27 end in XFER_RDY_TIMEOUT,
                                                 and register 0x09 reads 7 where the bench expects 3
================================================ ============================================================

Healthy legs in XFER_RDY_TIMEOUT
--------------------------------

Write 27 (context 8, targets 5 and 13) is a healthy write. Target 5 received
its COMMAND at 15,555.6 ns and sent its XFER_RDY at 15,646.3 ns, on lane 2.
That XFER_RDY waited behind the intake's held job, and both legs timed out
after the two ticks of that phase (1.95 to 2.92 us at 0.952 ns). In the copy
that resumes the reads, writes 24 and 26 fail in the same way, and the frames
of their failed legs are dropped and counted, which explains the count of 7
in register 0x09.

This is the intake's limit of one XFER_RDY at a time, held until its leg's
slot to the transfer logic empties. It is not a throughput matter here. The
job does not take the usual 250 to 470 ns, but as long as AXI reads of other
writes are held (7.8 us in the copy), and meanwhile no XFER_RDY of either leg
is accepted. The interface description defines status 4 as "the target asked
for no data in time", which these legs break. The leg failure table counts
the timeout up to an accepted XFER_RDY and holds to the letter, but it gives
no bound on the time from a frame's arrival to its acceptance. The record
"Receive intake waits" gives the fix of ``9a07401``, after which these legs
no longer time out.

Changes
-------

No RTL was changed. A bound on the drain would let a frame that was inside
at the release be taken for the next command, and the merger is not involved.
A fix that keeps the drain's guarantee needs an intake that can drop frames
of contexts not in use while a job waits for its slot, which is a redesign of
the intake. The interface description (Contexts) now says that a drain can
wait for AXI reads, and the integration guide says that neither completions
nor AXI reads may wait for a command taken after a release.

Not done
--------

The bench was not changed, so late_response still fails and stays on the
pending list. The phase needs a bound on its hold of the reads, or the reads
resumed before the new write is taken, and it still fails on the healthy-leg
timeouts above until the intake is changed. The four-state check and the
size check were not rerun, because the RTL is unchanged.

Stale-frame phase with the reads resumed
========================================

Since ``d7ae2cc`` the phase follows the interface description (Contexts). The
reads stay held until the context is released, so the late XFER_RDY is still
queued at the release, and they resume in the cycle in which the new write is
offered. Every wait of the phase has a limit that reports an error. The
release of the failed write is held until the bench has read register 0x09,
and every release now waits 100 ns after the last frame of its write was
ACKed. The phase checks the following:

* register 0x09 has not grown by more than the XFER_RDYs that no DATA
  answered when the context is released, so the late XFER_RDY is not yet
  counted,
* ``cmd_ready`` is low after the release has been answered,
* when ``cmd_ready`` rises, register 0x09 has grown since the release, and
  the new write is taken only after that cycle and in the released context,
* at the end register 0x09 has counted exactly the late XFER_RDY and every
  ACKed XFER_RDY that no DATA answered, or at least that many if the bench
  could not tell whether the block held one of them.

The targets' check of the transfer tag on every DATA frame covers the new
write. A copy of the bench outside the repository saw the new checks fail
once each. With the reads resumed before the late XFER_RDY arrived, three
errors said that it was counted before the release, that ``cmd_ready`` was
high after it, and that the count did not grow in the drain. With one ACKed
XFER_RDY left out of the tally, the count check reported 5 against 4.

The sign-off bench check on ``d7ae2cc`` (``so_bench``, ``-j 4``) passes 25
of 26 items, as on ``3d38139`` before the change (``so_base``, the same RTL
and bench as ``c1e2225``). The eleven other runs pass, with
``bench_lane_frame_cycles`` 266. late_response now finishes, and its last
phase starts 200 ns later than before because of the 100 ns wait before
earlier releases::

    19572.5 ns: write 19 in context 0 failed, and its late XFER_RDY was ACKed at 19567.4 ns
    19932.5 ns: context 0 released
    21539.2 ns: drain ended, 1687 core_clk cycles after the reads resumed
    register 09 counted 5 in the phase, late XFER_RDYs 1, XFER_RDYs without DATA 4, unconfirmed 0
    24342.5 ns: 29 writes, 29 completions, 2 errors

=========================================== ================================ ====================================
item                                        ``3d38139`` (``so_base``)        ``d7ae2cc`` (``so_bench``)
=========================================== ================================ ====================================
end of late_response                        watchdog at 40,000 ns            finished at 24,342.5 ns
writes completed                            21 of 29, the new write not      29 of 29
                                            taken
errors                                      2 (write 27 and the watchdog)    2 (writes 26 and 27)
register 0x09 in the phase                  not read                         5, as expected
=========================================== ================================ ====================================

The two errors that remain are of the RTL kind described above. Writes 26
(targets 4 and 12) and 27 (targets 5 and 13) end with both legs in
XFER_RDY_TIMEOUT at 18,000 ns and 18,009.6 ns. A repeat of the run with
``+trace`` from the same build shows that target 4 took its COMMAND at
15,627.3 ns and sent its XFER_RDY at 15,722.3 ns, and each of the four
XFER_RDYs was ACKed by its lane and later dropped and counted. The reads were
held from 14,482.5 ns to 19,932.5 ns, and the intake's one job waited for
them.

The same build was run for late_response alone from seeds 2 to 5
(``+seed=N``, the check's command line otherwise). Seeds 2, 4 and 5 end with
the same two errors. Seed 3 adds write 25, whose leg B (target 10, XFER_RDY
sent at 15,326.5 ns) timed out while the reads were held. The error is
reported at 22,783.8 ns, with the completion after leg A's RESPONSE. The
phase's own checks pass on every seed, and register 0x09 counts 5, or 6 on
seed 3, as the bench expects.

Since ``6706df3`` a release also aborts the write at its targets first and
waits until no frame of the write is unanswered on the link, so that a frame
still on its way is not taken for the next command. A copy of the bench that
left the late frames' ACKs out of that tally reported ``write 0: 1 frames
still unanswered on the link after 20 us``. The bench check on ``6706df3``
(``so_bench2``) gives the same 25 of 26 items, the same late_response lines
and ``bench_lane_frame_cycles`` 266.

The gate-level runs and the mutant check were not run on this bench. The
check that the late XFER_RDY is still queued at the release is a
bound on register 0x09, so it cannot tell the late frame from an unanswered
XFER_RDY of a failed leg that is dropped in its place.

Stale frame dropped before the release
======================================

On ``9f9b55b`` and later, the receive intake parks an XFER_RDY that waits for
its leg's transfer logic instead of holding a job (record "Receive intake
waits"). The sign-off bench check on ``6efde96`` (``so_base``, Verilator
5.046, from zeros) then passed 25 of 26 items, with one error in
late_response::

    19572.5 ns: write 19 in context 0 failed, and its late XFER_RDY was ACKed at 19567.4 ns
    19912.5 ns: context 0 released
    ERROR 21542.5 ns: late XFER_RDY not counted by the end of the drain: register 09 grew by 1, as before the release, 1
    register 09 counted 1 in the phase, late XFER_RDYs 1, XFER_RDYs without DATA 0, unconfirmed 0

Cause
-----

The phase counted one frame in all, and no XFER_RDY was left without DATA,
so the one count was the late XFER_RDY. It had been counted by the read of
register 0x09 at 19,772.5 ns, 205 ns after its lane ACKed it and 140 ns
before the release. Its leg had failed, so the intake dropped it as soon as
it reached the head of its lane, and nothing in that lane waited for the
transfer logic. The phase no longer created its case, a stale frame still
inside the block at the release, and its drain-end check asked for a count
that had already happened.

The interface description (Contexts) promises that such frames "are dropped
and counted in register 0x09 of node 0, and they can never be taken for a
later command in the same context", and that a frame inside the block at the
release is handled before the drain ends. It does not say when a frame of a
quarantined context is dropped.

Change
------

The checks of the phase now follow the interface description (``fcade35``):

* the check that register 0x09 has not counted the late XFER_RDY at the
  release is dropped, and the count is printed instead,
* when ``cmd_ready`` rises after the release, register 0x09 must have
  counted at least the late XFER_RDYs of the phase (only reported since
  ``03552d7``, see below),
* the new write in the released context must complete with both legs GOOD,
* kept: ``cmd_ready`` low after the release has been answered, the new
  write taken after the drain and in the released context, and the exact
  count at the end.

To create the case again (``bf72ef7``), each of the four holder targets gets
three writes instead of two. While the reads are held, XFER_RDYs of leg A
park at the heads of its lanes and the late XFER_RDY waits behind them. A
holder grants two bursts at a time, so its third write gets no XFER_RDY
while the reads are held, and frames behind a parked XFER_RDY are not tried.
The interface description (Write flow) allows both to end in
XFER_RDY_TIMEOUT, so every holder leg now allows that status. Before the
change all holder legs had to end GOOD. The phase notes when the late
XFER_RDY is still inside the block at the release.

Results
-------

Copies of the bench and RTL were built outside the repository with the
sign-off check's Verilator command and run as
``+verilator+seed+1 +test=late_response +period_ns=0.952``.

=============================================== ============================================================
run                                             result
=============================================== ============================================================
``6efde96``, sign-off bench check (``so_base``) 25 of 26 items, late_response fails as above
copy of ``fcade35``                             BENCH PASS, 29 writes, 0 errors. Register 0x09 grew by 1
                                                before the release (the late XFER_RDY), and by 1 in all
copy of ``fcade35``, intake that never counts   3 errors: the stray counter of the first phase, the
a dropped XFER_RDY                              drain-end check (grew by 0, late XFER_RDYs 1), and the
                                                final count
copy of ``fcade35``, target 11 answering the    1 error: write 28 in the released context did not complete
new write with CHECK CONDITION                  with both legs GOOD
copy of ``bf72ef7``                             BENCH PASS, 33 writes, 0 errors. Register 0x09 grew by 0
                                                before the release, the drain ended at 21,479.3 ns, and
                                                the phase counted 3: the late XFER_RDY and the XFER_RDYs
                                                without DATA of writes 24 and 28
``bf72ef7``, sign-off bench check               26 of 27 items, 12 of 12 runs pass, lane_frame_cycles 266.
(``so_bench``)                                  The failing item is the pending row of late_response,
                                                which nothing fails under any more
seeds 2 to 4 of ``bf72ef7``, copy               seeds 2 and 4 pass, seed 3 fails the drain-end check (see
                                                below). The case is created on seeds 3 and 4
``03552d7``, sign-off bench check               12 of 12 runs pass, lane_frame_cycles 266. late_response as
(``so_bench2``)                                 on ``bf72ef7``, with register 0x09 at 1 at the end of the
                                                drain
``c3256a3``, sign-off bench check with the      26 of 26 items, lane_frame_cycles 266
pending row removed (``so_bench3``)
seeds 1 to 4 of ``03552d7``, copy               BENCH PASS on each, 33 writes, 0 errors. The case is created
                                                on seeds 1, 3 and 4
copy of ``bf72ef7`` without the drain in the    2 errors: ``cmd_ready`` high 1.2 ns after the release was
context map (allocation never held)             answered, and register 0x09 had not counted the late
                                                XFER_RDY when the new write could be taken
=============================================== ============================================================

The same bench from seeds 2 to 4 (``+seed=N``) created the case on seeds 3
and 4 only, and seed 3 failed the drain-end check::

    19172.5 ns: write 19 in context 0 failed, and its late XFER_RDY was ACKed at 19167.5 ns
    19622.5 ns: context 0 released
    21195.6 ns: drain ended, 1651 core_clk cycles after the reads resumed
    ERROR 21292.5 ns: late XFER_RDY not counted by the end of the drain: register 09 grew by 0, late XFER_RDYs 1
    register 09 counted 1 in the phase, late XFER_RDYs 1, XFER_RDYs without DATA 0, unconfirmed 0

A copy with a monitor of the intake's count pulse and of ``cmd_ready``
showed the drop at 21,186.3 ns and ``cmd_ready`` rising at 21,194.9 ns, so
the frame was handled before the drain ended as promised, and the ring read
that followed did not yet show the count. The interface description gives no
time by which a count shows in register 0x09 (it gives one only for a release
in register 0x06). The drain-end read is therefore only reported since
``03552d7``, and the late XFER_RDY is checked by the exact count at the end of
the phase and by the new write's completion.

In the copy without the drain, the late XFER_RDY was still dropped after the
new write had taken context 0, and no target saw a wrong transfer tag, so
only the two checks above caught the early allocation. Since ``03552d7`` the
second one is only reported, so the ``cmd_ready`` check alone catches such a
fault in this phase. The copy that never counts a dropped XFER_RDY is still
caught there by the final count.

A copy of ``fcade35`` with three writes per holder, at most 24 writes
outstanding and no allowance for XFER_RDY_TIMEOUT ended with 5 errors, all
holder legs in XFER_RDY_TIMEOUT (writes 29, 30 and 31 on leg A from
18,016 ns, writes 24 and 28 after the reads resumed), and the late XFER_RDY
was still inside the block at the release. Four writes per holder gave 9
such errors and the same case.

Not done
--------

Whether the late XFER_RDY is still inside the block at the release depends
on the timing of the run, and seed 2 drops it before the release. The phase
only reports this, because the interface description does not say when such
a frame is dropped. A run that drops it early does not exercise the case,
which is then covered only by the two arrival checks in the top: each
XFER_RDY handed to the transfer logic, and each RESPONSE that the merger
accepts, must have been written into its lane's receive FIFO after its
context was last taken. The count in register
0x09 has no specified read time, so the bench cannot tell from it whether
the late XFER_RDY was counted before the new write was taken. The mutant
check and the gate-level runs were not run on this bench.
