Bench runs from a random power-up state
=======================================

Sign-off simulates the bench with every register and variable starting from
random values. On 7bb5e81, built with Verilator 5 and
``--x-initial unique --x-assign unique``, three runs failed from such a start
that pass when everything starts from zero::

    +test=lost_target +verilator+rand+reset+2 +verilator+seed+1
    ERROR 10289.8 ns: write 69 completion 0030000477181045: leg B status 4, allowed mask 0001
    ERROR 12714.5 ns: write 60: completion 1284 cycles after the latest timeout deadline
    ERROR 13584.8 ns: target 2 write 116: transfer tag 020b, expected 030e
    30582.5 ns: 264 writes, 264 completions, 38 errors

    +test=lost_target +verilator+rand+reset+2 +verilator+seed+3
    ERROR 14478.6 ns: write 104 completion 00400004440a1068: leg A status 4, allowed mask 0001
    (57 errors)

    +test=rate12 +verilator+rand+reset+2 +verilator+seed+3
    ERROR 15982.5 ns: no frame toward the initiator carried a bit error

The cause is in the bench, not in the RTL.

Cause
-----

The PHY model drives each lane's recovered clock from ``rx_clk`` in
``tb/sme_tb_phy.sv``. The variable is declared without an initial value
(line 11), and the clock process sets it to 0 at time 0 (line 95). When the
random start leaves it at 1, that assignment is a falling edge, so the process
``always @(negedge rx_clk)`` (line 370) calls ``next_dword()`` once more at
time 0. That call advances ``align_gap``. Every ALIGN on the lane, and every
dword behind it, then goes out one rx_clk cycle earlier than from a zero
start.

The first difference inside the design is on lane 0, whose elastic buffer
drops the first ALIGN at 500.354 ns instead of 502.021 ns. Of the design's
signals that agree once the reset has ended, none differs earlier. From there the
frames reach the targets at other times, and the bench's one random generator
(``rand_gen``) is drawn in another order by the ALIGN gaps, the AXI ready and
valid draws and the reject and bit-error draws. The commands of the run stay
the same, but all later traffic differs. In rate12 no draw then happens to
put a bit error in a frame toward the initiator, and the test fails on that
check alone.

The lanes that start high, and so get the extra dword, depend on the seed:

=============== ==========================
start           lanes with the extra dword
=============== ==========================
zero            none
seed 1          0, 2, 3, 4, 5, 7
seed 2          1, 2, 3, 5
seed 3          1, 4, 5, 6
all ones        all eight
=============== ==========================

A four-state simulator sees the change from X to 0 at time 0 as a falling
edge as well, so it makes the extra call on every lane.

How it was shown
----------------

Each check below used two bench copies kept outside the repository, with the
RTL of 7bb5e81 unchanged. Copy B skips the call of ``next_dword()`` at
time 0. Copy C declares ``rx_clk`` with an initial value of 0 and makes the
extra call at time 0 only on the lanes that a plusarg names.

========================================== ============================================
runs                                       result
========================================== ============================================
twelve bench runs, committed bench, zero   all pass, lane_frame_cycles 266 (workload
start                                      and rate12), logs equal to copy B's
the same, seeds 1, 2 and 3 and all ones    seed 1: lost_target fails (38 errors).
                                           Seed 3: lost_target (57) and rate12 (1)
                                           fail. Seed 2 and all ones pass
twelve bench runs, copy B, zero start,     all 60 pass, and each of the 48 logs from a
seeds 1 to 3 and all ones                  random start equals the zero-start log line
                                           for line, apart from the wall time
copy C from a zero start, extra dword on   lost_target fails with the same 38 and 57
the lanes of seed 1, and of seed 3         errors, and rate12 of seed 3 with the same
                                           error. The logs equal those of the random
                                           starts with the committed bench
copy C from seed 1, no extra dword         lost_target log equals the zero start
========================================== ============================================

So the random start changes no behaviour of the RTL in any of the twelve
runs. The RTL does hold registers without a reset (pipeline and data
registers, the Gray FIFO pointers that the reset handshake clears), but none
of them changes a result of these runs.

The bench needs ``rx_clk`` declared with its initial value
(``output logic rx_clk = 0``), which is set before any process starts and
makes no edge. Copy C, which does that, reproduced the zero-start run from
seed 1. The bench has not been changed here.

What remains open
-----------------

The failing lost_target runs show a real failure, which a zero start reaches
as well. Copy C shows that a one-dword shift of the ALIGN phase on some lanes
is enough to bring it out. Two things happen in seed 1.

Healthy legs time out because XFER_RDYs wait in the design. The receive intake
takes one XFER_RDY at a time, and a job holds the intake until its own leg's
slot to the transfer logic is empty, which took 250 to 470 ns per job here.
XFER_RDYs of the other leg wait behind it. Target 14 sent the XFER_RDY of
context 0x18 (leg B) on lane 4 at 8,048.8 ns. Lane 4 checked it and passed it
on at 8,079 ns, and the intake had still not taken it when the leg timed out
at 10,290 ns. The interface description (Leg failures) counts only accepted
XFER_RDYs, so these timeouts keep to its wording. The bench, however,
allows only GOOD for these legs at a 2-tick timeout.

A stale XFER_RDY is taken for a later command. Target 1 sent an XFER_RDY of
context 7 (transfer tag 020b) at 10,614 ns. Its write failed with
XFER_RDY_TIMEOUT at 12,400 ns, the firmware released the context, and write
116 took context 7 at 12,593 ns. The intake then handed the queued XFER_RDY
to the transfer logic for write 116 at 13,011 ns, before target 2 had sent
its own (13,833 ns), and target 2 got a DATA frame with target 1's transfer
tag and length::

    ERROR 13584.8 ns: target 2 write 116: transfer tag 020b, expected 030e
    ERROR 13584.8 ns: target 2 write 116: DATA at 0 has 108 bytes, expected 332

The interface description (Contexts) says that such frames are dropped and
can never be taken for a later command in the same context. This is an RTL
fault, and it has not been fixed here.

Not run: the gate-level netlists, and other seeds of the bench's own
``+seed``.
