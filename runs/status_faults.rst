Lost and stale lane statuses, a fresh burst's place, and the count of second reads
==================================================================================

Four RTL faults of the top, each with a bench case that fails on the RTL of
``8e4bb9e`` and passes on the mended RTL. The figures below are from the
simulator at the specification's clocks, bench seed 1 unless stated.

Lost statuses
-------------

``status_flood`` offers 200 writes of 4 bytes back to back, leg A to targets 0
to 3 and leg B to 4 to 7 in turn, so COMMAND frames go out on all eight lanes.
Every target ACKs each COMMAND frame and never sends an XFER_RDY, and the
XFER_RDY timeout is one tick. A second set sends 249 writes to targets 2 and 6
and 3 and 7 (four lanes). ``nak_flood`` sends the 200 writes to targets that
NAK every COMMAND frame.

The leg supervisor queued each COMMAND ACK and each failure of a lane in an
eight-entry queue that took statuses without back-pressure and dropped a push
while full, and its one job machine takes at least six cycles a status. On
``8e4bb9e`` the supervisor's assertion fired 83 times, 83 of the 200 writes had
no completion four ticks after their COMMAND frames were answered, 167 of the
249 of the second set, and in ``nak_flood`` 83 of 200.

Mend (``23f568f``, ``6953593``, ``cb37ac8``, ``012f60b``):

* Each lane's status queue (``sme_status_queue``) keeps one entry for each
  run, the frames of one kind and context that the lane's feeder starts one
  after another. A run reports only its first failure or its COMMAND frame's
  ACK, which is all that a leg acts on. The feeder starts a frame only while
  its lane's queue has room for a new run, so no status can be lost. A DATA
  burst is one run, so the DATA frames in flight are not limited, while a
  lane has at most eight COMMAND frames awaiting their status. The statuses
  are counted against the runs in the order the lane took them, and a status
  of the run after the one being reported ends that one early, because a
  receive reset that meets a frame's start can drop the frame without a
  status (``rtl/sme_lane_core.sv``, the discard flag).
* A queued ACK keeps three bits of the tick at which it arrived, and starts
  its leg's timeout from that tick.
* Timeouts go ahead of frame statuses, seven to one while both wait, and the
  scan goes on while timeout candidates wait, each peek on its way holding a
  place in the candidate queue. A lost lane's aborted job goes to the
  supervisor directly instead of into lane 0's or 4's status stream.

With the queues alone the second set completed up to 1,389 cycles past the
case's bound of four ticks after the COMMAND ACKs, because queued ACKs
started their timeouts only when their jobs ran and the timeouts waited behind
the statuses. With three timeouts to each status it came to 3,966 cycles, and
with seven to 3,017 to 3,322 cycles.

========================================= ================== ==================
``status_flood``, slowest completion      200 writes         249 writes
after the COMMAND ACKs (core_clk cycles)  (eight lanes)      (four lanes)
========================================= ================== ==================
``8e4bb9e``                               83 never complete  167 never complete
``012f60b``, seeds 1 to 3                 2,687 to 2,702     3,017 to 3,035
``890f8bb`` (feeder register), seed 1     2,804              3,322
========================================= ================== ==================

The timeout rule (Leg failures) allows up to three ticks (3,072 cycles) from
the report of the ACK to the timeout for a one-tick register; the last
completion of the four-lane set on ``890f8bb`` came 3,322 cycles after the ACK
on the link, so under this flood a timeout can be up to about a quarter of a
tick late. The case's bound is four ticks.

Late status of an ended write
-----------------------------

``late_ack_timeout``: write X ends leg A at once with CHECK CONDITION, and its
leg B's last DATA frame gets neither ACK nor NAK while its target sends the
RESPONSE. Write Y then takes X's context, and its leg B gets an XFER_RDY on
another lane before the lane of X's frame reports it ACK_TIMEOUT. A second
part lets a held NAK go instead. On ``8e4bb9e``::

  ERROR 7989.8 ns: write 1 completion 0040000303001001: leg B status 3, allowed mask 0001
  ERROR 7992.5 ns: write 1: data sent on legs A 1, B 0
  ERROR 8192.5 ns: register 06 is 000100ff after write 1 completed, so context 0 was not freed

A status carried only its code, the COMMAND flag and the context, and the
supervisor failed whichever live leg held that context. Since ``23f568f`` the
allocation of a context marks the runs of that context in every lane's queue
stale, and a job already taken from a queue is made stale the same way. A
stale run's statuses are counted but change nothing. The case passes.

A fresh burst sent back when the held burst starts
--------------------------------------------------

``fresh_burst_kept`` holds a 32 KiB write and 250 writes of 64 bytes at
targets 0 and 4 while writes of 4 KiB go to targets 1 and 5, 2 and 6 and 3 and
7, one at a time. Each late write's first DATA frame on each leg must leave
within 3 us of its XFER_RDY. On ``8e4bb9e`` seeds 1 to 9 failed, with up to
10.8 us (write 274: leg A 8,840 ns after its XFER_RDY, 156 bursts waiting).

When the held burst of a leg started, the burst that the slot had taken behind
it went back to the parked-burst map as a plain return and waited for a round
of the waiting bursts. Since ``dfca080`` the slot keeps a burst for another
target at once and sends back only one for the started burst's target. The
map also marked a group done on the cycle after its last entry had moved, so
it could pass over an offered entry, which ``dfca080`` mends as well. On
``890f8bb`` the late writes' first DATA frames came up to 2,051 ns (seed 1),
2,390 ns (seed 2) and 2,251 ns (seed 3) after their XFER_RDYs with up to 218
bursts waiting, and ``busy_target_contexts`` passes at seeds 1 to 4 (1.01 to
1.12 us; 4.35 us at seed 3 and 3.45 us at seed 4 before).

An offer that arrives while the map's one queued offer is taken is still lost
to the map's round: in ``lost_target`` 101 offers were lost this way, 43 of
them for bursts whose lane was free, with no case over its bound.

Second reads
------------

``released_contexts`` takes twelve writes of 8 KiB, leg A's target asking in
command order and leg B's in reverse, with leg timeouts of 120 ticks and AXI
reads of 10 to 60 cycles. On ``8e4bb9e`` 65 chunks were read a second time and
register 0x07 read 69, because the fetch kept the released ranges of four
contexts only, a release that found them full was counted when made, and a
later release of a context counted its earlier chunks again. Since ``c5e60fb``
each context has a two-bit mark of the leg whose released chunks are read
again, a fetch-queue entry carries a flag for a second read, and register 0x07
counts each one as its first burst is issued. On ``890f8bb`` the case reads 54
second reads and counts 54 at seeds 1 to 3, and ``crossed`` compares its count
too. One case is not exact: a leg that passes the other in a context all of
whose chunks were released has its first reads counted as second reads; no run
has shown it.

Size
----

Synthesis of the top at draw 6 gave 71,610 cells by the synthesis estimate on
``3392414`` (the status queues and ``dfca080``), against 66,407 on
``8e4bb9e``. The status queues cost about 710 cells each against 230 for the
queue they replace (each synthesized alone at 952 ps): eight runs of 21 bits,
four read ports, and the stale compare of every run. ``c5e60fb`` took 463
cells off the fetch.
