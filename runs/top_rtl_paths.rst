Top core_clk paths cut in the RTL
=================================

These runs placed the top after each RTL change to the transfer logic and
compared core_clk slack at the slow corner, with ideal clocks and placement
parasitics, from the flow constraints. Each run synthesized and placed the
partition and the top from one checkout. From the second change on, the
checkout also carries a change of the partition's rate mux made meanwhile,
which leaves the top's core_clk logic as it was. The bench was built with
Verilator 5 and run on every change.

Fetch lookup and drop
---------------------

On the checkout before these changes the worst paths ended at the fetch's
request registers::

    Endpoint: u_transfer.u_fetch.request_chunk[5]$_DFFE_PP_/D  required 885  arrival 2270
    -1384.16 (VIOLATED)

They started at the drop register of the transfer logic, compared the drop
with every slot of a leg, formed the slot table's lookup valid, chose a leg
in the fetch and loaded the request, with about 15 logic levels and 20 wire
buffers. A second family ran from the fetch's commit back through the slot
tables' entry, scan and lookup registers, which made one cycle of a round
trip between the dispatchers and the fetch.

The fetch now registers each leg's lookup, detach, copy-pending and COMMAND
inputs, and answers with registered done, blocked and entry. It commits a
lookup only if the lookup was still offered in the cycle before, and a
dispatcher withdraws a prefetch lookup in the cycle its context is dropped,
as it already did for a slot lookup. A lookup of a dropped context is
therefore never committed after the drop, and an entry made before the drop
is marked dead by it. Each dispatcher and the fetch register the drop once
more beside themselves. Each slot table registers the entry state of every
copying slot, and the staging arbiter registers each slot's address, last
flag and epoch in the same cycle as its request. The credit masks a granted
lane for three cycles, so the registered address is current at every grant,
which an assertion in the arbiter checks.

Target addresses, XFER_RDY words and staging reads
--------------------------------------------------

With the lookup registered, the worst paths ran from the target table
through a 16-way select into the lane records (-698 ps), from the context
port's grant into the load enables of the intake's XFER_RDY words (-734 ps),
and from one bank select register through the 256-bit staging read select
(-745 ps). Each dispatcher now looks up the addresses of its held targets a
cycle ahead into registers. A job is taken no earlier than the cycle after
its words are held, because the lane choice is registered, so the looked-up
address is always current. The intake loads its XFER_RDY words while the
leg's slot is empty and lets the grant drive only the valid. Each staging
bank registers its read data as zero unless it was read, and the broadcast
ORs the four banks.

Changes tried and dropped
-------------------------

A second register on each side of the lookup interface, with the fetch's
drop a cycle later still, a quiet time after a withdrawn lookup and two more
wait states in the lookup engine, passed the bench. Placement put the new
registers of the dispatcher side beside the fetch, so the dispatcher's own
selects failed instead (-380 ps at ``lookup_chunk``). A second receive slice
and a second frame status register per lane, and the held burst's last chunk
worked out a cycle ahead, fared the same way, because each new register
went to the far end of its wire. Both runs also moved unrelated paths, such as the
pass-through stages, by about 200 ps. A register on the gearbox's pop and
copy report returned each lane's credit a cycle later and raised the
workload's ``lane_frame_cycles`` from 267 to 273, over the limit of 268, so
the copy loop of each lane has less than one cycle a word of margin. None of
these changes was kept.

Results
-------

=============================================== ========== ========== =========== =========
layout                                          core_clk   TNS (ns)   failing     bench
                                                (ps)                  endpoints   runs
=============================================== ========== ========== =========== =========
before the changes                              -1,388     -1,808     5,926       11 of 12
lookup, entry state, drop and arbiter inputs    -756       -1,022     3,659       12 of 12
registered
target lookup ahead, intake load, staging OR    -523       -84        1,066       12 of 12
second register each side of the lookup         -683       -634       3,200       12 of 12
(dropped)
and a second receive and status stage, last     -633       -622       3,216       12 of 12
chunk ahead (dropped)
and the gearbox pop registered (dropped)        -541       not        not         10 of 12
                                                           measured   measured
=============================================== ========== ========== =========== =========

Before the changes the bench fails ``resets``, which signoff/pending lists
with its cause in the partition. That run passes or fails with small changes
of timing, and it passed in every kept row. The gearbox row fails
``workload`` on its figure, and ``resets``.

