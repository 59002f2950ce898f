Stale status after a receive reset
==================================

The interface description (Resets) has a lane receive reset report every
frame that the lane holds ABORTED on ``txs_*``, and (Partition core side)
report each frame taken exactly once, in order. A lane that had just taken a
permanent OPEN_REJECT broke the second rule when its receive reset fell in a
window of about one lane_clk cycle. ``tb/lane_reject_reset_tb.sv`` shows it
on the partition alone, and it stood in ``signoff/pending`` as
``stale_status``.

You run the testbench in the simulator with the files of ``design.json``,
the cell models ``tb/cells/sme_sim_cells.sv`` and the testbench, with
``lane_reject_reset_tb`` as the top, at 1 ns/1 ps. On ``6ab1637``, whose lane
RTL is the frozen one, it fails::

    ERROR 39617.0 ns: frame 16 reported 3 before its OPEN was answered
    ERROR 42071.3 ns: frame 17 reported 3 before its OPEN was answered
    ERROR 44527.4 ns: frame 18 reported 3 before its OPEN was answered
    ERROR 46983.6 ns: frame 19 reported 3 before its OPEN was answered
    80845.8 ns: 32 frames, 32 statuses, 4 errors

Cause
-----

The receive reset closes the lane side of the three core-side FIFOs through
``lane_fifo_rst_n`` (``receive_up`` low). The connection control sees the
loss as ``flush``, which is made from the FIFOs' registered active flags and
so rises one lane_clk cycle later. A probe of the partition showed that in
trials 15 to 18 (reset 6.0 to 7.2 ns after the reject) the OPEN_REJECT was
decoded in exactly that cycle. In OPEN_WAIT the connection control set
``fail_pending`` with REJECT_PERMANENT and went to DROP. On the next edge
``flush`` held ``status_valid`` low, and the core side reported the frame
ABORTED from its pending queue, as it should.

``fail_pending`` was cleared only when its status was written into the
status FIFO (``rtl/sme_lane_connection.sv``, the clear ahead of the state
case). It outlived the flush, so the lane sent REJECT_PERMANENT once the
FIFOs were up again. The core side held it until the next frame was taken and
reported it for that frame, whose OPEN had not yet gone out. The frame of
trial 19 took the stale status of trial 18, and its own status, written in
the cycle after ``lane_fifo_rst_n`` fell, was cleared with the FIFO. The
ACK/NAK table, the lane's other store of frame statuses, is already cleared
on ``flush``.

Fix
---

``flush`` now clears ``fail_pending`` as well (``7ca975c``). A flush always
means that the core side reports every queued frame ABORTED or, for a core
reset, drops it, so the failed frame needs no status from the lane. The
change adds one OR term to the register's input. ``flush`` is already in
that cone through the OPEN_WAIT branch, so no path gets longer. Nothing was
synthesized for this record.

Results
-------

======================================== ====================== ===============================
check                                    ``6ab1637``            ``7ca975c``
======================================== ====================== ===============================
``tb/lane_reject_reset_tb.sv``           fails, 4 errors        passes, 32 statuses, 0 errors
top bench check, twelve runs             not rerun              pass, lane_frame_cycles 266
partition bench check, twelve runs       not rerun              pass, lane_frame_cycles 266
``make bench``, four-state simulator     not rerun              12 passed, lane_frame_cycles 266
partition mutant check, all              not rerun              25 of 30 caught (83.3 %)
partition mutant check, control draw     not rerun              14 of 20 caught (70 %)
======================================== ====================== ===============================

After the fix only frames 16 to 19 change, each from status 3 to 5. Frames
23 to 31 still end REJECT_PERMANENT, because there the status crosses before
the reset takes hold. With the change undone, the testbench fails again with
the four lines above.

The bench checks are ``signoff run signoff/sataran_sme.toml --only
lock,bench`` (``so_bench``) and ``signoff run signoff/sme_lane.toml --only
bench`` (``so_bench_lane``). The mutant check misses its limit of 85 % by
one mutant, with the same five survivors as the run recorded in
``signoff/pending``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    survivor 2 (all): rtl/sme_lane_core.sv:136: u_core.pending_nonempty stuck at 1 in 'held_valid && pending_nonempty'

Mutant 2 lets the core side take a status with no queued descriptor. On the
fixed RTL no such status is left. A copy with mutant 2, outside the
repository, passes ``tb/lane_reject_reset_tb.sv`` too, so by reading of the
RTL mutant 2 now changes nothing at the ports.

Not checked
-----------

The testbench was run only in the four-state simulator, not in Verilator.
A core reset that falls on the same cycle as a permanent OPEN_REJECT goes
through the same ``flush`` and is covered by reasoning only. In trials 19 to
22 the status is still written into the status FIFO in the cycle after its
write side has entered reset, because ``wr_active`` is registered, and the
FIFO then discards it. That write was left as it is. If its pointer crossed a
cycle ahead of the stop, the core side would report the frame's own
REJECT_PERMANENT, still once and in order. Nothing was synthesized or laid
out, and the coverage and gate-level checks were not run.
