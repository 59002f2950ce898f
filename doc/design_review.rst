Sataran-SME design review
=========================

Before design work began, the plan was reviewed against the requirements by
readers who had no part in writing it. They worked concrete cases through it
step by step and recomputed its budgets: the areas, outline and SRAM fit, pin
counts, the pass-through, clock insertion and skew, the one-cycle grant, SRAM
clock-to-output with its derate, the Gray-pointer bound, staging bandwidth,
the IR-drop split and the sign-off capacity. The budgets close, by arithmetic
only. Every fault that they could show is listed below with its failing case.
A second review of the fixed plan gave the cases S1 to S6. The plan and the
interface description carry every fix up to S6. Three later changes were
reviewed in the same way: the receive intake that stores every accepted
XFER_RDY in its progress entry and marks it in a map of the leg, the lane
choice by the partition's connection report, and the lane settings that cross
from ring_clk as whole words. They gave S7 to S10. S7 and S9 are fixed,
S8 is fixed but for an offer that can still lose its place when offers
collide, and S10 needs no fix.

A serious finding breaks data, ordering or progress, or misses a sign-off
target. A minor one is a gap in the plan with a local fix. The test column
names the runs that cover each finding. Bench runs are named as in the plan
(section Verification), and model runs as in the protocol models (section
Results), where ``link`` is the link model and the ``progress``, ``fetch``
and ``row`` runs are the three parts of the dispatcher model.

==== ======== ==================================== ======================================== ========================== ======
id   severity failing case                         fix                                      test or run                status
==== ======== ==================================== ======================================== ========================== ======
R1   serious  Staging keeps each entry until both  An entry is freed once both legs have    workload, nak_timeout      open
              legs' frames are ACKed. At 24G each  copied it into their lane buffers. A NAK
              leg needs a chunk every 112 ns, so   or ACK/NAK timeout on a DATA frame fails
              32 entries allow about five frames   the leg, and the completion reports it.
              awaiting ACK on a lane, and the
              268-cycle rate fails behind more
              than one expander.
R2   serious  A chunk is fetched only when both    The leading leg's XFER_RDY starts the    fetch, fetch-wide,         open
              legs' XFER_RDYs cover it. Target A   fetch and the entry is kept for the      fetch-tight,
              asks for write 1 first and target B  other leg, with at most 16 entries       fetch-cap-only,
              for write 2, so nothing is fetched   waiting on one leg. When both legs are   fetch-any-order, crossed,
              and both wait for ever. A burst of   blocked, the oldest entries that only    released_contexts (run
              520-byte sectors that ends inside a  one leg has copied are released and read resets)
              chunk never covers its last chunk.   again later, and each second read is
                                                   counted as it is issued
                                                   (``runs/status_faults.rst``).
R3   serious  Nothing times out a command. With    A leg supervisor keeps a state and start lost_target, status_flood  open
              target B removed, OPEN_REJECT (NO    time for each context and leg. Timeouts, (run rate12), nak_flood
              DESTINATION) is permanent, leg B     permanent rejects, exhausted retries,    (run burst_cut),
              never completes and the context is   NAK and lane reset fail the leg, fetch   late_ack_timeout (run
              never freed. After 256 writes        counts only the live leg, and the merger late_response)
              cmd_ready stays low.                 completes with the leg's status. Each
                                                   lane's statuses wait in a queue of runs
                                                   that its feeder never overfills, and a
                                                   status counts only for the write that
                                                   held its context when its frame started
                                                   (``runs/status_faults.rst``).
R4   serious  A reset of one domain alone lets a   Crossing FIFOs reset as a pair, with     resets, link,              open
              Gray pointer jump by several codes,  ready and valid low until both sides are link-double-break,
              lets a port take words for logic in  out of reset. Lane and rx resets report  link-no-break-timeout
              reset, sends stale words with a      held frames as aborted. A core reset
              fresh CRC and leaves ACK/NAK state   makes each lane break its connection and
              behind. Core reset synchronizers in  clear its ACK/NAK table first. Core and
              each partition release a cycle apart ring resets are synchronized once at the
              and lose the first word.             top and sent at equal depth.
R5   serious  tx24_clk and tx12_clk have no clock  Test muxes on tx24_clk and tx12_clk at   early sign-off check in    open
              in shift, so the rate mux's enable   the partition inputs. test_mode forces   shift at both levels, scan
              flops are unclocked and never shift. the rate mux to its tx24 leg, and its    shift simulation of every
                                                   enable flops shift in a chain of their   chain
                                                   own.
