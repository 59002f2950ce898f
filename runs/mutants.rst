Mutant runs
===========

The sign-off command's ``mutants`` check draws 30 mutants over all modules of
a level and 20 more in the control logic, and it needs 26 of the 30 and 14 of
the 20 caught. It runs the twelve bench runs against each mutant, from a start
of all ones wherever the unmutated run passes from there and from zeros
otherwise. You repeat a level's run with::

    signoff run signoff/sme_lane.toml --only mutants --out build/so_mut_lane
    signoff run signoff/sataran_sme.toml --only mutants --out build/so_mut_top

Each run below is a run of ``mutants`` alone, with ``-j 4``, on the commit
named, except ``so_mut_top`` on ``10be225``, which also ran the bench and
coverage checks. Up to ``7b96b94`` the RTL is that of main at ``2c82cd1``,
whose lane RTL differs from ``12c8573`` only in assertions. From ``10be225``
on it is the frozen RTL, with a draw of its own.

Bench changes
-------------

The first lane run (``so_mut_lane0``, the bench of main) used the start of
zeros for every run, because from all ones the AXI monitor flagged
``axi_arvalid`` at the third core_clk edge of the power-on reset. The reset
pins were low from time 0, so the reset synchronizers saw no falling edge
and asserted one edge late. The bench now drops the pins 0.1 ns after time
0, counts reset edges at the drive point, and judges each port from the
third edge of its clock in reset. Every lane run then passes from all ones
(eleven of the twelve top runs already did on ``25962cb``), and a register
that a mutant leaves out of its reset keeps its ones. That is how lane
mutant 25 fails, whose ACK/NAK timeout counter has a high half that no reset
clears::

    ERROR 17122.5 ns: ACK/NAK timeout counters '{'hffff0000, 'hffff0000, 'hffff0001, ...}, expected 2 over all lanes

The other changes are directed checks inside the existing runs.

============== ================================================================ ==================
run            check added                                                      mutant caught
============== ================================================================ ==================
nak_timeout    the two writes that lost an ACK count two ACK/NAK timeouts       lane 25, also seen
               over all lanes (counter 0x0C)                                    by resets
resets         after the receive resets of every lane, the far side answers     lane 28
               each lane's BREAK 3 us late, and no lane may show ready before
               the reply
resets         after the ring reset, every writable lane register reads its     lane 1
               reset value in two successive ring_clk cycles
single_lane    34 COMMAND frames back to back on lane 0, ACKed 1.5 us late,     lane 14
               to targets that never ask for data. Every XFER_RDY timeout must
               end at least its ticks after the ACK of its COMMAND frame
single_lane    the leg B target of each lane pair splits its write after        top 26 (frozen RTL)
               1,040 bytes, so the second burst is one frame of 4 to 16 bytes
               at offset 1040, in the middle of a staging word
resets         receive resets of lanes 0, 1 and 2 that fall at three phases     lane 26 (frozen RTL)
               of ring_clk, with counter 0x0F read in every ring cycle around
               each fall. Every read must be zero
============== ================================================================ ==================

Mutants 1 and 14 were caught in the first lane run and survived the second.
Their effects (an idle limit that flips between 64 and 65,535 every ring
cycle, and one lost descriptor every 32 frames) showed only when the
traffic happened to meet them, so each now has a check of its own.

Top mutant 26 of the frozen RTL inverts the copy-done flag that lane 6's
gearbox returns to leg B's slot table (``sme_gearbox.sv`` line 40). A slot
in its drain state then counts its frame as written as soon as the gearbox
holds any word of the slot's half and fill, and the feeder can start the
frame before the four 64-bit writes of the last staging word are done. The
interface description (Requests that meet, lane frame buffers) has the
feeder start a DATA frame only when its whole payload is in the buffer.

Only the feeder's first read, one cycle after the start, can overtake the
gearbox, so the frame must be one staging word long with its payload in the
upper half of that word. Each burst's first frame takes buffer half 0, so
the old contents at that place differ from the new word only when the
burst before it on the lane had two frames. The split pair writes of
single_lane meet all of this on every lane, and on lane 6 the mutated
netlist sends the first chunk's dword in place of the second's::

    ERROR 14604.4 ns: target 8 write 3: data at offset 1040 is fa1ecc75, expected fbabf0d0

