Sataran-SME interface
=====================

This page gives what you see at the ports and registers of both levels: the
top, ``sataran_sme``, and the lane partition, ``sme_lane``. Clock names,
modes and the floorplan are in the plan. Constants named here in capitals are
in the package ``sme_pkg``.

Top ports
---------

======================== ===== ============ ==========================================
port                     dir   clock        use
======================== ===== ============ ==========================================
``core_clk``             in    clock        core clock, 1.05 GHz
``tx24_clk``             in    clock        24G SerDes PLL clock, 600 MHz
``tx12_clk``             in    clock        12G SerDes PLL clock, 300 MHz
``ring_clk``             in    clock        register ring and scan shift clock, 100 MHz
``rst_core_n``           in    async        core reset, active low
``rst_ring_n``           in    async        ring reset, active low
``cmd_valid``            in    core_clk     write command offered
``cmd_ready``            out   core_clk     write command taken
``cmd_data[127:0]``      in    core_clk     write command, see below
``cpl_valid``            out   core_clk     completion offered
``cpl_ready``            in    core_clk     completion taken
``cpl_data[63:0]``       out   core_clk     completion, see below
``axi_arvalid``          out   core_clk     AXI4 read address channel
``axi_arready``          in    core_clk
``axi_arid[3:0]``        out   core_clk
``axi_araddr[47:0]``     out   core_clk
``axi_arlen[7:0]``       out   core_clk
``axi_rvalid``           in    core_clk     AXI4 read data channel
``axi_rready``           out   core_clk
``axi_rid[3:0]``         in    core_clk
``axi_rdata[255:0]``     in    core_clk
``axi_rresp[1:0]``       in    core_clk
``axi_rlast``            in    core_clk
``ring_in[47:0]``        in    ring_clk     register ring, from the previous node
``ring_out[47:0]``       out   ring_clk     register ring, to the next node
``pt_in[575:0]``         in    core_clk     pass-through, west edge
``pt_out[575:0]``        out   core_clk     pass-through, east edge, three cycles later
``test_mode``            in    static       1 in the shift mode
``scan_en``              in    ring_clk     shift enable
``scan_in[71:0]``        in    ring_clk     scan chain inputs
``scan_out[71:0]``       out   ring_clk     scan chain outputs
``phy<n>_rx_clk``        in    clock        recovered clock of lane n
``phy<n>_rx_data[35:0]`` in    rx_clk_n     received dwords of lane n
``phy<n>_tx_data[35:0]`` out   lane_clk     transmitted dwords of lane n
``phy<n>_rate_24g``      in    async        1 when lane n negotiated 24G
``phy<n>_link_up``       in    async        1 when lane n is up
``phy<n>_rst_tx_n``      in    async        lane n transmit reset, active low
``phy<n>_rst_rx_n``      in    async        lane n receive reset, active low
======================== ===== ============ ==========================================

The AXI master always reads 32-byte beats as INCR bursts, so ARSIZE is 5 and
ARBURST is 1. The integrator ties those inputs of the interconnect. Read
responses may return out of order between IDs and in order within one ID.
The fetch issues every read on ID 0 (``axi_arid`` is tied low), so its beats
return in order, and it does not read ``axi_rid``.

Partition ports
---------------

The partition is one netlist for all eight lanes. Its core side is registered
on both sides of the boundary.

======================== ===== ============ =====================================
port                     dir   clock        use
======================== ===== ============ =====================================
``core_clk``             in    clock        core clock after the top's test mux
``tx24_clk``             in    clock        24G PLL clock
``tx12_clk``             in    clock        12G PLL clock
``ring_clk``             in    clock        ring clock
``phy_rx_clk``           in    clock        recovered clock (SDC clock ``rx_clk``)
``core_rst_n``           in    core_clk     core reset, synchronous, from the top
``ring_rst_n``           in    ring_clk     ring reset, synchronous, from the top
``phy_rst_tx_n``         in    async        transmit reset
``phy_rst_rx_n``         in    async        receive reset
``lane_id[2:0]``         in    static       lane number, tied at the top
``phy_rx_data[35:0]``    in    rx_clk       received dwords
``phy_tx_data[35:0]``    out   lane_clk     transmitted dwords
``phy_rate_24g``         in    async        negotiated rate
``phy_link_up``          in    async        link state
``txf_valid``            in    core_clk     frame words to send
``txf_ready``            out   core_clk
``txf_data[31:0]``       in    core_clk
``txf_sof``              in    core_clk     first word of a frame (the descriptor)
``txf_eof``              in    core_clk     last word of a frame
``txs_valid``            out   core_clk     status of one sent frame
``txs_data[11:0]``       out   core_clk     {status[2:0], command, context[7:0]}
``rxf_valid``            out   core_clk     received frame words
``rxf_ready``            in    core_clk
``rxf_data[31:0]``       out   core_clk
``rxf_sof``              out   core_clk
``rxf_eof``              out   core_clk
``lst_ready``            out   core_clk     lane can take frames
``lst_link_up``          out   core_clk     synchronized ``phy_link_up``
``lst_rate_24g``         out   core_clk     rate that lane_clk runs at
``lst_target[63:0]``     in    core_clk     SAS address that the top asks about
``lst_target_connected`` out   core_clk     lane connected to ``lst_target``
``ring_in[47:0]``        in    ring_clk
``ring_out[47:0]``       out   ring_clk
``test_mode``            in    static
``scan_en``              in    ring_clk
``scan_in[7:0]``         in    ring_clk
``scan_out[7:0]``        out   ring_clk
======================== ===== ============ =====================================

``lst_target_connected`` is high while the lane holds a connection to the SAS
address on ``lst_target`` in which it may still send a frame, whichever side
opened it. The far side's address is the source address of the far side's
OPEN, or the destination address of the lane's own. The signal falls when
the lane sends DONE, receives DONE, CLOSE or BREAK, or times out an ACK or
NAK, and it is low while the lane is not ready. The partition registers
``lst_target`` and gives its answer on the second core_clk edge after it
changes. A connection that opens or ends crosses from lane_clk first, so it
reaches ``lst_target_connected`` up to about seven core_clk and four lane_clk
cycles later.