R6   serious  The progress pipeline reads in stage Accesses start only on even cycles, so   progress,                  open
              one and writes in stage four of a    reads fall on even cycles and writes on  progress-any-cycle,
              single-port SRAM without stalling.   odd ones. The same-context bypass stays. progress-no-bypass,
              Two accesses three cycles apart need                                          burst_cut
              a read and a write in one cycle, and
              one is lost.
R7   serious  DATA frames of one burst are spread  Each burst goes to one lane, the one     target models in every     open
              over the leg's lanes. Two lanes open already connected to the target if there bench run (offset order,
              to one narrow target port, so one is is one, in offset order. COMMAND frames  one connection to a narrow
              rejected or offset 1,024 arrives     go between bursts.                       port), link
              first and the target fails the
              command.
R8   minor    The leg's transfer tag and the first The context row has a command half and a target models in every     open
              RESPONSE status have nowhere to be   run-time half, and the dispatcher,       bench run (transfer tag),
              written. The progress entry is full, supervisor and merger share one          crossed
              and only the splitter writes the     arbitrated port to the run-time half.
              context table.
R9   minor    Two 1 KiB payloads fill the 256x64   The lane buffer holds payloads only and  workload                   open
              lane buffer, so headers do not fit,  the feeder builds each header from the
              and COMMAND frames have no path to a slot's fields. A COMMAND queue for each
              lane.                                leg is multiplexed in front of txf_*
                                                   between bursts.
R10  minor    A slot that requests alone is        A credit for each lane allows one grant  single_lane                open
              granted every cycle and overruns its in four cycles at most, and only with a
              64-bit gearbox, whose full flag      free gearbox entry, counting grants in
              arrives several cycles late.         flight.
R11  minor    With lane_clk at its 760 ps limit,   The tx trunks are balanced to every      partition timing against   open
              the tx budget at the top pin leaves  partition pin, and the partition's PHY   the derived budgets, flat
              about 100 ps of slack. A partition   budgets are the top's less the trunk,    timing of every lane's PHY
              signed off against its own pin can   the south-strip buffer and the driving   ports in func24 and func12
              use all of it, and lanes 0 and 7     cell of its timing model.                at the slow and fast
              then miss at the top by the trunk                                             corners
              delay.
S1   serious  A RESPONSE or XFER_RDY of a command  The timed-out leg fails at once, without late_response, resets      open
              whose leg timed out arrives after    waiting for its frame, and the           (core reset alone),
              its context was reused, and it is    completion carries its error status. The lost_target, RTL
              taken for the next command in that   context is then quarantined until        assertions that a taken
              context.                             firmware releases it with register 0x05  XFER_RDY or RESPONSE
                                                   of node 0, and every context starts      arrived after its
                                                   quarantined after a core reset alone.    context was taken
                                                   After each release, no context is
                                                   allocated until the receive path has
                                                   drained, so a frame already inside the
                                                   block is dropped (found in a
                                                   lost_target run with shifted traffic).
S2   serious  Fetch-ahead for one leg fills        The cap counts every entry fetched for   fetch, fetch-first-plan,   open
              staging before that leg reaches its  one leg's XFER_RDYs that the other leg   crossed
              cap, because the cap counts only     has not copied, sent or not.
              entries the leg has sent. Both legs
              then deadlock and the release never
              fires.
S3   serious  An AXI read error returns data that  The entry is marked bad and never sent.  axi_error                  open
              is mirrored to both targets, and the Both legs fail, and the completion
              write completes GOOD.                status is READ_ERROR (9).
S4   serious  Read data still outstanding at a     The outstanding-beat count is kept       resets (core reset alone   open
              core reset is taken as data for the  through a core reset alone and those     with reads outstanding)
              next write.                          beats are discarded when they arrive.
                                                   The count clears only when the core and
                                                   ring resets are asserted together. The
                                                   bench's AXI memory model keeps running
                                                   through the reset.
S5   serious  The dispatcher, supervisor and       The row arbiter holds off every other    row, row-first-plan,       open
              merger update the run-time half of a access to a row from the read of an      crossed
              context row by read-modify-write,    update until its write-back.
              and two updates interleave so that
              one is lost.
S6   serious  A reset of one domain cleared that   A reset or stopped side keeps its        RTL assertion in every     open
              side's Gray pointers in the cycle    pointers until it sees the far side's    bench run that each Gray
              its alive bit fell. With rst_core_n  operate bit low, clears them, and raises pointer changes in at most
              alone asserted while lane 0          alive a cycle later. The operate bits    one bit a cycle while the
              transmits, the lane side of the txf  cross without a reset, pointers move     far side may operate,
              FIFO, still operating, samples a     only while the far side is seen          resets
              write pointer that drops several     operating, and the receive FIFO
              bits at once before it sees the      publishes a count of whole frames. A
              reset. Every single-domain reset did reset reaches another domain only
              the same to the FIFOs it touches,    through these handshakes.
              and the receive FIFO moved its
              pointer by a whole frame in normal
              traffic.
