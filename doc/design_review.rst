Sataran-SME design review
=========================

Before design work began, the plan was reviewed against the requirements by
readers who had no part in writing it. They worked concrete cases through it
step by step and recomputed its budgets: the areas, outline and SRAM fit, pin
counts, the pass-through, clock insertion and skew, the one-cycle grant, SRAM
clock-to-output with its derate, the Gray-pointer bound, staging bandwidth,
the IR-drop split and the sign-off capacity. The budgets close, by arithmetic
only. Every fault that they could show is listed below with its failing case.
A second review of the fixed plan gave the cases S1 to S5. The plan and the
interface description carry every fix.

A serious finding breaks data, ordering or progress, or misses a sign-off
target. A minor one is a gap in the plan with a local fix. A
finding is closed when the test or run in its last column passes. The runs
are those of the testbench, named in the plan's verification section, and
the models are the model-checked link protocol and the dispatch pipeline
with its fetch rule.

==== ======== ==================================== ======================================== ============================
id   severity failing case                         fix                                      test or run
==== ======== ==================================== ======================================== ============================
R1   serious  Staging keeps each entry until both  An entry is freed once both legs have    workload with more than
              legs' frames are ACKed. At 24G each  copied it into their lane buffers. A NAK eight frames awaiting ACK on
              leg needs a chunk every 112 ns, so   or ACK/NAK timeout on a DATA frame fails every lane, nak_timeout
              32 entries allow about five frames   the leg, and the completion reports it.
              awaiting ACK on a lane, and the
              268-cycle rate fails behind more
              than one expander.
R2   serious  A chunk is fetched only when both    The leading leg's XFER_RDY starts the    dispatch model (fetch rule
              legs' XFER_RDYs cover it. Target A   fetch and the entry is kept for the      with crossed XFER_RDY
              asks for write 1 first and target B  other leg, with at most 16 entries       order), crossed
              for write 2, so nothing is fetched   waiting on one leg. When both legs are
              and both wait for ever. A burst of   blocked, the oldest entries that only
              520-byte sectors that ends inside a  one leg has copied are released and read
              chunk never covers its last chunk.   again later, and each second read is
                                                   counted.
R3   serious  Nothing times out a command. With    A leg supervisor keeps a state and start lost_target, over more than
              target B removed, OPEN_REJECT (NO    time for each context and leg. Timeouts, 256 writes
              DESTINATION) is permanent, leg B     permanent rejects, exhausted retries,
              never completes and the context is   NAK and lane reset fail the leg, fetch
              never freed. After 256 writes        counts only the live leg, and the merger
              cmd_ready stays low.                 completes with the leg's status.
R4   serious  A reset of one domain alone lets a   Crossing FIFOs reset as a pair, with     resets, link model
              Gray pointer jump by several codes,  ready and valid low until both sides are
              lets a port take words for logic in  out of reset. Lane and rx resets report
              reset, sends stale words with a      held frames as aborted. A core reset
              fresh CRC and leaves ACK/NAK state   makes each lane break its connection and
              behind. Core reset synchronizers in  clear its ACK/NAK table first. Core and
              each partition release a cycle apart ring resets are synchronized once at the
              and lose the first word.             top and sent at equal depth.
R5   serious  tx24_clk and tx12_clk have no clock  Test muxes on tx24_clk and tx12_clk at   early sign-off check in
              in shift, so the rate mux's enable   the partition inputs. test_mode forces   shift at both levels, scan
              flops are unclocked and never shift. the rate mux to its tx24 leg, and its    shift simulation of every
                                                   enable flops shift in a chain of their   chain
                                                   own.
R6   serious  The progress pipeline reads in stage Accesses start only on even cycles, so   dispatch model, burst_cut
              one and writes in stage four of a    reads fall on even cycles and writes on
              single-port SRAM without stalling.   odd ones. The same-context bypass stays.
              Two accesses three cycles apart need
              a read and a write in one cycle, and
              one is lost.