Write command
-------------

A command is taken in the cycle in which ``cmd_valid`` and ``cmd_ready`` are
both high.

============ ======================================================
bits         field
============ ======================================================
[47:0]       host byte address of the data, 32-byte aligned
[71:48]      byte count, a multiple of 4, from 4 to 16,777,212
[75:72]      leg A target, an index into the target table
[79:76]      leg B target
[95:80]      firmware tag, returned in the completion
[127:96]     logical block address, carried in the COMMAND frame
============ ======================================================

Completion
----------

============ ======================================================
bits         field
============ ======================================================
[15:0]       firmware tag
[23:16]      context
[27:24]      status, the worse of the two legs
[31:28]      leg A status
[35:32]      leg B status
[43:36]      leg A SCSI status from its RESPONSE frame
[51:44]      leg B SCSI status
[63:52]      elapsed time in timer ticks of 1,024 core_clk cycles, saturating
============ ======================================================

Status codes, where a higher code is worse:

==== ======================= =================================================
code name                    cause
==== ======================= =================================================
0    GOOD                    RESPONSE with SCSI status 0
1    CHECK_CONDITION         RESPONSE with another SCSI status
2    NAK                     a DATA or COMMAND frame was NAKed
3    ACK_TIMEOUT             no ACK or NAK in time
4    XFER_RDY_TIMEOUT        the target asked for no data in time
5    RESPONSE_TIMEOUT        no RESPONSE in time after the last data
6    RETRIES_EXHAUSTED       OPEN retried up to the limit
7    REJECT_PERMANENT        OPEN_REJECT of a permanent kind
8    LANE_RESET              a frame was aborted by a reset of its lane
9    READ_ERROR              an AXI read of the write's data returned an error
==== ======================= =================================================

Dwords and primitives
---------------------

The dword format, primitive codes, address frame, SSP header, payloads,
hashed address and scrambling on this page are the block's own. They follow
SAS in outline but not in detail (the scrambler, for example, puts the first
bit of each key in bit 31, where SAS puts it in bit 0), so the PHY and the far
side must use them as given here.

A dword is ``{k[3:0], d[31:0]}``. Data dwords have ``k`` = 0. A primitive has
``k`` = 4'b1000, ``d[31:24]`` = 8'hBC and its code in ``d[23:0]``:

============================== ======== ======================================
primitive                      code     use
============================== ======== ======================================
ALIGN                          000001   clock compensation, deleted on receive
IDLE                           000002   fill when nothing else is due
SOAF, EOAF                     000003/4 delimit an address frame
SOF, EOF                       000005/6 delimit an SSP frame
RRDY                           000007   one frame credit
ACK, NAK                       000008/9 frame received good or with a CRC error
AIP                            00000A   arbitration in progress
OPEN_ACCEPT                    00000B
DONE, CLOSE                    00000C/D end of a connection
BREAK                          00000E   abandon the connection at once
OPEN_REJECT (RETRY)            000101   retry, arbitration wait time restarts
OPEN_REJECT (PATHWAY BLOCKED)  000102   retry, arbitration wait time keeps counting
OPEN_REJECT (NO DESTINATION)   000181   permanent
OPEN_REJECT (BAD DESTINATION)  000182   permanent
OPEN_REJECT (RATE)             000183   permanent, connection rate not supported
OPEN_REJECT (PROTOCOL)         000184   permanent
============================== ======== ======================================

Bit 7 of the code marks the permanent reject kinds. A dword with any other
``k``, or a primitive with another code, is an invalid dword. The receiver
counts it and drops it.

Every transmitter sends one ALIGN at least once in each 1,024 dwords, at any
point, inside frames too. Receivers delete ALIGNs before anything else sees
them. Other primitives go only between frames, except BREAK, which can also
end one. When a receive reset or a link drop closes the lane's core side
while it sends a frame, the lane ends that frame at once with one more data
dword, the running CRC without its final inversion, which never matches, and
then EOF, so the far side NAKs it. A core reset ends such a frame with the
BREAK that the lane then sends (see Resets).

Frames
------

An address frame is SOAF, six content dwords, one CRC dword and EOAF. An SSP
frame is SOF, six header dwords, the payload, one CRC dword and EOF. Content,
header, payload and CRC are scrambled. The CRC covers the content or header
and payload before scrambling.

