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

Guides along the data flow
--------------------------

These runs placed the top on the checkout of the merged ``toptiming``
branch, with the abstract and timing views of that checkout's routed
partition, and compared core_clk at the slow corner in each mode, with
ideal clocks and placement parasitics. Every figure comes from
``make families-sataran_sme`` (``flow/measure/place_families.tcl``), which
reads the placed DEF with a mode's constraints and groups the failing
core_clk endpoints by register name. Seed 1 is the flow's own. Seeds 2 and 3
were placed from the same floorplan by copies of ``flow/place.tcl`` with
both ``-random_seed`` values changed, each in a folder of its own
(``BUILD_DIR``), so the flow itself still places with seed 1. func24 and
func12 differ only in the PHY and recovered clocks, so their core_clk
figures are equal in every run, and they are given once.
``runs/top_place_families.txt`` holds every family of the final runs, for
each seed (1 to 4) and mode, as the script printed them.

Causes and fixes
~~~~~~~~~~~~~~~~

The pass-through was the largest family on every seed (281 to 375 failing
endpoints, -26 to -39 ns). Its bits cross two partitions between the pins
and each stage, and the soft blockages over the side strips and the four
channels without a stage left the placer no room for repeaters there.
Repair chained BUFx2 cells up the west strip, along the north strip and
back down the stage's channel::

    pt_in[173] -> (3, 87) (8, 143) (42, 145) (98, 146) (130, 139) (136, 106)
      (142, 8) (144, 55) (137, 106) (140, 8) -> u_pass_stage0.data_out[173] (141, 17)
    16 buffers, 604 um for 141 um, slack -572 ps (seed 1)

Each of these blockages now leaves a column of a fifth of its width open
down its middle. Opened in full, the strips and channels took in 2,471 to
4,269 cells of the north strip's logic, among them the common core reset
stage, in the channel between lanes 2 and 3. With the columns about 450
cells of glue logic stand there besides the repeaters.

The supervisor stood from x = 50 to 440 um, with its eight frame queues at
the east end and its job registers beside the context port at the west end.
The frame status of lanes 0 to 3 crossed up to 435 um to the queues
(``txs_data``, -170 to -470 ps), and the job load from the queues missed by
up to 402 ps. The supervisor and the register node now have a guide each
above the staging banks, and each lane's ``txs_*`` register a guide of its
own halfway between the lane's pins and the supervisor.

The register node's ``initiator_address`` crosses from ring_clk into all
eight feeders within the 900 ps crossing bound, which no position of the
node meets for both ends of the strip (-434 ps at 142 endpoints on seed 2,
in shift as well). Each lane now copies the low 24 bits on ring_clk into a
register in its lane guide, so the crossing stays beside the feeder.

The intake's burst end was one 33-bit add of 30 to 32 logic levels, which
missed by 38 to 270 ps wherever the intake stood. It is now added in two
halves, the low one in LOCK, and an assertion compares the result with the
whole sum in DECIDE.

The command half's read register stood beside its loads, up to 280 um from
the macro (-262 to -499 ps from ``rd_out``). It now has a guide at the
macro's pins. The intake and the splitter, which use that macro and the
context port, have guides above the context SRAMs, and each lane's receive
slice stands halfway between the lane's pins and the intake. The context
port and map have guides beside the context SRAMs, and each transmit slice
at its lane's pins.

Results
~~~~~~~

Core_clk at placement, worst slack in ps, TNS in ns and failing endpoints:

================================ ====== ================================ ==============================
layout                           seed   func24 and func12                shift
================================ ====== ================================ ==============================
before (12c8573)                 1      -572, -56.9, 510                 -27, -0.0, 1
                                 2      -578, -263.8, 2,375              -434, -17.8, 89
                                 3      -520, -40.4, 457                 -104, -0.4, 8