What remains
------------

After the kept changes the worst families are::

    g_boundary[7].u_rxf_slice.out_data[16]   -523   u_lane7/rxf_data[16] to the slice, wire only
    u_pass_stage1.data_out[]                  -414   pass-through stage to stage, wire only
    txs_data[11]                              -413   u_lane0/txs_data[11] to the top register
    u_transfer.u_fetch.lookup_valid_q[0]      -365   slot table of leg A to the fetch
    u_transfer.u_arbiter.lane_occupancy[1]    -278   lane 0 feeder and gearbox to the credit count
    u_transfer.g_leg[1].u_dispatch.last_chunk -271   held XFER_RDY to the burst end adder

Most of the remaining delay is wire between registers. Each unit of the top
is spread over up to 500 um of the north strip (the slot table of leg A from
x = 7 to 502 um), the register of a pipeline stage is often placed at one
end of its wire, and repair drives long wires with chains of small buffers
at about 2 ps a micron. A 952 ps cycle then reaches about 400 um, less than
the distance from the context port to the fetch. The boundary registers of
the lanes and the transfer units need placement guides that keep each
register beside the logic on its side before a further RTL stage can help.

Internal latency
----------------

No port's behaviour changed. These internal latencies did:

=========================================== ==================== ===================
signal                                      before               after
=========================================== ==================== ===================
drop, row write to the dispatchers and      one cycle            two cycles
fetch
lookup offer to the fetch's commit          same cycle           one cycle later
fetch answer to the dispatcher              same cycle           one cycle later
detach, copy pending and COMMAND to the     same cycle           one cycle later
fetch
staging entry ready to a copying slot's     same cycle           two cycles later
request
=========================================== ==================== ===================

Not checked
-----------

Only placement was run, with one seed, and no clock tree, routing or hold.
The rows compare single placements, and a change in one unit moved paths
in others by up to 200 ps, so a difference of that size between rows is not
significant. The partition's own misses are unchanged.

Target copy and feeder fields
-----------------------------

These runs placed the top on the checkout that keeps one dead-leg bit for
each context, with the abstract and timing views of the routed partition
and the flow of run 14. Every figure below was read from the placed
database again, with placement parasitics at the slow corner, and counts
only core_clk endpoints. A small change of the netlist moved unrelated
paths by several hundred picoseconds, so the checkout before the changes
and the final RTL were each placed with seeds 1 to 5 (seed 1 is the flow's
own). The earlier sections of this record rest on one seed each. The last
placement was made on a later checkout, which queues every late row that
the supervisor's scan finds and answers every BREAK.

On seed 1 before the changes, the worst families were::

    -650.4  278  u_transfer.g_leg[].u_dispatch.lane_target_address[]
    -483.7  226  u_pass_stage0.data_out[]
    -471.6   12  txs_data[]
    -418.2    1  u_supervisor.job_leg
    -301.5    3  u_splitter.command_read_data[]
    -262.0    1  u_transfer.u_fetch.lookup_valid_q[]
    -202.1   20  u_transfer.u_arbiter.lane_occupancy[]

Causes and fixes
~~~~~~~~~~~~~~~~

Each dispatcher chose a lane with a pending target copy (COMMAND lanes
first), looked up its target number and read the 16-entry table of the
ring node into the lane record in one cycle. The table stands with the ring
node east of centre, about 370 um from leg A's records, so the path crossed
the strip with 12 gates and 20 buffers. The copy now takes three registered
steps: choose the lane, read the table word into a register of the leg, and
load the lane record. COMMAND lanes are still chosen first. A lane starts
no frame until its copy is chosen, and its feeder reads the address from
the second cycle after its start, by which time the copy has landed. The
placements below held the frame start until the copy had landed, which
delays a COMMAND frame by two more cycles and leaves the paths alike.

The supervisor chose a lane in IDLE and popped that lane's frame queue
straight into the job registers in TAKE. Placement puts the eight queues
(960 cells) east of centre above lanes 5 and 6, and the job registers beside
the context port at the west end, so the pop and the job load spanned about
370 um. The placements of the final RTL below also popped each frame into an
offer register beside the queues and passed it on to a hand-off register,
from which the job took it. That change was dropped afterwards (see Changes
tried and dropped), and the supervisor is unchanged.