The pair writes now carry 1,044 to 1,056 bytes in place of 1,028 to 1,040,
and the extra XFER_RDY on each pair takes single_lane from 27.6 us to
29.2 us of simulated time. A separate two-burst write after each pair write
showed the same error at 2 us a pair, so the split was kept instead.

Counter reads across a receive reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface description (Register ring) lets a lane counter read return a
value up to about 1 us old, and counter 0x0F clears on the lane's receive
reset. No elastic buffer overflows in the resets run, so every read of 0x0F
there must return zero. A lane copies each counter to ring_clk in a
handshake of three ring_clk cycles at 24G. When a receive reset falls after the
receive side has acknowledged a copy but before the ring side has seen that
acknowledge, the ring side takes the snapshot register after the reset has
already cleared it, and holds that value for one ring_clk cycle until the
reset reaches its own copy. Lane mutant 26 shows its reset value in that
cycle, so the earlier reasoning that the reset value is never copied was
wrong.

The resets run now releases the receive resets of all eight lanes 5 ns after
a ring_clk edge, so that every lane's copies run in step. It then resets
lanes 0, 1 and 2 again, 5, 15 and 25 ns after an edge that lies a multiple of
three cycles later, and reads the lane's counter 0x0F in 16 successive ring
cycles around each fall. On an RTL copy outside the repository with the
snapshot's reset value at 32'h00020000, the run fails on lanes 1 and 2::

    ERROR 34272.5 ns: lane 1 counter 0F read 00020000 around a receive reset 15 ns after a ring_clk edge
    ERROR 34532.5 ns: lane 2 counter 0F read 00020000 around a receive reset 25 ns after a ring_clk edge

On the frozen RTL the run passes from zeros and from all ones, with all 48
reads zero, and it simulates 35.7 us against 34.4 us before. The same two
errors, at the same times, come from the netlist that the check mutated on
``1a70fb1`` with mutant 26 switched on, and the partition's mutant run on ``1196ad7`` counts
mutant 26 as caught by the resets run. The ``bench`` check on ``46d8f57``
passes all twelve runs at both levels (``so_bench`` and ``so_bench_lane``,
``-j 4``), in 91 s and 94 s of simulator time on a machine with a load near
10, with ``bench_lane_frame_cycles`` 266. It passes again on ``3716b07``
(``so_bench_final`` and ``so_bench_lane_final``) in 86 s and 114 s.

Map clear on a drop
~~~~~~~~~~~~~~~~~~~

A one-line fault outside the drawn mutants inverts the test in
``rtl/sme_pending_map.sv`` (line 66) that lets a set win over a clear of the
same entry::

    if (!(set_valid[port] && set_index[port] == clear_index)) begin

The parked-burst maps have one set port, so a drop then clears its context
only in the cycle in which the same context is set, and a leg that ends
while its burst waits for a busy lane keeps its mark. When the map's turn
reaches that mark, the dispatch job reads the context's row. If the context
now belongs to a new write whose leg has not yet had the ACK of its COMMAND
frame, the job sends that COMMAND frame a second time. In every other state
the job drops the mark, which costs only time, and ``dropped_marks`` does not
fail.

``ended_waiting_burst`` (run ``axi_error``) holds the AXI read data, so the
first of 24 bursts to target 8 keeps lane 4 and the other 23 accepted
XFER_RDYs wait for it. Every third write then ends leg B by an early RESPONSE
while its burst waits, and a new write to targets 1 and 9 takes the freed
context at once (the design takes the lowest free one), with the ACK of its
leg B COMMAND frame held 8 us on lanes 5 to 7. The case checks one COMMAND
frame on each leg at every target, one DATA frame for each burst that was not
ended and none for an ended leg, GOOD completions and all 256 contexts free
at the end. It fails unless each of its eight pairs had its burst waiting
when the RESPONSE was sent and its context taken by the new write.

On an RTL copy with the fault, outside the repository, the case fails at
bench seeds 1, 2 and 3, alone and on its run line::

    ERROR 5469.7 ns: target 9: context 1 reused while write 24 is still open
    ERROR 42328.3 ns: target 9: context 1 reused while write 24 is still open

The first line is from the case alone at seed 1, the second from the run
``axi_error,ended_leg,ended_waiting_burst`` at seed 1. With ``+keep_going``
seven of the eight pairs give that error and target 9 counts 15 COMMAND
frames against 8. On ``5733f63`` the case passes at seeds 1 to 3 (23.4 to
24.3 us simulated), and its run at seed 1 simulates 60.3 us against 36.8 us
without it.