repeater columns, guides and     1      -379, -52.1, 615                 -271, -0.3, 2
both RTL changes (65c67fc)       2      -642, -34.4, 432                 met
                                 3      -615, -45.2, 558                 -316, -0.5, 3
                                 4      -359, -48.5, 554                 -89, -0.1, 1
================================ ====== ================================ ==============================

Seed 4 was placed afterwards (``tools/place_seeds.sh``), and only for the
final layout. Over seeds 1 to 3, TNS fell on seeds 1 and 2, by 8% and 87%,
and rose by 12% on seed 3, and the median went from -56.9 to -45.2 ns. The worst slack did not improve: the median went from -572 to
-615 ps, and the failing endpoints rose on seeds 1 and 3. The goal of
-48 ps is not met in func24 or func12. In shift, where a cycle is 10 ns, the
only misses left are asynchronous paths from ``rst_core_n`` within their
900 ps bound.

The families that the changes aim at moved as follows over seeds 1 to 3, as
worst slack in ps and failing endpoints:

================================ ================================ ================================
family                           before                           after
================================ ================================ ================================
pass-through, all three stages   -520 to -578, 281 to 375         -100 to -174, 13 to 21
``txs_data`` and the job load    -170 to -470, 16 to 20           met; frame queue writes -49, 8
receive slices                   -314 to -503, 20 to 58           -22 to -33, 1
command half read register       -262 to -499, 6 to 11            met
initiator hash crossing          -27 to -434, 3 to 142            met (``txf_data_n`` -1, 1)
intake burst end                 -38 to -130, 3 to 6              met (low half -8, 2)
================================ ================================ ================================

What remains
~~~~~~~~~~~~

Every failing core_clk family of the final runs in func24 and func12 falls
in one of the groups below. Worst slack is in ps and endpoints are counted
per seed, for seeds 1, 2 and 3. ``runs/top_place_families.txt`` names each
family's worst path.

============================================= ================ ============ ===========================================
families                                      worst            endpoints    cause
============================================= ================ ============ ===========================================
legs' held words: ``xfr_held_*``,             -379, -540,      34, 53, 55   wire only. The intake and the splitter
``cmf_held_*``, and from them                 -565                          stand at the west end and leg B at the
``lane_host_address``, ``lane_byte_count``                                  east end, about 330 um apart, and each
                                                                            held word was placed at one end, at times
                                                                            leg A's at the east end. Guides halfway
                                                                            were tried and dropped (below).
target copy: ``lane_target_address``,         -365, -642,      93, 71, 62   the target word is read from the node's
``target_word``, ``target_read_index``        -175                          table at the centre through a 16-way
                                                                            select and copied into leg A's records
                                                                            at the west end, about 270 um away
receive words of the far lanes:               -178, -148,      11, 8, 12    lane 7 is 480 um from the intake, and
``u_parser.frame_*``, ``event_*``,            -615                          each half of that wire ends in a
``word_index``, ``u_rxf_slice``,                                            register; the second half also decodes
``rxf_ready``                                                               the word (2 to 7 logic levels)
fetch lookup: ``u_fetch.lookup_*``,           -304, -321,      31, 25, 45   leg A's slot tables stand about 200 um
``request_*``, ``lookup_busy``,               -599                          from the centre and the fetch 130 to
``prefetch_lane``                                                           280 um east of it, with 3 to 9 logic
                                                                            levels on the way
one-cycle staging grant:                      -379, -156,      58, 26, 16   10 to 14 logic levels of the masked
``u_arbiter.read_*``, ``grant_q``,            -215                          priority and address select, fixed at one
``priority_mask_q``, ``request_q``,                                         cycle. The arbiter's guide is full, so
``lane_occupancy``                                                          repair buffers stand outside it (446 um
                                                                            of path for 16 um).