The feeder's payload steps and its frame buffer reads followed the
dispatcher's ``send_command`` and ``send_length``, which are decoded from
the lane's mode and slot fields. The frame buffer read decides the gearbox
write, and with it the lane's credit at the staging arbiter, so the credit
path started in the dispatcher. The feeder now holds the frame kind from
the start of the frame and counts the payload down from its length.

The prefetch lookup that a dispatcher offers to fetch came from two 14-bit
compares of the lane's pointers (the burst end, and two chunks past the last
cut). The window is now a flag, registered from the compares of the
pointers' next values. A take clears it, because the lane asks for no
prefetch before its first cut, and this keeps the held XFER_RDY out of the
compare.

Results
~~~~~~~

"Cells" is the size check's count of the synthesized top, buffers and ties
aside, where it was run (at most 66,000), and otherwise the synthesized
count with buffers. The rows of the final RTL include the supervisor's
hand-off.

=============================== ====== ========== =========== =========== ========
layout                          seed   core_clk   TNS (ns)    failing     cells
                                       (ps)                   endpoints
=============================== ====== ========== =========== =========== ========
before the changes              1      -650       -163.2      790         64,291
                                2      -720       -347.3      2,635
                                3      -492       -123.1      935
                                4      -1,238     -172.1      989
                                5      -959       -442.9      2,583
target copy, single offer and a 1      -646       -69.6       465         65,978
second status register
final RTL                       1      -606       -40.4       345         64,787
                                2      -398       -30.2       306
                                3      -587       -238.3      1,886
                                4      -646       -120.9      1,560
                                5      -473       -139.7      1,466
later checkout, before the      1      -599       -122.2      939         64,253
changes
final RTL without the hand-off, 1      -425       -39.0       379         64,987
on the later checkout
=============================== ====== ========== =========== =========== ========

The families that the changes aim at moved as follows over seeds 1 to 5,
as worst slack in ps and failing endpoints:

====================== ================================ ================================
family                 before                           final RTL
====================== ================================ ================================
dispatchers, all       305 to 727 endpoints,            14 to 444 endpoints,
                       -72 to -239 ns                   -0.7 to -39 ns
target copy            -399 to -959, 256 to 408         0 to -435, 0 to 94
supervisor job         -62 to -1,238, 7 to 79           -20 to -587, 5 to 30
lane credit            -202 to -423, 18 to 85           -48 to -251, 9 to 38
prefetch lookup        -144 to -398, 1                  -89 to -314, 4 to 8
====================== ================================ ================================

The worst slack and TNS improved on four seeds of five, and the failing
endpoints fell on three. The median worst slack went from -720 to -587 ps
and the median TNS from -172 to -121 ns, while the median count of failing
endpoints rose from 989 to 1,466. Seed 3 of the final RTL, and seeds
2 and 5 before, spread the strip further (fetch centred near x = 465 um and
the context port near x = 35 um, against 435 and 60 um), which lengthens
every path between the west and east ends, the rx intake's registers toward
leg B among them. The goal of -48 ps is not met.

What remains
~~~~~~~~~~~~

Worst slack over the five placements of the final RTL:

=========================================== ========= ==========================================
family                                      worst     cause
                                            (ps)
=========================================== ========= ==========================================
``txs_data``, ``txs_valid``                 -646      wire only from each partition to a top
                                                      register that stands beside the
                                                      supervisor's queues, east of centre
``u_supervisor`` job                        -587      the queues' pop and the job registers
                                                      stand 370 um apart, and the hand-off
                                                      register tried was placed at one end
``u_pass_stage0/1/2``, ``pt_out``           -581      wire only from the west pins through the
                                                      three fenced stages, repaired with chains
                                                      of BUFx2 at up to 215 ps slew, in a path
                                                      whose three stages are fixed
``u_rx_intake``                             -470      the intake's burst map, and its registers
                                                      toward leg B (``job_offset`` to
                                                      ``xfr_offset``, about 400 um)
``g_boundary[].u_rxf_slice``                -464      wire only from the partitions' ``rxf_*``
                                                      to slices that placement pulls toward the
                                                      intake's receive parsers (run 9)