The case has these limits. The bench seed changes only the write sizes, so
the three seeds fail at almost the same time and are not independent samples
of the timing. The pairs depend on the design's choice of the lowest free
context, which the interface description (Write flow) leaves open, and the
case then fails on its pair count. With ``+keep_going`` the pair in context
16 raises no error of its own, and only the case's COMMAND count shows its
second frame. That count exists in this case alone; the rest of the bench flags a second
COMMAND frame only while its transfer tag is still open at the target.

The sign-off command's run of bench, coverage and mutants on ``5733f63``
(``so28_rtl``, ``-j 12``) passes all twelve runs in 201 s of simulator time,
with ``bench_lane_frame_cycles`` 266 and coverage at 97.4% of lines and
95.9% of branches. Its mutant score is 25 of 30, the same survivors (0, 5,
8, 9 and 20) as on the RTL of ``8e4bb9e``, and 16 of 20 in the control
draw. The fault above is not among the drawn mutants. The gate-level
simulation ran apart, with ``--only gatesim`` (``so28_gatesim``, ``-j 12``)
on the layout that ``make final-sataran_sme`` rebuilt from ``dcc7870`` into
an empty build folder, which printed run 65's figures (placement -392.52 ps
at core_clk, 0 router violations): 24 of 24 runs pass, among them
``axi_error,ended_leg,ended_waiting_burst`` on the synthesized and the final
netlist, in 704 s (``runs/sataran_sme_signoff.rst``).

Second look at the other survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top mutant 5 changes nothing in the netlist that the check simulates
(``mutants/mutated.v`` of ``so_mut_top`` on ``1a70fb1``). The mutant's select
bit enters only the term of the first arm, and the mux for index 1 lies
outside that term, so index 1 still sends the high half of the destination.
The bench already checks every field of every OPEN it receives. An RTL copy
that sends dword 0 in place of dword 1 fails workload at once::

    ERROR 1621.2 ns: lane 0: OPEN to 8101001800000100, which is no target of this leg

Top mutant 8 changes nothing in the same netlist either. The word count holds on the
BREAK term and otherwise takes the data branch, which a BREAK never meets.

Top mutant 15 stays out of reach. The interface description (Frames, Write
flow) has a target ask for the write in offset order without gaps, with
each XFER_RDY only after the last DATA frame of the one before, and the block
accepts an XFER_RDY only at the end of the leg's previous range. An XFER_RDY
at 4 MiB therefore follows 4 MiB of DATA on the link, which is 1,048,576
dwords or about 1.75 ms of lane_clk at 24G, whichever lanes carry the bursts.
The twelve runs simulate about 270 us together.

Lane mutant 21 changes the flag only on the way from BACKOFF to IDLE, and
every way into ANSWER writes it again, so an OPEN with a bad destination
gets the same answer during and after a flush. Lane mutant 2 takes a held
status without a queued descriptor. Every status belongs to a frame that was
taken on ``txf_*`` and queued before it was sent, so this needs a status that
the interface description (Partition core side) does not allow.

Results
-------

===== ================== ========= ============== ================= =============================
level run                commit    all, of 30     control, of 20    survivors of the 30
===== ================== ========= ============== ================= =============================
lane  so_mut_lane0       12c8573   22             16                2 5 18 20 21 25 26 28
lane  so_mut_lane1       5e2363d   22             15                1 2 5 14 18 20 21 26
lane  so_mut_lane2       7730c5b   24             15                2 5 18 20 21 26
lane  so_mut_lane3       7b96b94   24             15                2 5 18 20 21 26
top   so_mut_top0        25962cb   25             15                5 7 15 19 29
top   so_mut_top1        7730c5b   25             17                5 7 15 19 29
top   so_mut_top2        7b96b94   25             17                5 7 15 19 29
top   so_mut_top         10be225   24             16                5 8 15 19 26 29
lane  so_mut_lane2       2e17d09   24             14                2 5 18 20 21 26
top   so_mut_top         1a70fb1   25             16                5 8 15 19 29
lane  so_mut_lane        1a70fb1   24             14                2 5 18 20 21 26
top   so_mut_sataran_sme 1196ad7   **25**         16                5 8 15 19 29
lane  so_mut_sme_lane    1196ad7   **25**         14                2 5 18 20 21
top   so28_rtl           5733f63   25             16                0 5 8 9 20
===== ================== ========= ============== ================= =============================

