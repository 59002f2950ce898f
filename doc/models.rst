Sataran-SME protocol models
===========================

The link protocol and the dispatcher's shared tables are model-checked before
their RTL is written. Two Murphi models in ``murphi/`` describe them, and the
explicit-state checker rumur explores every state that each model can reach.
``link.m`` holds the messages between a lane and a target behind an expander.
``dispatch.m`` holds the top's dispatcher pipeline cycle by cycle, in three
parts: the progress table's read-modify-write, the fetch rule, and the port to
the run-time half of the context row.

Each model runs at the smallest size at which requests collide. A run fails
on a failed assertion, on a message that the receiving state does not expect,
on a deadlock (a state with no successor other than the finished state), on a
liveness property that some reachable state cannot reach, and on a cover
property that is never hit. The covers show that the cases that matter, such
as a lost OPEN collision or a refetch, were reached at all.

Running the models
------------------

You run every model with ``make model``, which calls ``murphi/run.sh``. The
script needs rumur (Debian package ``rumur``) and a C compiler. It builds each
run in ``build/murphi/<run>/``, prints its progress, then a table of verdicts,
state counts and times, and exits with 1 if any run does not give its
expected verdict, cannot be built or passes its time limit. You can name runs
on the command line to run only those.

======================== ======= ==================================================
variable                 default use
======================== ======= ==================================================
``MODEL_TIME_LIMIT``     300     seconds allowed for each check
``MODEL_THREADS``        4       threads of a check that is expected to pass
======================== ======= ==================================================

Some runs set a switch that restores a rule as first planned or breaks one on
purpose. Those runs pass only when the check fails with the expected message,
so the script shows that each check can fail. They run on one thread, which
gives the shortest counterexample. The full trace of a run is in
``build/murphi/<run>/check.log``.

Link model
----------

The lane (initiator) and a far side, which stands for the expander and the
target together, exchange messages over two channels of three messages each,
one each way, in order. A message is one primitive or one whole frame. The
model contains OPEN with its arbitration wait time, AIP, OPEN_ACCEPT, the
three kinds of OPEN_REJECT (RETRY, PATHWAY BLOCKED and one permanent kind),
RRDY, DATA frames from the lane, XFER_RDY and RESPONSE frames from the
target, ACK, NAK, DONE, CLOSE and BREAK. Every state of either side lists the
messages that it accepts, and any other message is an error.

============================================ ======================
quantity                                     value in the model
============================================ ======================
frames handed to the lane on ``txf_*``       3
ACK/NAK table                                2 entries
frames that the target sends                 2
OPEN retry limit                             2 rejected OPENs
arbitration wait time                        0 to 2
RRDYs that the target grants ahead           2
RRDYs that the lane grants ahead             1
BREAKs that the expander starts              at most 1
lane resets, transmit or receive             at most 1
============================================ ======================

The far side answers an OPEN with at most one AIP and then any answer, opens
connections of its own with any wait time, so OPENs collide, answers each
DATA frame with ACK or NAK, and may break a connection once. The lane's
receiver may find a CRC error in any frame. The ACK/NAK timeout may fire
whenever a frame waits for its answer. The OPEN and BREAK reply timeouts fire
only when no answer can still arrive, because both are far longer than a
round trip. ACK and NAK carry the number of the frame that they answer, in
the model only, so that the lane can check each answer against the head of
its table.

The checks are:

- every frame handed to the lane gets exactly one status on ``txs_*``, in the
  order taken, and an ACK or NAK only if the target received the frame,
- the target receives no DATA frame without an RRDY of the same connection,
  and no frame twice or out of order,
- the lane receives no frame without its own RRDY,
- no deadlock, every state can reach one in which every frame has its status
  and both sides are idle, and every state can reach one outside a
  connection.

The model leaves out ALIGNs, CRC and scrambling, the content of address
frames and headers, more than one destination (closing a connection to open
another), the four permanent reject kinds apart from one, more than one AIP,
the idle time before DONE (DONE may be sent as soon as it is allowed), a core
reset, and a far side that breaks the rules.

Dispatcher model
----------------