``u_splitter.command_read_data``            -461      the command half's read register stands
                                                      up to 290 um from its macro
``u_dispatch`` target copy                  -435      the table read and the copy into leg A's
                                                      records cross about 370 um, and the
                                                      registers between them are not placed
                                                      evenly
``u_dispatch`` of leg B, ``cmf_held``       -427      the splitter's COMMAND handshake crosses
                                                      from the west end to leg B
``u_staging``                               -376      the OR of the four banks feeds both
                                                      broadcast sides and is placed toward one
                                                      of them, and fetch's write reaches the
                                                      banks from east of centre
``u_feeder``, ``u_arbiter``, ``u_gearbox``  -375      lane credit and the broadcast tags of the
                                                      west side, which the staging guides leave
                                                      free
``u_slots``, ``u_fetch``                    -360      leg A's slot table and fetch stand about
                                                      400 um apart by the floorplan, and the
                                                      lookup's commit logic follows the wire
``lane_core_rst_n``                         -182      one common reset stage drives the eight
                                                      partition reset flops across the strip
=========================================== ========= ==========================================

Most of these need the register of each stage held where its wire is split,
as the guides of the staging read broadcast do, rather than another RTL
stage, as the second status register under Changes tried and dropped
shows.

Internal latency
~~~~~~~~~~~~~~~~

No port's behaviour changed.

=========================================== ==================== ===================
signal                                      before               after
=========================================== ==================== ===================
target address in the lane record, after    second cycle         fourth cycle
the take
earliest COMMAND frame start after its      first cycle          second cycle
take
=========================================== ==================== ===================

Changes tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~

The supervisor's offer and hand-off registers passed every bench run on
the checkout before the changes. On the later checkout that queues every
late row found by the scan, the ``lost_target`` run (2-tick timeouts, 48
writes outstanding) failed on all five bench seeds with false XFER_RDY and
RESPONSE timeouts, also with timeout jobs held while a frame status was on
its way. That checkout alone fails the run on bench seeds 2 and 3 (5 and 8
errors), so the run is close to its limits, and the two cycles that the
hand-off adds to each frame status are enough to push it over. The hand-off
was dropped. Holding a frame until its target copy had landed failed the
run on four seeds of five (1 to 46 errors), and holding it only until the
copy is chosen fails it on seed 2 alone, as the checkout does.

A second register of every lane's frame status at the supervisor's input
(104 flops) was placed beside the queues together with the first, so lane 0
still missed by 499 ps. In the same run, with a single offer register and
no hand-off, the job missed by 646 ps.

Ending the core reset beside every unit, with one second stage for each
unit, each transfer group and each lane boundary, grew the synthesized top
by 1,436 cells, to 66,584 in the size check, over the 66,000 allowed. That
placement's worst path moved into the intake (-866 ps).

Holding the table select one-hot (16 flops a leg) put those flops among the
table's registers, and the miss moved to the choice of the lane (-314 ps,
126 endpoints), for 222 more cells.

A prefetch window compared a cycle after the pointers, with the lane held
off for the cycle after each move, gave -167 to -236 ns over 1,823 to 2,268
endpoints on each of seeds 1 to 4 (worst -519 to -670 ps). A window that
also compared the next values of a take put the held XFER_RDY offset into
the path (-303 ps).

The last two rows place the later checkout, which also changed the top's
reset stages, before and after the changes, both with seed 1. The target
copy went from -303 ps at 324 endpoints to none failing, and the lane credit
from -599 ps at 30 endpoints to -170 ps at 4. The worst paths left are the
``txs_data`` boundary registers (-425 ps), the command half's read register
(-354 ps) and the ``rxf_*`` slices (-328 ps).

Bench
~~~~~

On the checkout before the changes, every change ran all 12 bench runs.
Eleven passed, and ``rejects`` failed as on that checkout, on the lane's
BREAK answer. The final RTL on the later checkout passes all 12 runs, and
the sign-off bench check passed its 26 items. The workload gives
``lane_frame_cycles`` 266 throughout.

Not checked
~~~~~~~~~~~

Only placement was run, without clock tree, routing or hold. The
intermediate and dropped rows rest on seed 1 alone. SRAM timing rests on
typical-only views, so the figures of the command half and staging paths
are estimates. No equivalence, scan shift or four-state run was made on the
new RTL.