R7   serious  DATA frames of one burst are spread  Each burst goes to one lane, the one     target models in every run
              over the leg's lanes. Two lanes open already connected to the target if there reject an out-of-order
              to one narrow target port, so one is is one, in offset order. COMMAND frames  offset and a second
              rejected or offset 1,024 arrives     go between bursts.                       connection to a narrow port,
              first and the target fails the                                                link model
              command.
R8   minor    The leg's transfer tag and the first The context row has a command half and a target models check the
              RESPONSE status have nowhere to be   run-time half, and the dispatcher,       transfer tag of every DATA
              written. The progress entry is full, supervisor and merger share one          frame, crossed (crossed
              and only the splitter writes the     arbitrated port to the run-time half.    RESPONSE order)
              context table.
R9   minor    Two 1 KiB payloads fill the 256x64   The lane buffer holds payloads only and  workload
              lane buffer, so headers do not fit,  the feeder builds each header from the
              and COMMAND frames have no path to a slot's fields. A COMMAND queue for each
              lane.                                leg is multiplexed in front of txf_*
                                                   between bursts.
R10  minor    A slot that requests alone is        A credit for each lane allows one grant  single_lane, with an
              granted every cycle and overruns its in four cycles at most, and only with a  assertion on gearbox
              64-bit gearbox, whose full flag      free gearbox entry, counting grants in   overflow
              arrives several cycles late.         flight.
R11  minor    With lane_clk at its 760 ps limit,   The tx trunks are balanced to every      partition timing against the
              the tx budget at the top pin leaves  partition pin, and the partition's PHY   derived budgets, flat timing
              about 100 ps of slack. A partition   budgets are the top's less the trunk,    of every lane's PHY ports in
              signed off against its own pin can   the south-strip buffer and the driving   func24 and func12 at the
              use all of it, and lanes 0 and 7     cell of its timing model.                slow and fast corners
              then miss at the top by the trunk
              delay.
S1   serious  A RESPONSE or XFER_RDY of a command  The timed-out leg fails at once, without late_response, resets (core
              whose leg timed out arrives after    waiting for its frame, and the           reset alone)
              its context was reused, and it is    completion carries its error status. The
              taken for the next command in that   context is then quarantined until
              context.                             firmware releases it with register 0x05
                                                   of node 0, and every context starts
                                                   quarantined after a core reset alone.
S2   serious  Fetch-ahead for one leg fills        The cap counts every entry fetched for   dispatch model (fetch case),
              staging before that leg reaches its  one leg's XFER_RDYs that the other leg   crossed
              cap, because the cap counts only     has not copied, sent or not.
              entries the leg has sent. Both legs
              then deadlock and the release never
              fires.
S3   serious  An AXI read error returns data that  The entry is marked bad and never sent.  axi_error
              is mirrored to both targets, and the Both legs fail, and the completion
              write completes GOOD.                status is READ_ERROR (9).
S4   serious  Read data still outstanding at a     The outstanding-beat count is kept       resets (core reset alone
              core reset is taken as data for the  through a core reset alone and those     with reads outstanding)
              next write.                          beats are discarded when they arrive.
                                                   The count clears only when the core and
                                                   ring resets are asserted together. The
                                                   bench's AXI memory model keeps running
                                                   through the reset.
S5   serious  The dispatcher, supervisor and       The row arbiter holds off every other    dispatch model, crossed
              merger update the run-time half of a access to a row from the read of an
              context row by read-modify-write,    update until its write-back.
              and two updates interleave so that
              one is lost.
==== ======== ==================================== ======================================== ============================

Status
------

No finding is closed yet. The testbench, the models and the timing runs in
the last column have not been run against the RTL, which is still being
written. The S1 fix is applied more widely than its failing case: a context
is quarantined whenever a leg ends without a RESPONSE after its COMMAND frame
may have reached the target, as the interface description states under
Contexts.

Any later change to the architecture gets the same review, and its findings
are added to this table.