The constant ``PART`` selects the part that runs. The state of the other two
parts stays at its reset value.

Progress pipeline (``PART`` 1). One leg's progress SRAM with two contexts. An
access reads its entry in stage one, gets the read data and adds one in stage
two, and writes the entry back in stage four. In stage two it takes the value
of the youngest older access to the same context in stage three or four in
place of the read data. Every cycle the environment may start an access to
either context, and the pipeline accepts it only when it falls on an even
cycle. Each access carries the value that it must write, counted modulo 4, and
the check fails when a write-back differs from it or when a read and a write
meet in one cycle.

Fetch rule (``PART`` 2). Two legs and two writes of two chunks each. Each
target asks for the writes in an order of its own, chosen at the start, and
each XFER_RDY covers one whole write. The fetch fills a staging entry in one
step, for the first leg that needs the chunk, in offset order within that
leg's XFER_RDY. A leg copies its chunks in offset order into a lane buffer,
and an entry is freed when both legs have copied it. A leg's count, its cap,
blocking and the release follow the interface description (section Data
fetch). The checks are that no state deadlocks, that every write is copied by
both legs, that each leg copies each chunk once, and that a chunk is read a
second time only after a release.

Context row port (``PART`` 3). One row of the run-time half with three users,
the response merger (first RESPONSE status), the leg supervisor (leg state)
and the dispatcher intake (transfer tag), each with two updates to its own
field. An update is a read of the whole row, the read data one cycle later,
and a write-back of the whole row. The arbiter grants at most one access a
cycle in any order, so the result holds for every arbiter. The check fails
when a write-back changes another user's field.

================ ================================================== ========================================
part             size in the main run                               other runs
================ ================================================== ========================================
progress         2 contexts, 4 stages, values modulo 4              none
fetch            2 writes of 2 chunks, 2 staging entries, cap 1     3 chunks with 4 entries and cap 2, and
                                                                    3 chunks with 3 entries and cap 2
context row      1 row, 3 users, 2 updates each                     none
================ ================================================== ========================================

The dispatcher model leaves out the second leg's progress SRAM, which is the
same and separate, the 16 frame slots and their round robin, AXI latency and
errors, bursts that start or end inside a chunk, leg failures (after which
only the live leg counts), more than one row, and the splitter's initial
write of the run-time half. It also leaves out the store of an accepted
XFER_RDY, which writes its progress entry in stage one while no access to
that context is in the pipeline.

Results
-------

The runs below were made with rumur 2025.02.02 on the project machine, which
other jobs were loading at the time, with four threads for the runs expected
to pass. Times are wall-clock seconds of the check alone and vary by a factor
of about two with the load.

========================= =========================================== ============= ====== =====================================================
run                       switch                                      states        time   verdict
========================= =========================================== ============= ====== =====================================================
``link``                                                              7,168,229     109 s  pass
``link-stale-credit``     RRDY credit kept across connections         80,526        0 s    counterexample: DATA frame sent without credit
``link-double-break``     BREAK after a receive reset in any state    316,079       2 s    counterexample: target got a message it does not expect
``link-no-break-timeout`` no BREAK reply timeout                      65,799        0 s    counterexample: deadlock
``progress``                                                          480           0 s    pass
``progress-any-cycle``    accesses start on any cycle                 165           0 s    counterexample: read and write in one cycle
``progress-no-bypass``    no same-context bypass                      57            0 s    counterexample: progress update lost
``fetch``                                                             456           0 s    pass
``fetch-wide``            3 chunks, 4 entries, cap 2                  18,002        1 s    pass
``fetch-tight``           3 chunks, 3 entries, cap 2                  4,842         0 s    pass
``fetch-first-plan``      cap counts only sent one-leg entries        198           0 s    counterexample: deadlock
``fetch-any-order``       fetch-ahead may skip a chunk                136           0 s    counterexample: deadlock
``fetch-cap-only``        release only when both legs are at the cap  1,718         0 s    counterexample: deadlock
``row``                                                               135           0 s    pass
``row-first-plan``        no row lock                                 20            0 s    counterexample: first RESPONSE status lost
========================= =========================================== ============= ====== =====================================================

