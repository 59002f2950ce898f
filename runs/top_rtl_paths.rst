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
