Sataran-SME interface
=====================

This page gives what you see at the ports and registers of both levels: the
top, ``sataran_sme``, and the lane partition, ``sme_lane``. Clock names,
modes and the floorplan are in the plan. Constants named here in capitals are
in the package ``sme_pkg``.

Top ports
---------

===================== ===== ============ ==========================================
port                  dir   clock        use
===================== ===== ============ ==========================================
``core_clk``          in    clock        core clock, 1.05 GHz
``tx24_clk``          in    clock        24G SerDes PLL clock, 600 MHz
``tx12_clk``          in    clock        12G SerDes PLL clock, 300 MHz
``ring_clk``          in    clock        register ring and scan shift clock, 100 MHz
``rst_core_n``        in    async        core reset, active low
``rst_ring_n``        in    async        ring reset, active low
``cmd_valid``         in    core_clk     write command offered
``cmd_ready``         out   core_clk     write command taken
``cmd_data[127:0]``   in    core_clk     write command, see below
``cpl_valid``         out   core_clk     completion offered
``cpl_ready``         in    core_clk     completion taken
``cpl_data[63:0]``    out   core_clk     completion, see below
``axi_arvalid``       out   core_clk     AXI4 read address channel
``axi_arready``       in    core_clk
``axi_arid[3:0]``     out   core_clk
``axi_araddr[47:0]``  out   core_clk
``axi_arlen[7:0]``    out   core_clk
``axi_rvalid``        in    core_clk     AXI4 read data channel
``axi_rready``        out   core_clk
``axi_rid[3:0]``      in    core_clk
``axi_rdata[255:0]``  in    core_clk
``axi_rresp[1:0]``    in    core_clk
``axi_rlast``         in    core_clk
``ring_in[47:0]``     in    ring_clk     register ring, from the previous node
``ring_out[47:0]``    out   ring_clk     register ring, to the next node
``pt_in[575:0]``      in    core_clk     pass-through, west edge
``pt_out[575:0]``     out   core_clk     pass-through, east edge, three cycles later
``test_mode``         in    static       1 in the shift mode
``scan_en``           in    ring_clk     shift enable
``scan_in[71:0]``     in    ring_clk     scan chain inputs
``scan_out[71:0]``    out   ring_clk     scan chain outputs
``phy<n>_rx_clk``     in    clock        recovered clock of lane n
``phy<n>_rx_data[35:0]`` in rx_clk_n     received dwords of lane n
``phy<n>_tx_data[35:0]`` out lane_clk    transmitted dwords of lane n
``phy<n>_rate_24g``   in    async        1 when lane n negotiated 24G
``phy<n>_link_up``    in    async        1 when lane n is up
``phy<n>_rst_tx_n``   in    async        lane n transmit reset, active low
``phy<n>_rst_rx_n``   in    async        lane n receive reset, active low
===================== ===== ============ ==========================================

The AXI master always reads 32-byte beats as INCR bursts, so ARSIZE is 5 and
ARBURST is 1. The integrator ties those inputs of the interconnect. Read
responses may return out of order between IDs and in order within one ID.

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
``ring_in[47:0]``        in    ring_clk
``ring_out[47:0]``       out   ring_clk
``test_mode``            in    static
``scan_en``              in    ring_clk
``scan_in[7:0]``         in    ring_clk
``scan_out[7:0]``        out   ring_clk
======================== ===== ============ =====================================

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
OPEN_REJECT (RETRY)            000101   retry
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
them. Other primitives go only between frames.

Frames
------

An address frame is SOAF, six content dwords, one CRC dword and EOAF. An SSP
frame is SOF, six header dwords, the payload, one CRC dword and EOF. Content,
header, payload and CRC are scrambled. The CRC covers the content or header
and payload before scrambling.

CRC: ``crc = CRC_SEED``, then for each dword ``d``, for bit ``i`` from 31 down
to 0, ``fb = crc[31] ^ d[i]``, ``crc = crc << 1``, and if ``fb`` then
``crc ^= CRC_POLY`` (32'h04C11DB7). The CRC dword sent is ``~crc``.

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
3, 4   source SAS address, high then low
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

The hashed address is the low 24 bits of the SAS address. The tag is
``{8'h00, context}``. A COMMAND frame has transfer tag 16'hFFFF and offset 0.

========== ============ ===========================================================
frame      payload      content
========== ============ ===========================================================
COMMAND    2 dwords     logical block address, byte count
XFER_RDY   2 dwords     requested offset, requested length, both in bytes, multiples of 4
DATA       1 to 256     write data, first byte in bits [7:0] of the first dword
RESPONSE   1 dword      {24'h0, SCSI status}
========== ============ ===========================================================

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
NAK (bad CRC), in order. A side sends DONE when it has nothing more to send
and all its frames are answered. A side that has sent and received DONE sends
CLOSE, and the connection ends when CLOSE has been sent and received. BREAK
ends it at once.

If a lane that has sent OPEN receives an OPEN, the one with the longer
arbitration wait time wins, then the one with the higher source SAS address.
The loser drops its own OPEN and answers the winner's.

Partition core side
-------------------

``txf_*`` carries one frame per packet. The first word, with ``txf_sof``, is
the descriptor ``{22'h0, command, context[7:0]}``. Words 1 and 2 are the
destination SAS address, high then low. The SSP header and payload follow,
the last word with ``txf_eof``. The partition adds SOF, CRC, scrambling and
EOF, opens a connection to the destination unless one is open to it, and
closes one that is open to another destination first.

``txs_*`` reports each frame taken on ``txf_*`` exactly once, in the order
taken, with one of these statuses:

==== ===================== =====================================================
code name                  meaning
==== ===================== =====================================================
0    ACK                   the frame was ACKed
1    NAK                   the frame was NAKed
2    ACK_TIMEOUT           no ACK or NAK in time; the connection was broken
3    REJECT_PERMANENT      OPEN was rejected with a permanent kind
4    RETRIES_EXHAUSTED     OPEN was retried up to the limit
5    ABORTED               a transmit, receive or core reset dropped the frame
==== ===================== =====================================================

``rxf_*`` carries each received XFER_RDY and RESPONSE frame with a good CRC:
header and payload, without CRC. The lane sends RRDY only while its receive
FIFO can take a whole frame.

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
0x02    RW   1024              ACK/NAK timeout, in units of 16 lane_clk cycles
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

Counters saturate at 32'hFFFFFFFF and clear on their domain's reset.