On the frozen RTL the top's draw holds top 8 in place of 7 and the new top
26. The split pair writes of single_lane catch top 26 in the runs on
``1a70fb1`` (1,428 s for the top and 1,358 s for the partition), and they
change no other verdict. Those runs used the start of all ones for every
bench run. The control survivors are top 90, 91, 100 and 109 and lane 93,
95, 100, 103, 105 and 109, as on ``10be225`` and ``2e17d09``, so both
control draws still pass, the partition's at the bar of 14.

The runs on ``1196ad7`` (the bench of ``46d8f57``, 1,092 s for the top and
1,179 s for the partition) add the counter reads of the resets run. They
catch lane 26 in the resets run and change no other verdict, and the
control survivors are the same as on ``1a70fb1``. The partition's control
draw still passes at the bar of 14.

Neither level reaches 26. Each remaining survivor of the partition changes
nothing that the ports can show while the frozen RTL meets the interface
description, and those of the top either change nothing or need more
traffic than the bench can run, so no further check was added for them.

================ ====================================================================
survivor         why no run fails
================ ====================================================================
lane 2           ``held_take`` ignores an empty descriptor queue. The lane reports a
                 status only for a frame whose descriptor is queued, so the queue is
                 never empty when a status waits. (The stale status under Design
                 issues is the exception, and there the mutant is right.)
lane 5           ``incoming_age`` also counts in BREAK_SEND. ``incoming_pending`` is
                 still cleared there and every new OPEN restarts the age, so the age
                 is never read after such a count.
lane 18          the 12G gate ignores ``test_mode``. In test mode both roots carry
                 ring_clk, so the second gate ORs ring_clk with itself. Only the skew
                 between the two gates differs, which zero-delay simulation cannot show.
lane 20          the received dword register loses its reset. Its valid flag keeps
                 the reset, and the dword is used only in the cycle of that flag or
                 through registers that the flag qualifies.
lane 21          ``answer_bad_destination`` flips on a flush in BACKOFF. Only ANSWER
                 reads it, and every way into ANSWER writes it first.
top 5            the OPEN address word's first arm also matches index 1. The netlist
                 that the check simulates tests the arms in turn and the later arm
                 wins wherever both match, so every word is unchanged. The bench
                 checks every field of every OPEN (above).
top 8            the word count skips its BREAK branch (top 7 before the frozen RTL).
                 A BREAK is never a data dword, so the next branch leaves the count
                 as the BREAK branch does.
top 15           bit 22 of leg A's progress offset is stuck at 0. It needs a burst at
                 an offset of 4 MiB or more. The intake accepts an XFER_RDY only at
                 the end of the leg's previous range (interface description, Write
                 flow) and drops any other before the progress table, so such a
                 burst follows 4 MiB of DATA on the link: about 1.75 ms at 24G,
                 against about 270 us for all twelve runs together.
top 19           the lane counter snapshot's acknowledge loses its reset. It keeps
                 answering through a transmit reset while the snapshot value holds
                 zero, so a copy lags by one handshake at most, well inside the 1 us
                 that the interface description (Register ring) allows a counter read.
top 29           one stage is taken out of a lane status synchronizer, so the status
                 bits and the counter handshake's acknowledge reach the ring a
                 ring_clk cycle sooner. The interface description gives no delay for
                 them, and the counter value is held before its acknowledge toggles.
================ ====================================================================

Design issues
-------------

Two checks written for these runs show a difference between the RTL and the
interface description. Each was first written behind a plusarg, so that
the bench, coverage and mutant checks still ran, and both are on in the
twelve runs since ``46d3865`` (below).

The interface description (Leg failures) starts the XFER_RDY timeout at the
ACK of the leg's COMMAND frame. The RTL times a leg in its COMMAND state from
the cycle its command was taken, so a leg whose COMMAND frame is ACKed later
than the timeout fails as the ACK arrives, or before it. The single_lane run
ACKs its 34 COMMAND frames 1.5 us late, inside the two-tick timeout, where
the two agree. With ``+command_ack_ns=3000`` it fails on ``7730c5b``::

    15862.5 ns: 34 COMMAND frames on lane 0, ACKed 3000 ns late, each XFER_RDY timeout from its ACK
    ERROR 19892.6 ns: write 5: leg A XFER_RDY timeout 109 cycles after its COMMAND's ACK, under 2 ticks
    ERROR 20332.4 ns: write 26: leg A XFER_RDY timeout -2630 cycles after its COMMAND's ACK, under 2 ticks
    27402.5 ns: 39 writes, 39 completions, 35 errors