The whole script took 2 minutes 34 seconds. Every cover of the passing runs
was hit. The progress run also proves that stages two and three never hold
accesses at once under the even-cycle rule, so the bypass from stage three
never fires.

Counterexamples
---------------

Each counterexample below is the shortest that the checker found. The runs
named in the results table reproduce them.

``fetch-first-plan`` (design review, finding S2). Target A asks for write 0
and then write 1, and target B for write 1 first. Leg A fetches both chunks of
write 0 ahead and copies them. They do not count against its cap until they
are sent, so staging is full before the cap applies. Leg A is then held by its
cap, and leg B finds no free entry but is not held by its cap, so the release
never fires.

``row-first-plan`` (design review, finding S5). The merger reads the row, the
supervisor reads it a cycle later, the merger writes back its RESPONSE status,
and the supervisor writes back its copy, which still holds the old status.

``progress-any-cycle`` (design review, finding R6). Two accesses to one
context start three cycles apart. The second one's read falls in the cycle of
the first one's write-back.

``fetch-cap-only``. With the release waiting for both legs to be held by their
caps, leg A holds its cap of 2 entries and leg B holds 1 entry of a staging of
3. Leg B is blocked by the full staging, below its cap, so nothing is released.
The specified rule releases in this case, and with it the 3-entry staging
passes (``fetch-tight``).

``fetch-any-order``. With a cap of 1, leg A fetches chunk 1 of its write
before chunk 0, and leg B does the same on its own write. Staging is full of
chunks that neither leg can copy yet, and neither has copied anything that
could be released.

``link-no-break-timeout``. The expander breaks a connection, and the BREAK is
lost in a receive reset of the lane. The lane sends BREAK, and the target,
already waiting for a reply to its own, takes it as that reply. The target
then opens, but the lane, still waiting for a BREAK, drops the OPEN. The
target's OPEN timeout sends BREAK, which the lane takes as its reply, and the
target then waits for a reply that never comes.

``link-double-break``. After an ACK/NAK timeout the lane has sent BREAK, and a
receive reset follows before the reply. A second BREAK after the reset is
still in flight when the first reply arrives. The target then opens, and the
second BREAK makes it drop that OPEN just before the lane's OPEN_ACCEPT
arrives.

``link-stale-credit``. The target grants an RRDY and breaks the connection
before the lane uses it. In the next connection the lane sends a DATA frame on
that old credit.

Two faults were found while the link model was written, before it passed.
A target that had sent CLOSE received an RRDY that the lane had granted before
it saw the target's DONE. And an OPEN attempt of the lane met a BREAK that the
target sent when its own OPEN timed out. Both are now handled as the
decisions below state.

``progress-no-bypass`` is the check on a bad input. Without the bypass, two
accesses to context 0 started two cycles apart both read 0, and the second
writes back 1 where 2 is due.

Decisions for the specification
-------------------------------

The models needed these rules. Each was then written into the interface
description or the plan, where the design follows it.

Link protocol:

1. A lane accepts every OPEN addressed to it. A lane that loses a collision
   answers the winner with OPEN_ACCEPT and, when the winner is its own
   destination, sends its queued frames in that connection. A lost collision
   is not a rejection and does not count toward the retry limit.
2. OPEN_REJECT (RETRY) restarts the arbitration wait time and PATHWAY BLOCKED
   keeps it counting. Both count as one rejection. The retry limit register
   counts rejected OPENs, so at a limit of 16 the lane gives up at the
   sixteenth rejection. The count and the wait time restart when a connection
   opens or when the lane gives up.
3. When the lane gives up, or on a permanent reject, every frame queued for
   that destination gets RETRIES_EXHAUSTED or REJECT_PERMANENT, in order.
4. On an ACK/NAK timeout, or on a BREAK received in a connection, every frame
   in the ACK/NAK table gets ACK_TIMEOUT, oldest first. Frames not yet sent
   stay queued and go out in a new connection.
5. RRDY credit is cleared whenever a connection ends, by CLOSE, BREAK or
   reset.
