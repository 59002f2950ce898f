Eight RTL faults found at the top level
=======================================

Eight faults against the interface description were found in simulations of
the whole block after the layout of run 52. Each now has a bench test or a
partition bench that fails on the RTL before its mend and passes after it.
The RTL before the mends is that of ``d482342``; the mends are on ``main``
from ``4921e60`` (partition and parser), ``7ad2322`` (transfer logic) and
``e411a68`` (lane choice), merged in ``0178684`` and ``df11244``. Both levels
were then laid out again as run 53 (``runs/runs.rst``).

You run the bench tests with ``make bench`` and the partition benches with
``make lane-benches``. A bench run may now name several tests, each from its
own power-on reset, since the sign-off's bench allows twelve runs.

=== ============================================ ========================================== ==========================================
#   fault                                        test                                       mend
=== ============================================ ========================================== ==========================================
1   an XFER_RDY still in the transfer logic      ``ended_leg`` (run ``axi_error``)          the slot is cleared on a drop of its
    when its leg ends is carried out afterwards,                                            context and leg, a dropped lane cuts
    reading and sending data of an ended write                                              nothing more, and a queued read whose
                                                                                            legs have all ended is not issued
2   XFER_RDYs that the transfer logic cannot     ``credit_stall`` (run ``burst_cut``) and   every XFER_RDY is taken out of its lane
    take stop the lanes until a DONE timeout,    ``held_xfer_rdys`` (run                    at once into its leg's progress row and
    or time out although the target sent them    ``backpressure``)                          a 256-bit map of waiting contexts per leg
3   a receive reset that cuts the lane's own     ``tb/lane_cut_frame_tb.sv``                the frame is ended with a CRC dword that
    frame leaves IDLE and ACK inside it                                                     cannot match and EOF; the answer queue is
                                                                                            cleared on the flush
4   the lane grants an RRDY after it has         ``tb/lane_done_rrdy_tb.sv``                the receive side holds a DONE-received
    received DONE                                                                           flag for the connection
5   the target table reads back rotated by       ``target_table`` (run ``nak_timeout``)     the read index is the written one
    eight
6   longer XFER_RDY and RESPONSE frames are      ``long_frames`` (run ``late_response``)    the lane forwards the first eight words;
    dropped without a count                                                                 the parser takes a frame by its header
                                                                                            and first payload dwords
7   a COMMAND frame ignores the lane that its    ``connected_target`` (run ``rejects``)     the partition reports a connection to
    target has connected                                                                    the address that the top asks about
                                                                                            (``lst_target``,
                                                                                            ``lst_target_connected``)
8   lane settings cross from ring_clk to         ``tb/lane_ring_reset_tb.sv``               the settings pass two-stage
    lane_clk in one flop per bit                                                            synchronizers and load only when two
                                                                                            successive samples agree
=== ============================================ ========================================== ==========================================

Before the mends
----------------

The bench of ``1632b23`` run on the RTL of ``d482342`` (the ``rtl/`` folder
and ``designs/sme_lane.json`` of that commit laid over the checkout): six of
the twelve runs fail, each on its new test, and three of the four partition
benches fail::

    rejects,connected_target   ERROR 20060.5 ns: lane 4: OPEN to target 7, which holds its connection on lane 6
    nak_timeout,target_table   ERROR 19552.5 ns: target 0 low word after power-on: node 0 register 11 is 00000108, expected 00000100
                               ERROR 19752.5 ns: target 1 high word reads back its write: node 0 register 12 is 50000000, expected 12345678
    backpressure,held_xfer_rdys ERROR 19064.4 ns: write 6 completion 0030000444061006: leg A status 4, allowed mask 0001
    axi_error,ended_leg        ERROR 25639.5 ns: AXI read at 010002000e60, offset 0 of write 2, after the write completed
    late_response,long_frames  ERROR 21942.5 ns: cmd_ready still low 2 us after the release while the reads are held
                               ERROR 39682.5 ns: long frames: 3 dropped, but register 09 counted 0
    burst_cut,credit_stall     ERROR 40855.5 ns: lane 0 sent BREAK, so one of its waits ran out

    lane_cut_frame_tb          CASE receive_reset: FAIL, 24 errors (ACK and IDLE inside the lane's frame, no EOF)
                               CASE receive_reset_no_answer: FAIL, 18 errors
                               CASE link_drop: FAIL, 18 errors
    lane_done_rrdy_tb          CASE rrdy_after_done: FAIL, 6 errors (RRDY 84 lane_clk cycles after the far side's DONE)
    lane_ring_reset_tb         CASE ack_timeout_skew: FAIL, 20 errors (ACK_TIMEOUT with no cause on the link)
                               CASE retry_limit_skew: FAIL, 12 errors (RETRIES_EXHAUSTED with no cause on the link)

The late_response line is the release check that the mend of fault 2 made
true: with no XFER_RDY waiting in a lane, a release's drain ends while the
AXI reads are still held. The partition bench of fault 8 forces the register
block's setting outputs to a mix of old and new bits for one lane_clk edge at
a ring reset, which models the skew of the crossing that a zero-delay
simulation cannot show. Without the forced mix it passes on both RTLs.

After the mends
---------------

On ``1632b23``, ``make bench`` passes twelve of twelve runs (``FIGURE
lane_frame_cycles 266``) and ``make lane-benches`` four of four. Synthesis of
the top gives 64,752 cells, against 65,570 on ``d482342``, because the
XFER_RDYs that waited in registers now wait in the progress SRAM; the
partition grows from 21,028 to 22,342 cells, most of it the 112 synchronized
setting bits and the far side's address crossing to core_clk.

Not covered
-----------

* The bench of fault 2 (input A) runs twelve writes of 2 KiB, not 8 KiB,
  since twelve 8 KiB writes with these targets take about 100 us; three
  8 KiB writes stall the same way on the old RTL.
* The fault 1 case with a second write Q receiving P's bytes did not show
  that symptom on the old RTL (the next write took the context and sent its
  own data). The read-error variant stands in for it and fails on the old
  RTL on the late reads and DATA frames.
* The partition benches run at 24G only, and the skew model of fault 8 mixes
  only the retry limit and the connection timeout, by an AND of old and new
  bits.
* The top's target table and the lanes' copies of the initiator address are
  still read on core_clk without synchronizers, the same kind of crossing as
  fault 8, under the rule of the interface description (Register ring) that
  they change only while no command is in flight.