The interface description (Opening) has the lane wait 128 lane_clk cycles
after a rejection before its next OPEN. The RTL leaves BACKOFF at the next
tick of a free-running 128-cycle prescaler, so the wait is anywhere from 1
to 128 cycles. With ``+backoff_check`` the far side times the gap from each
OPEN_REJECT that it sends to the next OPEN that it receives on that lane,
which can only be longer than the lane's own wait. On ``7b96b94`` the rejects
and lost_target runs fail with it::

    ERROR 3175.6 ns: lane 4: OPEN 34.8 ns after an OPEN_REJECT, under 128 lane_clk cycles
    ERROR 3245.6 ns: lane 1: OPEN 97.7 ns after an OPEN_REJECT, under 128 lane_clk cycles

Both differences are fixed in the RTL on ``9531422``, each in a commit of its
own. The bench is that of ``7b96b94`` throughout, built with Verilator 5 as
the ``bench`` check builds it and run by hand with the plusargs shown.

The leg supervisor no longer times a leg in its COMMAND state. The ACK of the
COMMAND frame, which already reached the supervisor from ``txs_*`` to stamp
the leg, now also moves the leg to its XFER_RDY wait, and only that state is
timed (``5c7ece5``). The interface description (Leg failures) now says that
the timer starts when the ACK is reported on ``txs_*``, and that a COMMAND
frame not yet ACKed ends its leg by its own status. With
``+command_ack_ns=3000`` the 34 checks from the ACK now pass, but the run
still fails on the bench's own upper bound::

    ERROR 22715.3 ns: write 5: completion 2129 cycles after the latest timeout deadline

That bound counts from the COMMAND frame's arrival at the target, not from
its ACK. With the ACK 3,150 cycles late and a two-tick timeout, no leg can
both time out two ticks after the ACK and complete within five ticks of the
arrival, so the run can pass only once the bench counts its upper bound from
the ACK as well. At ``+command_ack_ns=1600``, where both bounds can hold,
the run fails before the fix and passes after it.

The connection control now counts the 128 cycles after every OPEN_REJECT,
permanent kinds included, and after an OPEN that got no answer, on a counter
of its own (``9531422``). No OPEN goes out until the count ends, even after
an incoming OPEN or a BREAK was answered in the meantime. The rejects run
with ``+backoff_check`` passes, from ``+seed=2`` and ``3`` as well, and
lost_target shows no back-off error from those seeds either (130 and 139
gaps checked). The lost_target run has no back-off error
left, but 36 legs to healthy or silent-response targets now end in
XFER_RDY_TIMEOUT or RESPONSE_TIMEOUT. That run sets two-tick timeouts with up
to 48 writes in flight, and main's RTL already fails it in the same way from
``+seed=3``, ``4`` and ``5``. The exact wait adds about 64 lane_clk cycles to
each rejection on average, which is enough to tip seed 1 as well. The
timeouts are followed by six DATA frames with a wrong transfer tag, one
silent-response leg that ends GOOD and one context left quarantined, which
point at the handling of stale frames in the receive path.

========================================== ========== ========== ==================================
run                                        before     after      note on the run after
========================================== ========== ========== ==================================
single_lane ``+command_ack_ns=3000``       35 errors  34 errors  all on the bench's upper bound
single_lane ``+command_ack_ns=1600``       3 errors   pass
rejects ``+backoff_check``                 19 errors  pass
lost_target ``+backoff_check``             107 errors 52 errors  no back-off error, 36 leg timeouts
lost_target ``+seed=3``, ``4``, ``5``      22, 19, 34 62, 8, 21  leg timeouts in both columns
twelve bench runs                          12 pass    11 pass    lost_target fails, cycles 266
========================================== ========== ========== ==================================