supervisor and context port: ``peek_*``,      -324, -217,      69, 38, 134  10 to 13 logic levels of the age and
``job_old``, ``job_row``, ``state``,          -352                          timeout compares, and 150 um from the
``scan_*``, ``sram_write_row``,                                             supervisor's guide to the context port
``access_*``, frame queue writes
staging data: ``west1_data``, ``east1_data``, -282, -313,      67, 71, 54   the banks' output registers and the west
``bank_data_q``, gearbox ``word``, bank       -276                          word have no guide, and were placed up to
``wd_in``, ``ce_in``, ``addr_in``, ``we_in``                                200 um from the banks, one in a repeater
                                                                            column; the fetch writes the banks from
                                                                            150 to 220 um away
dispatcher internals: ``u_slots.*``,          -303, -180,      91, 70, 115  each dispatcher spreads over about 230 um
``u_progress.*``, ``prefetch_*``,             -302                          between its progress table and the
``cut_*``, ``sending*``, ``mode``,                                          centre, with 5 to 18 logic levels
``drop_context``, ``done_context``
feeders: ``reads_left``, ``payload_left``,    -152, -145, -85  50, 8, 16    leg A's drop and the staging broadcast
``head_upper``, ``header_index``, gearbox                                   reach the lane guides from 100 to 400 um
``epoch``, ``u_lane3/txf_data``
intake internals: ``u_burst_pending.*``,      -84, -162, -90   81, 20, 20   12 logic levels of the pending map's
``job_*``, ``state``, ``xfr_valid``                                         pick, and leg A's burst reports into the
                                                                            map
context map, merger and splitter control      -121, -45, -92   14, 10, 9    4 to 8 logic levels and the guides' repair
                                                                            buffers outside them
partition resets: ``u_lane0/core_rst_n``,     -230, met, -204  2, 0, 1      one common stage drives the eight
``lane_core_rst_n``                                                         partitions' reset flops across the strip
pass-through: ``pt_out``, stages 1 and 2      -174, -168,      13, 21, 17   wire only, over two partitions, with one
                                              -100                          repeater column between them
fetch records: ``record_*``,                  -4, -39, -33     1, 11, 2     wire from the legs' reports
``track_count``, ``outstanding``,
the transfer's ``drop_*_q``
============================================= ================ ============ ===========================================

Seed 4 fails in the same groups (worst -359 ps, in the fetch lookup), and
in one family more, the transfer's ``drop_legs_q`` by 0.2 ps.

In shift, ``lane_core_rst_n`` misses by 271 and 316 ps on seeds 1 and 3
(2 and 3 endpoints), and ``both_reset_first_n`` by 39 and 89 ps on seeds 3
and 4. In shift the reset synchronizers pass ``rst_core_n`` and
``rst_ring_n`` straight through, so these paths run from the north pins
through the synchronizers' bypass to reset flops at the west end, within
the 900 ps bound of an asynchronous input.

Changes tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~

Every row is core_clk in func24, as worst slack in ps, TNS in ns and
failing endpoints. Rows with one seed were stopped once that seed showed
the fault.

======================================== ======= ==================================== =============================================
layout                                   seeds   result                               why it was dropped
======================================== ======= ==================================== =============================================
supervisor, node, status and command     1 to 3  -500, -62.6, 643; -596, -78.1, 846;  the supervisor's families went, but the
read guides only                                 -618, -62.3, 614                     intake spread over 370 um and its job
                                                                                      registers missed by up to 402 ps
side strips and channels open in full    1       -587, -59.0, 602 and                 the pass-through families went, but 2,471 to
(without and with the port and map               -678, -253.4, 1,969                  4,269 cells of the north strip moved into the
guides)                                                                               channels, the common core reset stage among
                                                                                      them
partial blockage of 20%, soft as well    1       -400, -33.8, 470                     the placer honoured it, but OpenROAD's DEF
                                                                                      reader refuses SOFT and PARTIAL together
                                                                                      (DEFPARS-6543), so the picture, the floorplan
                                                                                      check and sign-off cannot read the layout
partial blockage of 20% alone            none    placement stopped                    the detailed placer takes it as hard and
                                                                                      fails the end caps under it (DPL-0033)