S7   serious  Lane 0 takes the burst of write 0    A lane that goes not ready while it      lost_link_burst (run       closed
              (targets 0 and 8) while its reads    holds a COMMAND frame or burst fails     workload)
              are held, and its link then drops    that leg with LANE_RESET, as for its
              for good. No frame of the burst is   aborted frames, and becomes idle. Rule 2
              in the partition, so nothing is      then passes over a lane that has been
              reported ABORTED, txf_ready stays    not ready at all since its last frame,
              low and the lane stays busy. Leg A   busy or idle.
              is in LEG_DATA and is not timed.
              Write 1 also names target 0, and its
              COMMAND frame waits for lane 0 under
              rule 2 of the lane choice in the
              leg's COMMAND queue, which holds one
              frame, so cmd_ready stays low. Write
              2 (targets 1 and 10) is still not
              taken 22 us after the drop in an RTL
              run.
S8   serious  Write 0 (targets 0 and 8, 64 KiB)    A COMMAND frame that finds its lane busy busy_target_intake (run    open
              sends on lanes 0 and 4. Write 1      goes back to the leg's map of parked     crossed),
              names the same targets, and its      contexts at once while another lane is   busy_target_queue (run
              COMMAND frame waits under rule 2 of  free, so the leg's queue and cmd_ready   single_lane),
              the lane choice while lane 0 is      go on. The one burst held for a busy     busy_target_contexts (run
              busy. The leg's COMMAND queue holds  lane gives way after 64 cycles to a      rejects), fresh_burst_kept
              one frame and its dispatcher one     burst of another target, and bursts      (run workload)
              burst, and cmd_ready needs room in   behind it for its own target go back to
              both legs' queues. Write 2 (targets  the map. A newly accepted burst is
              1 and 9, 1 KiB) is therefore taken   offered next, a burst held behind the
              27,300 core_clk cycles after it is   waiting one keeps its place when that
              offered, while lanes 1 to 3 and 5 to one starts, and bursts that wait for one
              7 are idle (RTL run). A burst that   lane keep their turn. The interface
              waits for a busy lane holds every    description states the waits. Open: an
              later burst of its leg in the same   offer that comes while the map's queued
              way.                                 offer waits can still lose its place
                                                   (``runs/status_faults.rst``).
S9   minor    A drop leaves the context marked in  A drop also clears the context in the    dropped_marks (run rate12) closed
              the leg's map, and each such mark    dropped leg's map, so the map holds only ended_waiting_burst (run
              later costs a dispatch job of about  live legs and each mark loads the slot.  axi_error)
              ten cycles, ahead of every lane's    A later command in the context marks it
              XFER_RDY. 200 writes whose leg A     again when its XFER_RDY is accepted.
              XFER_RDYs wait while reads are held,
              each then ended by an early
              RESPONSE, leave 200 marks, about
              2,000 cycles in which no lane
              XFER_RDY is taken. With an XFER_RDY
              timeout of one or two ticks, a leg
              whose target answered in time fails
              with XFER_RDY_TIMEOUT, and the
              intake's 1,024-cycle assertion
              fails.
S10  none     Lane settings from ring_clk. The     None needed.                             lane_ring_reset            \-
              bits of one change arrive within
              900 ps plus the skew of both trees,
              under the lane_clk periods of 1,666
              and 3,333 ps, so two agreeing
              samples are never a mix, and a value
              lasts a ring_clk cycle (10 ns), at
              least two samples at 12G. A write
              and a ring reset under traffic, a
              lower limit loaded in mid-count, a
              lane_clk pause in a rate switch and
              a transmit reset alone were worked
              through. None failed.
==== ======== ==================================== ======================================== ========================== ======

Status
------

Every finding is open but S9, whose tests passed in the top's bench check
on ``5733f63``, and S10 records a change in which no case failed. A
finding is closed only when every run in its test column passes, the bench
and timing runs in a sign-off run and the model runs under ``make model``, and
its status here changes then. The model runs have been made on the models
alone, and no model result has yet been compared with the RTL. The S1 fix is applied more widely than its failing case: a context is
quarantined whenever a leg ends without a RESPONSE after its COMMAND frame may
have reached the target, as the interface description states under Contexts.

Any later change to the architecture gets the same review, and its findings
are added to this table.