6. A side grants no RRDY once it has received DONE. An RRDY that crossed the
   DONE and arrives after CLOSE has been sent is dropped.
7. The lane sends DONE only with an empty ACK/NAK table, no frame queued for
   the destination and no answer owed. It keeps granting RRDY and answering
   frames after its own DONE until it receives DONE.
8. A side that has sent BREAK drops everything it receives up to a BREAK. A
   side that receives BREAK without having sent one answers with BREAK, in any
   state, idle included. Two BREAKs that cross each count as the other's
   reply. A BREAK received while the lane waits for an answer to its OPEN ends
   that attempt without counting a rejection.
9. Each end has at most one BREAK unanswered. After a receive reset the lane
   sends BREAK unless its own BREAK is still unanswered.
10. Both ends need an OPEN timeout, which ends the wait for an answer with
    BREAK, and a BREAK reply timeout, after which the end is idle. Both must
    be longer than any round trip through the expanders, and their values
    must be given.
11. On a lane reset, frames in the ACK/NAK table are reported ABORTED first,
    then queued frames, in order. The model takes a transmit reset to end the
    connection at both ends with nothing left on the link.

Dispatcher:

12. The progress pipeline's bypass feeds stage two, where the read data
    arrives, from the youngest older access to the same context in stages
    three and four. Under the even-cycle rule only stage four can hold such an
    access, so the plan names the stage-four path alone. An access offered on an odd cycle
    waits one cycle.
13. A leg counts as blocked when it cannot fetch for any reason, a full
    staging buffer included. If the release were to wait for the caps alone,
    staging would need at least twice the cap, which 32 entries and a cap of
    16 meet exactly.
14. The release frees at most one entry for each leg at a time, the oldest by
    fetch order. An entry fetched for one leg and copied first by the other
    counts against neither leg.
15. Chunks of one leg are fetched in offset order, as the interface
    description already states. The ``fetch-any-order`` run shows the
    deadlock that follows otherwise, and so a fetch must never overtake an
    earlier chunk of the same leg that is not yet in staging or on its way.

Testbench cases
---------------

Each counterexample becomes a bench run or a case inside one. The plan's
verification section names the runs.

========================= ===============================================================================
source                    case
========================= ===============================================================================
``fetch-first-plan``      crossed: target A asks for write 0 then write 1, target B the reverse, and leg
                          A's fetch-ahead fills staging. Every write completes, and register 0x07 of
                          node 0 counts the second reads.
``fetch-cap-only``        crossed: one leg at its cap while the other is below its cap and staging is
                          full. The release fires and both writes complete.
``fetch-any-order``       crossed: the AXI memory returns the chunks of one leg's fetch-ahead out of
                          order. No chunk is sent before the chunks ahead of it.
``row-first-plan``        crossed: a leg's RESPONSE arrives while the supervisor's update of the same row
                          is between its read and its write-back. The completion carries the status.
``progress-any-cycle``    burst_cut: accesses to one context offered three cycles apart.
``progress-no-bypass``    burst_cut: accesses to one context on successive even cycles. Every offset
                          sent is the one due.
``link-stale-credit``     nak_timeout: the expander breaks a connection after granting an RRDY that the
                          lane has not used. The lane waits for a new RRDY in the next connection.
``link-no-break-timeout`` resets: a receive reset while the expander's BREAK is on its way, then the
                          target opens. The lane accepts the OPEN after its BREAK reply timeout.
``link-double-break``     resets: a receive reset after an ACK/NAK timeout, before the BREAK reply. The
                          lane sends no second BREAK, and the target's next OPEN is accepted.
link model, found first   rejects: the target grants an RRDY as the lane sends DONE, and the connection
                          closes normally.
link model, found first   rejects: a BREAK arrives while the lane waits for an answer to its OPEN. The
                          lane answers BREAK and opens again without counting a rejection.
link model, covers        rejects: OPEN collisions that the lane loses (equal wait time) and wins
                          (longer wait time).
========================= ===============================================================================

None of these bench cases exists yet, and no model result has been compared
with the RTL.