supervisor, node and status guides with  1       -1,310, -597.6, 3,657                the intake spread from x = 38 to 470 um, and
the columns and both RTL changes, intake                                              its job registers missed by 1,310 ps
left free
intake, supervisor and node together     1       -544, -117.1, 1,227                  leg A's burst reports into the intake's
above the staging banks                                                               pending map failed 345 endpoints (-38.8 ns)
core reset stages in guides at the       1, 2    -596, -41.9, 592;                    the common stage's loads failed 560
centre and beside each partition                 -605, -136.5, 1,243                  endpoints on seed 2 (context map, -65 ns)
held XFER_RDY, COMMAND and target words  1       -760, -72.1, 687                     leg A's slot tables and lookup moved east,
of each leg halfway to the leg                                                        and its lookup missed by 760 ps
======================================== ======= ==================================== =============================================

Of the dropped rows only the first has seeds 2 and 3. The first kept the
strips and channels blocked in full and the second opened them in full.
The others held them by a partial blockage that was soft as well, which
placed much as the repeater columns do but cannot be read back.

Not checked
~~~~~~~~~~~

Only placement was run, with ideal clocks and placement parasitics, and
without clock trees, routing or hold. The routing of the top was not run
from this placement, so the repeater columns' effect on the clock trunks in
the channels is not known. Seed 4 was placed for the final layout alone,
and seed 5 not at all. In the flow
constraints the bound of ``scan_en`` misses by 391 ps at seed 1 (117 ps
before), on registers that stand in the repeater columns. It is no path in
the three modes, where case analysis holds ``scan_en``. The bench passed its
12 runs on each RTL change (``lane_frame_cycles`` 266) and the four-state
check passed on RTL and netlist. The placed netlist of seed 1, placed
again from the committed scripts with the same figures, is equivalent to
the RTL (``make equiv-sataran_sme``). The floorplan check passes all but
its power sources item, which fails on the base checkout as well, because
the committed power table is older than what the floorplan writes. The
scan shift simulation was not run. The size check gives 65,743 cells (at
most 66,000).

Internal latency
~~~~~~~~~~~~~~~~

No port's behaviour and no internal latency changed. The feeders see a
write to the initiator address one ring_clk cycle later than before.

Routing floorplan, guides taken out, and reset stages for each unit
-------------------------------------------------------------------

With the routing floorplan of ``runs/sataran_sme_route.rst`` and the
data-flow guides of the section above together, global routing of the top
after the clock tree overflowed by 72,457 tracks in 10,937 gcells, nearly
all horizontal in the north strip between x = 100 and 400 um, where the
guides packed the supervisor, node, intake and splitter into the band above
the SRAMs that carries the strip's east-west wires on M6. The guides and the
repeater columns were taken out again (``b1c2f5e``, ``73f6697``). On
``73f6697`` the placed top reads -564 ps on core_clk (flow constraints,
seed 1), the five-round congestion trial ends at 774 tracks, and the full
global route after the clock tree at 0.

After the clock tree, the worst core_clk paths of an earlier routing run
(run 25) started at the top logic's single second reset stage, which drives
every top register across the die through chains of small repair buffers
(-954 ps at global routing, ``core_rst_n`` to ``u_transfer.u_fetch.drop_valid``).
A trial on a branch gave each top unit, and each lane's gearbox, feeder and
boundary slices, a first and second stage of its own, still two stages
after the synchronizer, and guided each stage towards its loads. After the
clock tree every core reset stage then met timing (worst +48 ps, against
-52 ps for the common stage measured the same way), the partition stages
went from -299 to +215 ps, and ``rst_core_n`` in shift from -309 to +90 ps.
It was not kept: once the reset was split, synthesis stopped mapping any
register to a flop with a synchronous reset (3,881 such flops became 6) and
built the resets into the logic, and the size check rose from 65,743 to
66,818 cells, over the limit of 66,000. The next attempt needs the split
reset mapped as a synchronous reset again.
