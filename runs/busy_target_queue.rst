Bursts for free lanes behind many waiting bursts
================================================

Case
----

``busy_target_queue`` (bench, on the ``single_lane`` run line since
``8e4bb9e``) takes a 32 KiB write and 150 writes of 1 KiB to targets 0 and 4.
Those targets hold their XFER_RDYs until every COMMAND frame has arrived and
then ask for each write whole, in command order, on lanes 0 and 4. While the
32 KiB write sends, a 4 KiB write to targets 1 and 5 is offered, and 11 us
later a second one, as lanes 0 and 4 go on to the 1 KiB writes. Each late
write must send its first DATA frame on each leg within 3 us of that leg's
XFER_RDY, before the 1 KiB writes have all completed, and all 153 writes must
complete within 200 us of the case's start.

Fault
-----

On ``a2b3f86`` the second late write's first DATA frames came 130.5 and
129.7 us after its XFER_RDYs on seed 1 and 128.8 us on seed 2, with 15 and 16
of the 1 KiB writes still open, and lanes 1 and 5 idle meanwhile. Two causes
in the leg's dispatcher and the intake's map of parked bursts:

* A burst in the leg's slot for the busy target went back to the map only
  after the held burst had counted 64 cycles, and the count started again at
  each such return, so every burst of the busy target that the map's turn
  reached held the slot for 64 cycles.
* When the busy lane took the held burst, the map's turn restarted just after
  it, among the busy target's bursts, so the turn reached the burst for the
  free lanes only once nearly all of those ahead of it had been sent.

Mend (``8e4bb9e``)
------------------

* The map offers a newly accepted burst next, unless the held burst of its
  leg waits for the same target. A held burst that waited and goes back for
  another is offered again first.
* A restart after a waiting burst is taken offers the bursts after it and then
  returns the turn to where it stood. An offer that comes while another waits
  follows it.
* The held burst's 64-cycle wait counts from its first stall and is no longer
  started again, so bursts behind it for its target go back at once after
  that. A COMMAND frame goes back to the map as soon as its lane is found busy
  while another lane of the leg is free.

Results on ``8e4bb9e`` (``+test=single_lane,busy_target_bursts,busy_target_queue``
and ``+test=single_lane,busy_target_queue``, seeds 1 to 4): the late writes'
first DATA frames came 1.02 to 1.26 us after their XFER_RDYs, and all 153
writes completed within the case's bound. The twelve run lines passed on seeds 1 and
2. An intermediate form that let the 32 KiB write's held burst give way
without offering it again first let the two legs take the 1 KiB writes in
different orders (leg A from write 67, leg B from write 1), and the case
missed its 200 us bound with up to 82 writes open.

Size
----

The map's offers cost logic cells: over seven synthesis draws of ``8e4bb9e``
at high effort (seeds 0 and 4 to 9) the top came to 66,295 to 66,617 logic
cells, against the size limit of 66,000. The same draws of ``a2b3f86`` gave
65,621 (seed 2), 65,763 (seed 1) and 65,934 (seed 0). Counted by the fan-in
cones of the registers (seed 1 of both), the two maps grew by 261 cells; the
rest moved between other blocks with the draw. Forms tried without a gain beyond the draw: offers kept
as the entry before (a decrement in place of the inclusive flag), offers
taken from registers, the set and clear decoded by group and entry, and the
goals ``area`` and ``-more_forms``. A form without the offer queue gave 66,273
at seed 0 (66,534 with it), but the case alone then missed its 200 us bound
with 40 writes open. A netlist that allowed the kit's ``xp`` cells (all but the
inverters) held 65,166 logic cells but placed at -867 ps of core_clk setup,
against -404 ps for the same RTL without them; those cells stay barred. The
top is built from seed 6 (``e42e5c7``), 66,295 logic cells, and the size
check is open.

Layout (run 65)
---------------

Run 65 lays out the top from draw 6 of ``8e4bb9e`` (``e42e5c7``) with the
partition of run 54, unchanged. Two flow changes came with it:

* The tree stage hangs each clock branch that clocks pass-through registers
  alone, and whose registers arrive more than 15 ps off the mean of the
  top's registers, on the tree net within 60 um whose arrival centres it on
  the mean, splitting a branch too wide for that (``587db79``,
  ``flow/sataran_sme/pass_clock.tcl``). On run 64 the tree had left the
  second and third stages up to 97 ps after the mean. On the tree of run 65
  it moved 23 branches in three rounds; by the stage's estimate the top's
  registers then arrived 517.1 to 580.9 ps against a mean of 541.7 ps.
* The sizing of the routed-design repair may take SLVT cells (``42d09de``).
  It took 35 (0.02% of the cells).

Figures by the flow's timing (func24, SS):

=============================================== ==================================
stage                                           figure
=============================================== ==================================
placement, core_clk (flow constraints)          -392.5 ps (run 64: -551 ps)
tree stage, path families (placement RC)        -90.2 ps, 15 endpoints, TNS -0.5 ns
global route                                    overflow 2 tracks in 2 gcells
detailed route                                  0 router violations
routed, extracted, before the repair            -301.6 ps
after the routed-design repair                  -120.3 ps, TNS -3.5 ns (run 64: -133.5)
hold after the repair                           +19.5 ps SS, +14.9 ps FF
=============================================== ==================================

The repair delayed the clock of 140 registers and clock gates and moved
that of 3 to earlier tree nets. The worst paths after it start at lane 3's
transmit slice (``g_boundary[3].u_txf_slice.skid_valid``) and run through
the feeder's ready, pop and read issue to its read count (``reads_left``),
about 1.1 ns of data path with three repeaters on the wire between the
slice and the feeder; others run from the staging arbiter's grant to its
read address and from the splitter's COMMAND valid to leg 1's COMMAND clock
gate.

On the final wires (the flow's extraction, SS) the first pass-through
stage's registers arrived 536.9 to 585.5 ps against a mean of 533.8 ps, 51.7
ps late at most, the second 534.5 to 559.9 ps and the third 524.1 to 545.4
ps. A round of the same balance on extracted wires inside the routed-design
repair (``05349d9``) moved seven branches, but the routing of the moved
nets left 21 shorts on M6 in one strip (x 374 to 380 um, y 162 to 182 um)
after the power grid's routing, and extraction refused the layout. A
detailed route on that database left 19 of them, and routing the 25 nets
that they named again from new guides left 38. The round was taken out
(``81a9457``); run 65 is built by the flow of ``81a9457``, that of ``42d09de``.

Open: late bursts that still wait
---------------------------------

A run of the mutant check alone on ``8e4bb9e`` caught 25 of 30, and one
survivor (8) changes the compare by which the map offers a new burst's own
entry, so that the burst is found by the map's round instead. The case
``busy_target_contexts`` (``c262ebb``) was written for it: ten late writes
of 2 KiB to free targets, one after another, on contexts 151 to 160, while
130 to 146 bursts wait for lanes 0 and 4. It catches the survivor at bench
seeds 1 and 2 (six late bursts up to 4.85 us), and passes on the design at
those seeds (1.07 to 1.13 us), but on the design at seed 3 the write on
context 155 sent its first DATA on leg A 4.35 us after its XFER_RDY, and at
seed 4 the write on context 156 3.45 us after it. The fault is open; its
cause is not traced. The map queues one offer behind the one it makes, and
an offer lost to a later one waits for the round, which would give such a
wait. The case runs in ``make open-faults`` at seed 3.