CRC: ``crc = CRC_SEED`` (32'hFFFFFFFF), then for each dword ``d``, for bit
``i`` from 31 down to 0, ``fb = crc[31] ^ d[i]``, ``crc = crc << 1``, and if
``fb`` then ``crc ^= CRC_POLY`` (32'h04C11DB7). The CRC dword sent is
``~crc``.

Scrambling: the state ``s`` is 16'hFFFF at each SOF or SOAF. For each scrambled
dword, for bit ``i`` from 31 down to 0, ``key[i] = s[15]``, ``s = s << 1`` (16
bits), and if the old ``s[15]`` was 1 then ``s ^= 16'hA011``. The dword sent is
``d ^ key``. Primitives, including ALIGNs inside a frame, do not advance ``s``.

OPEN address frame content:

====== =================================================================
dword  content
====== =================================================================
0      {8'h81, 8'h01 from the initiator or 8'h00 from a target, 8'h00, rate: 8'h18 at 24G, 8'h0C at 12G}
1, 2   destination SAS address, high then low
3, 4   source SAS address, high then low, the lane's own (lane registers 0x04 and 0x05)
5      {arbitration wait time[15:0] in 128-cycle units, pathway blocked count[7:0], 8'h00}
====== =================================================================

SSP header:

====== =================================================================
dword  content
====== =================================================================
0      {frame type[7:0], hashed destination address[23:0]}
1      {8'h00, hashed source address[23:0]}
2      32'h0
3      32'h0
4      {tag[15:0], target port transfer tag[15:0]}
5      data offset in bytes
====== =================================================================

A hashed address is the low 24 bits of a SAS address. The hashed destination
comes from the target's entry in the target table, and the hashed source from
the initiator SAS address in registers 0x01 and 0x02 of node 0 (bits [23:0]
of register 0x02). The tag is ``{8'h00, context}``. A COMMAND frame has
transfer tag 16'hFFFF and offset 0.

========== ===== ============ ===========================================================
frame      type  payload      content
========== ===== ============ ===========================================================
DATA       8'h01 1 to 256     write data, first byte in bits [7:0] of the first dword
XFER_RDY   8'h05 2 dwords     requested offset, requested length, both in bytes, multiples of 4
COMMAND    8'h06 2 dwords     logical block address, byte count
RESPONSE   8'h07 1 dword      {24'h0, SCSI status}
========== ===== ============ ===========================================================

A target's XFER_RDYs for one command ask for the write in increasing offset
order, without gaps, one at a time: the next comes only after the last DATA
frame of the one before. DATA frames are cut at 1 KiB boundaries of the
write's offset, so a frame never spans two 1 KiB chunks, and a burst that
starts or ends inside a chunk gives one shorter frame there.

Connections
-----------

A lane opens a connection with an OPEN address frame. The far side answers
with any number of AIPs, then OPEN_ACCEPT or OPEN_REJECT. Inside a connection
each side sends a frame only against an RRDY that it has received in that
connection, and answers every frame that it receives with ACK (good CRC) or
NAK (bad CRC), in order. RRDY credit is cleared whenever a connection ends,
by CLOSE, BREAK or a reset. A side sends DONE when it has nothing more to
send and all its frames are answered. A side that has sent and received DONE
sends CLOSE, and the connection ends when CLOSE has been sent and received.
BREAK ends it at once.

Opening
~~~~~~~

Both retry kinds of OPEN_REJECT count as one rejection each, and so does an
OPEN that gets no answer within the connection timeout (see Timeouts). The
lane sends no OPEN for 128 lane_clk cycles after a rejection, or after an
OPEN_REJECT of a permanent kind. It still answers an OPEN or a BREAK that
arrives during that wait.

The OPEN retry limit (lane register 0x01) counts rejections, so at its reset
value of 16 the lane gives up at the sixteenth. The count and the arbitration
wait time restart when a connection opens and when the lane gives up. When
the lane gives up, or receives a permanent reject kind, every frame queued for
that destination is reported RETRIES_EXHAUSTED or REJECT_PERMANENT, in the
order taken. A BREAK that arrives while the lane waits for an answer ends the
attempt without counting a rejection, and the lane answers it and opens
again.

If a lane that has sent OPEN receives an OPEN, the one with the longer
arbitration wait time wins, then the one with the higher source SAS address.
The loser drops its own OPEN and answers the winner's. A lost collision is
not a rejection and does not count toward the limit. When the winner is the
lane's own destination, the lane sends its queued frames in the winner's
connection.

The lane accepts every OPEN to its own SAS address (lane registers 0x04 and
0x05). It answers an OPEN to another address with OPEN_REJECT (BAD
DESTINATION), and an OPEN that arrives while its core side is in reset with
OPEN_REJECT (RETRY). An OPEN that arrives during a connection is ignored.

A core reset reaches a lane when its core-side FIFOs close. A lane that is
opening or in a connection then sends BREAK (see Resets) and drops an OPEN
as described under BREAK. An idle lane that took an OPEN just before the
reset reached it answers OPEN_ACCEPT and then sends BREAK. A lane that is
waiting out a rejection drops an OPEN taken in the cycle before the reset
reaches it, with no answer, and the far side's own timeout ends that attempt.

Closing
~~~~~~~

The lane sends DONE once every frame it has sent is answered and no frame is
queued for the destination. It sends any ACK or NAK that it owes first. If
the far side has already sent DONE, or the next queued frame is for another
destination, DONE goes out at once. Otherwise the lane first waits the idle
time in lane register 0x03, in lane_clk cycles counted from when both
conditions last became true. After its own DONE it keeps granting RRDY and
answering frames until it receives DONE. A side grants no RRDY once it has
received DONE, and an RRDY that crossed the DONE and arrives after CLOSE has
been sent is dropped. Frames that are not yet sent when a connection ends
stay queued and go out in a new connection.

Timeouts
~~~~~~~~

The waits in the table use the connection timeout in lane register 0x02, in
units of 16 lane_clk cycles.

=============== ================================= ===================================================
wait            starts at                         when it runs out
=============== ================================= ===================================================
ACK or NAK      the SOF of each frame sent        every frame in the ACK/NAK table is reported
                                                  ACK_TIMEOUT, oldest first, the lane sends BREAK,
                                                  and counter 0x0C counts one timeout
answer to OPEN  the OPEN, and again at each AIP   the lane sends BREAK
DONE            the lane's own DONE               the lane sends BREAK
CLOSE           the lane's own CLOSE              the lane sends BREAK
BREAK reply     the lane's own BREAK              the lane is idle and may open again
=============== ================================= ===================================================

A wait for RRDY credit has no timeout, so the far side must grant credit or
end the connection with BREAK.

Set the connection timeout longer than the longest round trip through the
expanders to the target. The expanders and targets must also end an
unanswered OPEN with BREAK and stop waiting for a BREAK reply, each after a
time longer than that round trip, or a lost BREAK can hang both ends.

BREAK
~~~~~

A side that has sent BREAK drops everything that it receives up to a BREAK.
A side that receives BREAK without having sent one answers with BREAK in any
state, idle included. Two BREAKs that cross count as each other's reply. Each
end keeps at most one BREAK unanswered, so after a receive reset or a link
drop the lane sends BREAK unless its own BREAK is still unanswered.

The lane sends that BREAK only once its receive side is up again, because a
reply that arrives before then is lost. A BREAK that the lane still owed the
far end as a reply goes out then as its own, and the lane waits for the reply.
The first link-up after power-on or a transmit reset is not a drop, so no
BREAK follows it.

An OPEN that reaches the lane while it sends BREAK or waits for the reply is
dropped, because the BREAK also ends the far side's attempt. When the reply
comes right behind the OPEN's EOAF, with at most one dword between them, the
lane may still answer that OPEN after the exchange, with OPEN_ACCEPT, or with
OPEN_REJECT (RETRY) while its core side is in reset. A far side must therefore
ignore an OPEN_REJECT, and answer an OPEN_ACCEPT with BREAK, when it has no
OPEN of its own outstanding.

A BREAK received in a connection reports every frame in the ACK/NAK table
ACK_TIMEOUT, oldest first, as an ACK/NAK timeout does, but counter 0x0C does
not count it.

Partition core side
-------------------

``txf_*`` carries one frame per packet. The first word, with ``txf_sof``, is
the descriptor ``{23'h0, command, context[7:0]}``. Words 1 and 2 are the
destination SAS address, high then low. The SSP header and payload follow,
the last word with ``txf_eof``. The partition adds SOF, CRC, scrambling and
EOF, opens a connection to the destination unless one is open to it, and
closes one that is open to another destination first. If the words of a frame
stop arriving before its ``txf_eof``, the lane sends ALIGNs inside the frame
until the next word arrives.

``txs_*`` reports each frame taken on ``txf_*`` exactly once, in the order
taken, with one of these statuses. The one exception is a core reset, which
drops the frames taken before it without a report (see Resets). A receive
reset whose first cycle meets the start of a frame that follows another
without a gap can drop that frame without a report too, and the top's status
queues then go on with the next frame's status.

==== ===================== =====================================================
code name                  meaning
==== ===================== =====================================================
0    ACK                   the frame was ACKed
1    NAK                   the frame was NAKed
2    ACK_TIMEOUT           no ACK or NAK in time, or a BREAK ended the connection first
3    REJECT_PERMANENT      OPEN was rejected with a permanent kind
4    RETRIES_EXHAUSTED     OPEN was retried up to the limit
5    ABORTED               a transmit or receive reset of the lane, or a link drop,
                           dropped the frame
==== ===================== =====================================================

``rxf_*`` carries each XFER_RDY and RESPONSE frame that the lane receives
with a good CRC inside a connection, as its header and payload without the
CRC. Of a longer frame only the first 8 words are forwarded, which hold a
whole XFER_RDY. The top takes an XFER_RDY by its header and first two payload
dwords and a RESPONSE by its header and first payload dword, and ignores the
rest. A frame too short to hold those dwords is dropped and counted in
register 0x09 of node 0. The lane answers every frame of a connection with
ACK or NAK, and drops the frames that it does not forward. A frame enters
the receive FIFO whole, and ``rxf_valid`` rises for it only when all of it is
there. The lane keeps at most one RRDY outstanding, and it sends RRDY only
while its receive FIFO can take a whole frame.

Write flow
----------

``cmd_ready`` is high only while a context is free, both legs' COMMAND queues
have room, no drain of the receive path is in progress (see Contexts) and the
core is out of reset. The splitter takes at most one
command in about six core_clk cycles. The command taken gets any free
context, and the completion names it. Which free context is taken is not
specified (the design takes the lowest-numbered).

The block then sends one COMMAND frame on each leg to the target that the
command names for it, from the target table (registers 0x10 to 0x2F of node
0). Leg A is lanes 0 to 3 and leg B lanes 4 to 7. A lane of the leg is idle
when every COMMAND frame and burst given to it has been passed whole to the
partition, and free when it is idle and ready. The frame goes on the first
lane that these rules give:

1. A free lane that reports a connection to the target on
   ``lst_target_connected``, the lowest-numbered first. The frame waits while
   every lane that reports one is busy. This rule does not apply while
   another lane of the leg holds a COMMAND frame or burst for the target
   that it has not passed whole to the partition.
2. A lane whose last frame was for the target, unless the lane has since been
   not ready. The frame waits while that lane is busy.
3. The lowest-numbered free lane that has taken no frame since the core reset
   or since it was last not ready, and otherwise the lowest-numbered free
   lane.

The lane for each burst is chosen by the same rules. A COMMAND frame that
finds its lane busy while another lane of the leg is free makes room in the
leg's COMMAND queue at once and waits among the leg's bursts, so
``cmd_ready`` and the commands for other targets go on. The leg holds one
burst that waits for a busy lane. Once it has waited about 64 core_clk
cycles, a burst or COMMAND frame of the leg for another target goes first
and the waiting burst is offered again next, and those for its own target
wait among the leg's bursts. A burst whose XFER_RDY is accepted while
another of the leg waits is offered next, unless it is for the waiting
burst's target, so no number of waiting bursts delays it. When the waiting
burst is taken, a burst that the leg holds behind it for another target keeps
its place and is the next to go. The next burst offered after that is the
first that waits after the taken one in context order, and every burst that
waits is offered again within one round of those that wait. A lane that is not ready while it holds a COMMAND
frame or burst that it has not passed whole to the partition fails that leg
with LANE_RESET, as for its aborted frames. A connection that the
far side opens less than about 16 core_clk cycles at 24G, or 23 at 12G, before
the frame is given to a lane can be missed, and one that ended in that time
can still count.

A leg is live from the cycle its command is taken until it gets its RESPONSE
or fails. A received XFER_RDY or RESPONSE belongs to the leg of the lane that
received it and to the context in the low byte of its tag. An XFER_RDY is
accepted when that leg is live and has handed every DATA frame of its previous
burst to a lane, its offset is the end of the range that the leg's previous
XFER_RDY asked for (0 for the first), its length is not zero, and offset plus
length is within the byte count. The leg then sends the requested range as
DATA frames in offset order, all on one lane of the leg, with the target port
transfer tag of that XFER_RDY. The next XFER_RDY of the leg may go to another
lane.

Frames of one lane are handled in the order they arrive. Each XFER_RDY is
accepted or dropped without waiting for the transfer logic, however long the
AXI reads of earlier bursts are held, so it never holds up the frames behind
it. An accepted XFER_RDY then waits in the transfer logic of its leg until a
lane is free for its burst, and it is not timed while it waits. Bursts that
wait for one lane start in turn by context number, counting on from the
context of the last burst that waited and started, so they start with at
most one burst of each other waiting context between them.

A RESPONSE accepted for a live leg ends that leg, even when data is still
due, and its SCSI status gives the leg status 0 (GOOD) or 1
(CHECK_CONDITION). Frames of the leg that are not yet handed to a lane are
dropped. When both legs have ended, the completion is offered and
``cpl_valid`` stays high until ``cpl_ready`` takes it. Its status is the
higher of the two leg statuses, and a leg that got no RESPONSE reports SCSI
status 0. Completions of different contexts come in any order.

Elapsed time counts the ticks of a free-running timer of 1,024 core_clk
cycles that begin from the fourth cycle after the command is taken to the
third cycle before its completion is first offered. It is therefore the
distance between the taking and the offer divided by 1,024, rounded down or
up, or one less when that distance is at most five cycles above a multiple of
1,024. The count starts later if another unit holds the new context's row at
that time.

A received frame that no live leg accepts is dropped and counted in register
0x09 of node 0.

Data fetch
----------

The fetch reads the write in chunks, each the 1 KiB of the write that starts
at a multiple of 1,024 in offset, the last chunk being shorter. A staging
entry holds one chunk. A leg needs a chunk when one of its accepted XFER_RDYs
covers any byte of it. A chunk is fetched when the first leg needs it, and is
said to be fetched for that leg. It is freed once every live leg of its
context has copied its part of the chunk into a lane frame buffer, so a leg
that has failed or ended no longer holds it. No chunk is fetched for a leg
that has failed or ended. A read that is still queued when every leg of its
context has failed or ended is not issued, and its entry is freed. A read
already issued is completed, with the second burst of a split one, and its
entry is freed when the last beat arrives.

The fetch keeps staging from being filled by one leg. A leg's count is the
number of entries fetched for that leg's XFER_RDYs that the other leg must
still copy, whether the leg itself has copied them or not. An entry fetched
for one leg and copied first by the other therefore counts against neither
leg. The fetch starts a chunk for a leg only while that leg's count is below
16 and a staging entry is free.

Chunks of one leg are fetched in offset order, and the order between the legs
is free. A fetch never overtakes an earlier chunk of its leg that is not yet
in staging or on its way, because fetch-ahead out of offset order can fill
staging with chunks that neither leg can copy yet.

A leg is blocked when it needs a chunk that is not in staging or on its way,
cannot fetch it for any reason (its count at 16 or no free entry), and has
nothing else to copy. When both legs are blocked at once, the fetch releases,
for each leg, the oldest entry by fetch order that counts against that leg
and that the leg has already copied. It releases at most one entry for each
leg at a time and gives the freed entries to the blocked legs' chunks. A
released chunk is fetched again when the other leg needs it, and the entry
that it is read into is freed once that leg has copied it. This is the only
case in which a chunk is read twice, and register 0x07 of node 0 counts each
second read as its first burst is issued on AXI.

AXI reads
---------

A chunk is read as one burst of up to 32 beats from the command's host
address plus the chunk's offset. Where the chunk crosses a 4 KiB boundary of
the host address, it is split there into two bursts. The fetch reads whole
beats, so it can read up to 28 bytes past the end of a write. Those bytes are
never sent. The master may have up to eight bursts outstanding, and it may
hold ``axi_rready`` low at any time. It offers a new address no sooner than
the cycle after the previous one is taken, so ``axi_arvalid`` is low for at
least one cycle between addresses.

A beat whose ``axi_rresp`` is not OKAY (0) marks its entry bad. The remaining
beats of the entry are still taken. A bad entry is never sent, and every live
leg of its context fails at once with READ_ERROR (9). Frames of the context
already handed to a lane are still sent, and no later one is. The entry is
freed when its last beat has arrived. Register 0x08 of node 0 counts each
write that fails in this way, once however many of its beats carry an error.

Throughput
----------

Every lane starts a DATA frame of a burst within 268 lane_clk cycles of the
start of the burst's previous frame, at both rates, with all eight lanes
sending at once. This holds when each target gives RRDY credit ahead of the
lane and ACKs every frame within ``FRAMES_IN_FLIGHT`` x 268 lane_clk cycles of
its SOF, when the two legs' XFER_RDYs for each chunk arrive within about
1.8 us of each other at 24G or 3.6 us at 12G, and when the AXI memory returns
the first beat of a burst within 200 core_clk cycles and then one beat a
cycle. That skew is the time that a leg's four lanes take to send 16 chunks,
the most by which the fetch lets one leg run ahead of the other. The
testbench's workload prints the longest such interval as
``FIGURE lane_frame_cycles N``.

Register ring
-------------

The ring is a chain of nodes on ring_clk: the top's node (node 0), then lanes
0 to 7 (nodes 1 to 8), then ``ring_out``. Each node registers the word once.
A ring word is:

======== =========================================
bits     field
======== =========================================
[47]     valid
[46]     write
[45]     response
[44]     error: no register at that address
[43:40]  node
[39:32]  register address
[31:0]   data
======== =========================================

A node that receives a valid request (response 0) for its own number carries
out the access and passes on the same word with response 1, read data in
``data`` on a read, and error set where no register exists. Other words pass
unchanged. Firmware may have several requests on the ring at once.

Registers of the top (node 0):

======= ==== ================= ===============================================
address kind reset             register
======= ==== ================= ===============================================
0x00    RO   32'h534D0001      identity
0x01    RW   32'h50000000      initiator SAS address, high
0x02    RW   32'h00000001      initiator SAS address, low
0x03    RW   256               XFER_RDY timeout, in timer ticks
0x04    RW   256               RESPONSE timeout, in timer ticks
0x05    WO                     context release: {all[8], context[7:0]}
0x06    RO                     {quarantined count[24:16], free count[8:0]}
0x07    RO   0                 double fetches, saturating
0x08    RO   0                 AXI read errors, saturating
0x09    RO   0                 received frames whose tag names no waiting leg
0x10+2i RW   32'h50000000      target i SAS address, high (i = 0 to 15)
0x11+2i RW   32'h00000100 + i  target i SAS address, low
======= ==== ================= ===============================================

Registers of each lane (nodes 1 to 8):

======= ==== ================= ===============================================
address kind reset             register
======= ==== ================= ===============================================
0x00    RO                     identity {16'h4C41, 13'h0, lane_id}
0x01    RW   16                OPEN retry limit
0x02    RW   1024              connection timeout, in units of 16 lane_clk cycles
0x03    RW   64                idle lane_clk cycles before DONE
0x04    RW   32'h50000000      initiator SAS address, high
0x05    RW   32'h00000001      initiator SAS address, low
0x06    RO                     {link up[3], 24G[2], connected[1], ready[0]}
0x08    RO   0                 frames sent
0x09    RO   0                 frames received
0x0A    RO   0                 OPEN_REJECTs received
0x0B    RO   0                 NAKs received
0x0C    RO   0                 ACK/NAK timeouts
0x0D    RO   0                 invalid dwords received
0x0E    RO   0                 frames received with a CRC error
0x0F    RO   0                 elastic buffer overflows
======= ==== ================= ===============================================

Counter 0x08 counts the SSP frames that the lane sends, each at its EOF, and
no address frames. A frame that a receive reset or a link drop cuts short
and ends with EOF (see Dwords and primitives) counts too. A frame that a core
reset cuts with BREAK has no EOF and is not counted.

Counters 0x09 and 0x0E count received frames at their EOF or EOAF, in a
connection or not, and also while the lane's own BREAK waits for its reply.
Counter 0x09 counts SSP frames whatever their CRC. Counter 0x0E counts SSP
and address frames whose CRC does not match or that hold fewer than two
dwords between their delimiters. Neither counts a frame that a BREAK, SOF or
SOAF cuts, or an SSP frame that arrives in part or whole while the lane's
core-side FIFOs are closed (see Resets).

Counters saturate at 32'hFFFFFFFF and clear on their domain's reset.
The lane counters 0x08 to 0x0E count on lane_clk and clear on the lane's
transmit reset, and counter 0x0F counts on rx_clk and clears on its receive
reset. The counters of node 0 count on core_clk and clear on the core reset.
The lane's ring node copies its counters in turn into registers on ring_clk,
so a read of a lane counter returns a value up to about 1 us old.
A read of a write-only register returns 0, and a write to a read-only
register is ignored, both without the error flag.

Requests on the ring take effect in the order in which they enter it, because
every node handles words in the order they arrive. Responses leave
``ring_out`` in the same order, and a read that follows a write to the same
register returns the written value. Change the SAS addresses, timeouts and
retry limit only while no command is in flight. A change under traffic applies
from a cycle that is not specified. Each lane setting (lane registers 0x01 to
0x05) reaches the lane as a whole word, so every lane_clk cycle uses either
its old or its new value, after a write or a ring reset alike.

The ring has no flow control, and a ring reset loses the words on it. Retry a
request whose response has not left ``ring_out`` within 32 ring_clk cycles of
the request entering ``ring_in``.

Contexts
--------

Each context is free, in use or quarantined. All 256 are free after power-on,
when the core and ring resets have been asserted together. A context is in
use from the cycle its command is taken until its completion is taken. At
that point it becomes free if each leg ended with a RESPONSE, or with its
COMMAND frame reported NAK, REJECT_PERMANENT or RETRIES_EXHAUSTED, because
the target then holds no command for it. Otherwise the context is
quarantined. This covers every leg timeout, a NAK or ACK/NAK timeout on a
DATA frame, a lane reset, a link drop and an AXI read error, after which the
target can still send XFER_RDY or RESPONSE frames for the old command. Those
frames are dropped and counted in register 0x09 of node 0, and they can never
be taken for a later command in the same context. A read of register 0x06
that enters ``ring_in`` 100 ns or more after ``cpl_ready`` takes the
completion shows the context freed or quarantined.

A core reset without the ring reset quarantines all 256 contexts, because
commands from before the reset may still be open at the targets.
``cmd_ready`` then stays low until firmware releases contexts.

Firmware releases contexts by writing register 0x05 of node 0. A write with
``all`` set releases every quarantined context, and otherwise the write
releases the named context if it is quarantined and has no effect on a free
or busy one. A read of register 0x06 that enters the ring after the release's
response has left ``ring_out`` shows the release. A release written while the
core domain is in reset is lost, so write it after the core reset has ended.

Frames of the old command can still be inside the block when its context is
released, in a lane's receive FIFO or waiting for the intake. Each write of
register 0x05 therefore starts a drain of the receive path, and no context
is allocated until it ends. The drain starts in the core_clk cycle in which
the release takes effect, and it ends once all of these hold:

* at least 16 core_clk cycles have passed since it started,
* every lane has been seen, after those 16 cycles, with no received frame
  in its partition, in the top's receive slice or in its parser,
* after the last lane was seen so, the intake has been seen with no job in
  progress, and the merger with no RESPONSE waiting or in hand.

A frame of the old command that was inside the block is handled before the
drain ends, while its context is free or quarantined, so it is dropped and
counted in register 0x09 of node 0. This covers every XFER_RDY and RESPONSE
whose EOF reached its lane's PHY pins at least 100 ns before the release's
write entered ``ring_in``. A frame that arrives later than that, or that a
target sends after the release, can be taken for the next command in the
context, so release a context only once its targets have dropped the old
command and 100 ns have passed. A release that arrives during a drain starts
it again. Register 0x06 counts a released context as free at once, but
``cmd_ready`` is low from the cycle after the drain starts until it ends.
Keep taking completions meanwhile. Once five completions wait to be taken,
a RESPONSE that ends another command waits in the merger, and the drain
waits for it.

A context that is freed at its completion drains the receive path in the same
way when one of its legs ended with a RESPONSE before the leg's last XFER_RDY
was accepted. An XFER_RDY of that leg can then still be on its way on another
lane of the wide port. A context whose legs ended otherwise is freed without
a drain.

Leg failures
------------

A leg fails at the first of these events. Its status goes into the
completion, and the other leg carries on alone.

====================== ===========================================================
leg status             event
====================== ===========================================================
2 NAK                  a DATA or COMMAND frame of the leg reported NAK
3 ACK_TIMEOUT          a frame of the leg reported ACK_TIMEOUT
4 XFER_RDY_TIMEOUT     no accepted XFER_RDY within the XFER_RDY timeout after the
                       ACK of the leg's COMMAND frame, or after the last DATA
                       frame of a burst that does not end the write is taken by
                       its lane
5 RESPONSE_TIMEOUT     no accepted RESPONSE within the RESPONSE timeout after the
                       last DATA frame of the write is taken by its lane
6 RETRIES_EXHAUSTED    a frame of the leg reported RETRIES_EXHAUSTED
7 REJECT_PERMANENT     a frame of the leg reported REJECT_PERMANENT
8 LANE_RESET           a frame of the leg reported ABORTED, or the lane that held
                       the leg's COMMAND frame or burst was not ready before it
                       passed the job whole to the partition
9 READ_ERROR           an AXI error response on a chunk of the write, for every
                       live leg
====================== ===========================================================

A frame's status counts for the write that held its context when the frame
was handed to its lane. The status of a frame of a write that has ended
changes nothing, even when another write has since taken the context. No
status is lost. Each lane's queue in the leg supervisor keeps one entry for
each run of frames of one kind and context that the lane takes one after
another, and a lane takes the first frame of a new run only while fewer than
eight of its runs await their statuses or the supervisor. A burst is one run,
so a lane has at most eight COMMAND frames awaiting a status, and the DATA
frames of a burst in flight are limited by the lane alone.

The timeouts are registers 0x03 and 0x04 of node 0, in ticks of 1,024 core_clk
cycles. A leg times out no earlier than the register's number of ticks after
its start and no later than two ticks after that, while the supervisor keeps
up with the statuses and timeouts. When statuses and timeouts come faster than
one every ten or so core_clk cycles for several ticks, as with 249 writes
offered back to back on four lanes to targets that never send an XFER_RDY, a
timeout can come up to about a quarter of a tick later. A register value of 0, or
of 65,536 or more, turns its timeout off. Frames of a failed leg that are not
yet handed to a lane are dropped, frames already in a lane are sent and their
status is ignored, and staging stops waiting for the leg.

The XFER_RDY timeout after the COMMAND frame starts in the tick in which the
lane reports that frame ACK on ``txs_*``, shortly after the ACK arrives on the
link and once the status has crossed into core_clk, however long the status
then waits in its queue. Until then the leg has no timeout,
because the COMMAND frame ends with a status on ``txs_*`` and every status
other than ACK fails the leg as shown above. A COMMAND frame waits in its
queue while no lane of its leg is ready, so a leg whose four lanes stay down
gets no status, and no timeout, until one of them comes up. An XFER_RDY that is accepted before
the ACK is reported starts its burst as usual, and the ACK then starts no
timeout.

Requests that meet
------------------

======================= ======================================= ==============================================
resource                requests                                outcome
======================= ======================================= ==============================================
full context table      a command offered while no context is   ``cmd_ready`` stays low and the command
                        free                                    waits. It is taken no earlier than the cycle
                                                                after a context is freed or released.
free map                allocation, a free at a completion and  All take effect. A context freed in one
                        a release, in one cycle                 cycle can be allocated from the next, unless a
                                                                drain of the receive path holds allocation
                                                                (see Contexts).
command half of a row   the splitter's write of a new row and   They never meet on one row, because a row is
                        reads of rows in use                    written only while its context is allocated.
                                                                The order between rows is free.
run-time half of a row  receive intake, supervisor, merger and  One access a cycle, in a free order. A
                        the splitter's initial write            read-modify-write holds off every other access
                                                                to its row from the read to the write-back, so
                                                                the result is that of some serial order of
                                                                whole updates.
progress tables         accesses to one context on successive   The later access takes the earlier one's result
                        even cycles                             from the bypass. The result is that of the
                                                                accesses in start order.
staging banks           a fetch write and a dispatcher read on  The read goes first and the write waits.
                        one bank in one cycle                   ``axi_rready`` can fall meanwhile. A chunk is
                                                                read only after all its beats are written.
lane frame buffers      a gearbox write and a feeder read in    The read goes first and the gearbox keeps its
                        one cycle                               word. The feeder starts a DATA frame only when
                                                                its whole payload is in the buffer.
ring                    several requests in flight              Handled and answered in the order they enter
                                                                the ring.
RESPONSEs of a context  RESPONSEs of both legs in one cycle or  Both are recorded in a free order. One
                        in either order                         completion is sent, and its status does not
                                                                depend on the order.
one chunk               XFER_RDYs of both legs that need it in  The chunk is fetched once. The leg handled
                        one cycle or in flight                  second, in a free order, uses the same entry,
                                                                and no second read is counted.
one lane                COMMAND frames and the DATA frames of   COMMAND frames go only between bursts. The
                        bursts of the same leg                  order between them is free.
a leg's transfer logic  accepted XFER_RDYs of several contexts  Each burst starts once a lane is free for it,
                        that wait for a lane                    in a free order that serves each waiting
                                                                burst in bounded time (the design starts the
                                                                bursts that wait for one lane in turn by
                                                                context number, from the last one started).
======================= ======================================= ==============================================

Resets
------

Each clock domain has its own reset, and any of them can be asserted alone
while the others run. Hold a reset pin low for at least 200 ns with its
clocks running. Asserting ``rst_core_n`` and ``rst_ring_n`` together, so that
both are low at once for 200 ns, is the power-on reset.

============================ ====================================================================
reset alone                  effect
============================ ====================================================================
core                         ``rst_core_n``. Every core_clk register of the top and of the
                             partitions' core side is reset. Commands in flight are lost and get
                             no completion, and staging, the progress tables and the slots are
                             emptied. Every lane sends BREAK if it is in a connection or opening
                             one, clears its ACK/NAK table and drops every frame taken on
                             ``txf_*`` before the reset, with no report on ``txs_*``. Only then
                             do ``lst_ready`` and ``txf_ready`` rise, about 19 core_clk cycles
                             after the reset ends. All contexts are quarantined. The AXI read
                             bookkeeping is kept, as described below. The ring registers keep
                             their values.
ring                         ``rst_ring_n``. The ring node and registers of the top and of every
                             partition return to their reset values, and words on the ring are
                             lost. Traffic goes on with the reset values from the cycle they
                             arrive, so rewrite the SAS addresses and any changed timeouts after
                             it. Counters keep their values.
lane n transmit              ``phy<n>_rst_tx_n``. The lane_clk registers of partition n are
                             reset, its connection is dropped without CLOSE, and
                             ``phy<n>_tx_data`` holds IDLE, with no ALIGN, until the reset ends.
                             The partition's core side reports every frame the lane holds, in
                             its FIFO, on the link or awaiting ACK, ABORTED once on ``txs_*``,
                             in the order taken. The lane's counters 0x08 to 0x0E clear. Other
                             lanes are not affected.
lane n receive               ``phy<n>_rst_rx_n``. The rx_clk registers of partition n and its
                             elastic buffer are reset, and a frame being received is dropped. The
                             lane_clk registers are not reset, but the lane's side of the
                             core-side FIFOs is closed. The lane reports every frame it holds
                             ABORTED, as for a transmit reset, and sends BREAK as described
                             under Connections. A frame that the lane is sending is ended as
                             described under Dwords and primitives, and the lane sends no ACK
                             or NAK for frames that it had received and not yet answered.
                             Counter 0x0F clears. Other lanes are not
                             affected.
============================ ====================================================================

The power-on reset does what the core and ring resets do, and it also frees
every context and clears the AXI read bookkeeping. Reset the AXI
interconnect with it, because reads that were outstanding before it are
forgotten.

The AXI read bookkeeping survives a core reset alone, so that data for reads
issued before the reset is never taken for new ones. The fetch counts the
read beats still due. An address that was offered on ``axi_ar*`` and not yet
taken when the reset arrived stays offered, unchanged, until ``axi_arready``
takes it, and its beats are counted too. After the reset the fetch takes and
discards that many beats, and it issues no new address until they have all
arrived.

No port takes or offers a transfer while the logic behind it is in reset. A
crossing FIFO stays closed until both of its sides are out of reset.

A reset takes hold at the ports no later than the third edge of the port's
own clock after its pin falls, since the reset is registered on its way to
the far registers. Until then a port may still offer what it held, and a
transfer taken then counts as taken. Before that edge after power-up, a
port's valid may hold any value, so the system around the block holds its
own side of each port in reset for those cycles as well.

A reset reaches another clock domain only through the handshake of a
crossing FIFO, whose synchronizers carry both its assertion and its release.
A side that is reset or stopped keeps its Gray pointers until it sees that
the far side has stopped operating, and only then clears them, so a pointer
never changes in more than one bit while the far side may sample it.

======================== =====================================================================
port                     held low
======================== =====================================================================
``cmd_ready``            during the core reset, while no context is free, while either
                         leg's COMMAND queue is full, and from the cycle after a drain of
                         the receive path starts until it ends (see Contexts)
``cpl_valid``            during the core reset
``axi_arvalid``          during the core reset, except for an address already offered,
                         which a core reset alone leaves offered until ``axi_arready``
                         takes it. The power-on reset withdraws it.
``axi_rready``           during the core reset
``ring_out[47]`` (valid) during the ring reset, which ends five ring_clk cycles after
                         ``rst_ring_n`` rises, once the reset has passed its synchronizer and
                         the stages that release every node in the same cycle. Words
                         arriving on ``ring_in`` before then are dropped. Every word that
                         arrives after the reset has ended is handled, the first one
                         included.
``txf_ready``            during the core reset and the lane's transmit or receive reset, and
                         after a core reset until ``lst_ready`` rises
``txs_valid``            during the core reset. Frames aborted by a lane reset are reported.
``rxf_valid``            during the core reset and the lane's transmit or receive reset
``lst_ready``            during any of those resets, while the link is down, and until a lane
                         has ended its connection and cleared its ACK/NAK table. A lane that
                         sends BREAK after a reset or a link drop has ended its connection
                         when the reply arrives or the BREAK reply wait runs out.
======================== =====================================================================

Each held signal rises no later than 64 cycles of its own clock after the
last reset pin that holds it rises, unless another condition in the table
still holds it. A transfer offered in the first cycle after a reset pin rises
waits for its ready and is then taken whole. The pass-through has no reset,
so ``pt_out`` follows ``pt_in`` three cycles later through every reset and is
unknown for the first three cycles after power is applied. At power-on,
``phy<n>_tx_data`` may be dword 0 rather than IDLE until lane_clk has run for
about six cycles. After a transmit reset alone it is IDLE throughout.

A frame can be cut on ``txf_*`` when the lane resets in the middle of it.
After the reset the partition takes and discards ``txf_*`` words up to the
next ``txf_sof``, and it reports the cut frame ABORTED once.

A frame can also be cut on ``rxf_*``. Frames enter the receive FIFO whole, but
``rxf_valid`` is held low from the start of a lane reset, and the FIFO is
emptied, so a frame that the top is part-way through reading stops there. The
top discards a frame that has no ``rxf_eof`` before the next ``rxf_sof``.

A lane whose ``phy_link_up`` falls acts on its core side as for a receive
reset. It reports its held frames ABORTED, which fails their legs with
LANE_RESET, and its counters 0x08 to 0x0E keep their values.

The lane keeps nothing of its connection through a transmit reset. The design
assumes that the link goes down with the transmit reset, which ends the
connection at the far end too and leaves nothing on the link.

Rate switch
-----------

The PHY sets ``phy<n>_rate_24g`` when it negotiates a rate and normally
changes it only while the link is down. The partition synchronizes the new
value and switches lane_clk in its glitch-free mux, first stopping the old
clock low and then starting the new one. No lane_clk pulse is shorter than
833 ps high or low, and lane_clk may pause for up to 16 cycles of tx12_clk
during the switch. ``lst_rate_24g`` and bit 2 of lane register 0x06 show the
new rate once lane_clk runs on it.

The bound holds from the first transmit reset on. After power-up the mux's
enable registers may hold any value until the transmit reset reaches them
through its synchronizer, by the third edge of each leg's clock (tx24_clk
and tx12_clk, about 10 ns) after ``phy<n>_rst_tx_n`` first falls, and until
then lane_clk may carry short pulses. The lane logic is held in reset through
that time, as the transmit reset stays low for at least 200 ns.

While a switch leaves rx_clk and lane_clk at different rates, or lane_clk
pauses, the elastic buffer can overflow, and counter 0x0F counts each dword
that it loses. If the rate changes while the lane carries traffic, the
lane's frames may fail with LANE_RESET or its link may drop. No other lane
loses or reorders a frame.
