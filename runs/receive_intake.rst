Receive intake waits
====================

The late_response run on ``ea90fe9`` and ``c1e2225`` showed healthy legs
ending in XFER_RDY_TIMEOUT::

    ERROR 18001.0 ns: write 27 completion 004000044408101b: leg A status 4, allowed mask 0001

Target 5 sent its XFER_RDY 91 ns after the COMMAND of write 27, and both
legs timed out. The interface description defines status 4 as "the target
asked for no data in time", which this leg breaks. The record "Stale frames
after a context release" (section "Hang of late_response behind the drain")
traced it to the receive intake.

Cause
-----

The intake took one XFER_RDY at a time and held the job until its leg's
slot to the transfer logic was empty. The slot stays full until the
dispatcher has found a lane for the previous burst, which took 250 to 470 ns
under load and 7.8 us while the bench held the AXI reads. Meanwhile no
XFER_RDY of either leg was accepted, no frame of a context not in use was
dropped, and ends of bursts were not written back. Frames queued behind the
job also kept the drain after a release from ending.

Two faults remained once the intake stopped waiting with a job in hand, and
the fix covers both. An XFER_RDY that waits for its own leg's slot is not
accepted, so on ``95e4d5c``, which only skips such lanes, write 27 still
timed out on leg A while the reads were held. And a frame behind a waiting
XFER_RDY in the same lane waits with it. A copy that also restarted the
timeout, but had no held registers (built outside the repository, with a
monitor of the intake's jobs), ended write 27 in XFER_RDY_TIMEOUT on leg B.
Target 13's XFER_RDY for that leg queued in lane 6 behind the XFER_RDY of
write 24 (context 5), which had waited at the lane's head since 15,443.8 ns.
The slot emptied at 22,981.8 ns, and the XFER_RDY of write 27 reached the
intake only after its leg had failed (row state 6)::

    MON 22981.8 ns slot 1 taken ctx 7
    MON 23004.6 ns lane 01000000 ctx 5 leg 1 off 0 write 1 held 0 grant 1 slot 00 row_state 2
    MON 23041.7 ns lane 01000000 ctx 8 leg 1 off 0 write 0 held 1 grant 0 slot 11 row_state 6

Change
------

A job no longer waits for a slot (``95e4d5c``, ``9a07401``). It checks every
XFER_RDY with the row locked, as before, and drops it, hands it over or
parks it. It parks the XFER_RDY when the leg would accept it but the slot is
full, and then writes back only a new start tick for the leg:

* the first parked XFER_RDY of each leg moves into that leg's held
  register, which frees its lane,
* a further one stays at the head of its lane, and the lane is skipped until
  the slot empties or the next tick.

A parked XFER_RDY is tried again when its slot empties, the held one ahead
of the lanes, and at every tick, so each try restarts the leg's XFER_RDY
timeout. The lane's event is taken only when its XFER_RDY is dropped, handed
over or held, which keeps the frames of a lane in order. The drain now also
waits until both held registers are empty. Ends of bursts are no longer
written back late behind a job that waits for its slot. The interface
description (Write flow, Contexts, Leg failures) gives the wait and the
timeout restart, and the plan (Receive intake) the design.

Three assertions in the intake state the rule. An XFER_RDY at the head of a
lane, and a held XFER_RDY, must be dropped, handed over or parked within
1,024 cycles unless it is parked while its own leg's slot is full. A lane
marked waiting must still hold an XFER_RDY at its head. The arrival check in
the top now follows an XFER_RDY through its held register.

A first version that picked the held XFER_RDY through its own multiplexer in
front of the lane multiplexer came to 66,346 kit cells. One AND-OR over the
eight lanes and the two held registers brought it to 65,570.

Results
-------

Every run below uses Verilator 5.046 with ``--x-initial unique --x-assign
unique`` and starts from zeros, except the random starts
(``+verilator+rand+reset+2 +verilator+seed+N``). The copies of the bench
were built outside the repository and are not kept. In the copy of the
bench, the stale-frame phase of late_response lets the AXI reads go 2 us
after the new write is offered, or 300 ns after it is taken if that comes
first.

======================================= ==================================================================
run                                     result
======================================= ==================================================================
``3d38139``, copy of the bench,         29 writes, 29 completions, 4 errors: writes 24, 26 and 27 end in
late_response                           XFER_RDY_TIMEOUT, and register 0x09 reads 7 where 3 are expected
``95e4d5c``, sign-off bench check       25 of 26 items, lane_frame_cycles 266. late_response as on
(``so_bench``)                          ``3d38139``: write 27 in XFER_RDY_TIMEOUT, then the watchdog
``95e4d5c``, copy of the bench,         the same 4 errors as ``3d38139``
late_response
lane skipping and timeout restart       2 errors: write 27 leg B in XFER_RDY_TIMEOUT behind write 24 in
without held registers (not             lane 6, and register 0x09 reads 4
committed), copy of the bench
``9a07401``, sign-off bench check       25 of 26 items, lane_frame_cycles 266. late_response ends only
(``so_bench3``)                         at the 40,000 ns watchdog, with no leg in XFER_RDY_TIMEOUT
``9a07401``, copy of the bench,         BENCH PASS: 29 writes, 29 completions, 0 errors, at 27,512.5 ns.
late_response                           Register 0x09 reads 3, and the new write takes the released
                                        context
``9a07401``, four-state check,          both pass, 13 control outputs known through 3,000 ns of idle
RTL and netlist
``9a07401``, copy of the bench, twelve  36 of 36 pass, lane_frame_cycles 266 from each start
runs from random starts, seeds 1, 2, 3
``3d38139``, the same                   33 of 36 pass. late_response fails from every start, with
                                        writes 24 and 27 in XFER_RDY_TIMEOUT
======================================= ==================================================================

The sign-off bench check and the size check were repeated on ``22f3b45``
and on ``9876bb4``, whose RTL differs from ``9a07401`` only in comments, with
the same results (``so_bench_final``, ``so_size_final``, ``so_bench_head``,
``so_size_head``: 25 of 26 items, lane_frame_cycles 266, 65,570 kit cells).
The four-state check also passes on ``9876bb4``, RTL and netlist.

The rest of the late_response failure in the sign-off check is the bench
fault that the stale-frame record gives. The phase holds the AXI reads until
its new write is taken, but the drain cannot end while XFER_RDYs of live
writes wait for slots that wait for those reads.

Each assertion was seen to fire on a copy of ``9a07401`` broken on purpose,
in the copy of the bench's late_response, which stops at the first error:

* a job that waits for its slot before the lock, as on ``3d38139``::

    [16397.0 ns] %Error: sme_rx_intake.sv:627: Assertion failed in sme_tb.dut.u_rx_intake.unnamedblk5: XFER_RDY at the head of lane 6 waits 1,024 cycles while its leg's slot is not the cause

* a held XFER_RDY that is never tried again, run on past the first error
  (the lane's message comes in the same cycle)::

    [23954.0 ns] %Error: sme_rx_intake.sv:642: Assertion failed in sme_tb.dut.u_rx_intake.unnamedblk6: held XFER_RDY of leg 0 waits 1,024 cycles while its slot is not the cause

* a parked XFER_RDY taken out of its lane even when the held register is
  full::

    [15716.0 ns] %Error: sme_rx_intake.sv:655: Assertion failed in sme_tb.dut.u_rx_intake.unnamedblk7: lane 2 waits for a slot with no XFER_RDY at its head

The arrival check of the top was seen to fire through a held register on a
copy that parks every XFER_RDY found with its slot full, hands held ones
over unchecked, and ends the drain without waiting for the held registers.
The late XFER_RDY of context 0 was written into its lane's FIFO before the
release, and it was handed over after the drain had seen every lane empty
and the intake idle, so it was waiting in a held register when the new write
took context 0::

    [23121.0 ns] %Error: sataran_sme.sv:1089: Assertion failed in sme_tb.dut.unnamedblk5: XFER_RDY taken for context 0 arrived at 19276.7 ns, before the context was taken at 23074.1 ns

The same copy with the drain intact sent the stale burst while context 0 was
still free, which the check allows and the bench reports as "DATA for no
open write".

Synthesis of the top, with the size check of the sign-off command on
``3d38139`` and ``9a07401`` (``so_size``), which took the partition's views
from the partition build of main. ``95e4d5c`` was synthesized only.

================ ============ =========
RTL              kit cells    registers
================ ============ =========
``3d38139``      65,360       23,463
``95e4d5c``      65,305       23,471
``9a07401``      65,570       23,624
================ ============ =========

``9a07401`` is 430 cells below the limit of 66,000. The held registers and
their control add 153 registers to ``95e4d5c``.

Limits
------

A second parked XFER_RDY of a leg stays at the head of its lane, and every
frame behind it in that lane waits until the leg's slot empties. This
includes RESPONSEs, which the old intake let pass while its job waited, and
a RESPONSE timeout of another command can then expire. It also includes a
third XFER_RDY of the leg, whose timeout is not restarted. A further held
register per leg would cover one more frame, but it would cost about as much
again as the first, with 430 cells left under the limit.

With an XFER_RDY timeout of one tick, a leg can still time out between a
tick and the try that follows it. Every bench run sets two ticks or more.

While AXI reads are held, parked XFER_RDYs stay in the block, so a drain
after a release still waits for the reads.

Not done
--------

The bench was not changed, so late_response still fails the sign-off check.
The gate-level runs, mutants, equivalence and the layout were not run on
this RTL. The bench has no directed run that parks two XFER_RDYs of one leg
in one lane with a RESPONSE behind them.