The before column is main's RTL (``042f677``), and its twelve runs are those
recorded above. The twelve runs after are ``so_bench``. With the supervisor
fix alone the twelve runs pass (``so_bench_supervisor``,
``bench_lane_frame_cycles`` 266). The top
synthesizes to 65,173 cells against 65,872 before and passes the ``size``
check, and the partition to 21,146 against 20,948. The four-state checks of
both levels pass on RTL and netlist. The mutant and coverage checks and the
partition's layout were not rerun on the new RTL.

Since ``46d3865`` both checks are on in the twelve runs. single_lane ACKs
its COMMAND frames 3 us late, and every run times the wait after each
OPEN_REJECT. The RTL is being corrected for both, and until then single_lane,
rejects and lost_target fail on it and stand in ``signoff/pending``. The check of
the latest timeout deadline also starts a first XFER_RDY timeout at the ACK
now, because at a 3 us ACK delay it flagged six timeouts that ended in time.

A third difference is shown by a phase of late_response added in
``3e427fb``. The interface description (Contexts) drops every frame of a
quarantined context and never takes it for a later command. While AXI reads
are held, eight writes keep the receive intake busy, a silent target sends
its XFER_RDY after its leg has failed, firmware releases the context, and a
write to another target takes it. The RTL hands the old XFER_RDY to the new
write, so its target receives DATA under the old transfer tag::

    19432.5 ns: write 19 in context 0 released after its late XFER_RDY
    ERROR 22542.8 ns: target 3 write 28: transfer tag 0101, expected 0408
    ERROR 25242.5 ns: late XFER_RDY of a released context counted: node 0 register 09 is 00000007, expected 00000003

Two of the eight writes also lose leg A to an XFER_RDY timeout while their
XFER_RDYs wait in the intake, which is the fault seen in lost_target from
random starts before ``abfb4c5``.

While these runs fail, the mutant check has no passing run to compare with,
so its results above stand for the bench of ``7b96b94`` only.

A fourth difference came from lane mutant 2, which lets the core side drop a
status for which no descriptor is queued. Such a status exists in the frozen
RTL. When a lane's receive reset falls within about 2 ns after it has taken
a permanent OPEN_REJECT, the frame is reported ABORTED as the interface
description (Resets) asks, but the lane keeps the REJECT_PERMANENT that it
had not yet reported and sends it once the core side is up again. The core
side holds it until the next frame is taken and then reports it for that
frame, before the frame's own OPEN is answered. From then on, each frame
can get the status of the one before it.

``tb/lane_reject_reset_tb.sv`` shows this on the partition alone. It queues
one frame at a time, answers its OPEN with OPEN_REJECT (NO DESTINATION), and
drops the receive reset 0 to 12.4 ns after the reject in 32 trials of 0.4 ns
steps. It checks that every frame gets one status, in order, that the status
is REJECT_PERMANENT or ABORTED, and that none comes before the frame's OPEN
was rejected. You run it in the simulator with the files of ``design.json``,
the kit's cell models and the bench, with ``lane_reject_reset_tb`` as the top.
On the frozen RTL (``08c2335``) trials 15 to 19, at 6.0 to 7.6 ns, each leave
such a status::

    ERROR 39617.0 ns: frame 16 reported 3 before its OPEN was answered
    ERROR 42071.3 ns: frame 17 reported 3 before its OPEN was answered
    32 frames, 32 statuses, 4 errors

An RTL copy with ``held_take`` as lane mutant 2 makes it, outside the
repository, reports frames 16 to 19 ABORTED and passes. In the top, the
frame that takes the stale status can belong to another write, whose leg
then fails with REJECT_PERMANENT. The RTL is frozen, so the issue stands in
``signoff/pending`` as ``stale_status``. It is also why lane mutant 2 cannot
be caught by a bench that passes on the frozen RTL, since the mutant changes
the design only where the frozen RTL breaks the interface description.

Bench time
----------

The ``bench`` check of the top passes all twelve runs, with
``bench_lane_frame_cycles`` 266, in 80 s of simulator time on ``7730c5b``
(``so_bench``) and again on ``7b96b94`` (``so_bench2``).
The same check on main (``2c82cd1``) took 81 s on the loaded machine, so the
new checks cost about as much as the run-to-run spread. Both are twice the
40 s that the bench aims at.

On the bench of ``3e427fb`` the check (``so_bench``, ``-j 4``) reports 57 s,
but that sum leaves out the four failing runs, which end in ``$error`` before
Verilator prints its time. Each run's CPU time, with the four failing runs
repeated from the check's own binary and command lines under ``time``:

=============== ========== ======================================
run             CPU (s)    note
=============== ========== ======================================
workload        9.1
rate12          4.2
rejects         5.8        fails (back-off)
nak_timeout     7.4
crossed         13.7
lost_target     10.5       fails (back-off)
single_lane     12.0       fails (timeout before the ACK)
backpressure    5.5
resets          9.1
axi_error       2.4
late_response   8.8        fails (late XFER_RDY taken, back-off)
burst_cut       5.3
all twelve      93.9
=============== ========== ======================================

The bench is therefore over twice its 40 s aim. The late XFER_RDY phase adds
about 11 us to late_response (14.9 to 25.8 us), and the 3 us ACKs add 3 us to
single_lane. Nothing was trimmed, because no run was shown to be redundant
here. Such a proof needs the coverage and mutant checks run without each
candidate, and those cannot judge while four runs fail.

On ``1a70fb1`` the twelve runs pass in the ``bench`` check of both levels
(``so_bench_top`` and ``so_bench_lane``, ``-j 4``), which report 106 s and
108 s on a machine with a load near 11. The runs simulate 265.9 us in all
against 264.3 us on the bench of ``c3256a3``, and the 1.6 us comes from
single_lane's split pair writes.

Not checked
-----------

The runs cover the RTL only. The control draw was not redrawn with another
``--seed``. Lane mutants 2, 5, 20 and 21 were reasoned from the RTL, not
proved, because the check's proof did not decide them within its minute,
and lane 18 from the RTL of the clock mux. On
the frozen RTL the top's check tried no proof, since the design is too large
for it, so top mutants 5, 8, 19 and 29 are reasoned from the RTL and the
simulated netlist only. The new split was seen to fail on mutant 26 both on
the check's mutated netlist and on an RTL copy with the same inversion,
outside the repository. The coverage and gate-level checks were not rerun on
the new bench, and the lane status bench runs outside the sign-off command,
by hand.

Run 66
------

The whole run on run 66 (the RTL of ``e217235``, ``runs/sataran_sme_signoff.rst``)
caught 25 of 30 and 16 of 20 in the control draw. The draw changed with the
RTL. Survivors of the main draw:

======== ===================================================================
mutant   change
======== ===================================================================
5        a lane's OPEN address word index stuck at 0 (lane 1)
11       a lane's received BREAK class stuck at 0 in the receive state (lane 6)
16       the run count of the first position of lane 3's status queue not
         increased when a frame joins the run
20       an elastic-buffer synchronizer's reset stuck at 1 (lane 3)
29       a copy-done flag of leg B's frame slots inverted
======== ===================================================================

With survivor 16 the status of a later frame of a burst is matched to the
wrong run: the lane's next status then matches no waiting run, and a NAK or
ACK_TIMEOUT of a later DATA frame is dropped. ``burst_frame_status`` (run
``lost_target``) NAKs or times out a later DATA frame of bursts of three to
eight frames with the ACKs held, on lanes 0 and 4, and fails on a copy of the
RTL with that fault in every queue position; a run of ``--only
bench,mutants`` on ``8ddc595`` still left survivor 16, whose fault sits in
one position of lane 3's queue only. ``burst_queue_position`` (run
``backpressure``) then puts a burst with a failed later frame at each of the
eight positions of every lane's queue, and fails on a copy with the fault in
lane 3's first position alone (``write 100: leg A status 5`` where NAK was
expected). Only its NAK of a last frame shows that fault at the ports; with a
middle frame NAKed or left to time out, only the RTL's own assertion of the
queue fires, which the mutant check does not run.

``signoff run signoff/sataran_sme.toml -j 4 --only bench,mutants --out
build/so31_mutants2`` on ``a97a2e7`` (the same RTL and draw) caught 26 of 30,
survivor 16 now caught by ``burst_queue_position``, and 16 of 20 in the
control draw. Its only failing item was the pending row of the top's mutant
score, which nothing failed under any more; the row is gone::

    PASS  bench        26 of 26 items passed, 399 s
    FAIL  mutants      2 of 3 items passed, 2406 s
            fail pending/all: nothing fails under the pending row sataran_sme:mutants:all: remove the row

Survivors 5, 11, 20 and 29 remain.
