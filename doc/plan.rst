Sataran-SME plan
================

Sataran-SME mirrors every host write to two SAS targets. Firmware hands it a
128-bit write command, and the block allocates one of 256 contexts and sends
an SSP COMMAND frame down each of two legs. Leg A is the wide port on lanes 0
to 3 and leg B the wide port on lanes 4 to 7, and each leg reaches its target
through its own expander. The write data is read once over AXI4 into a 32 KiB
staging buffer. It is cut into 1 KiB DATA frames as each target's XFER_RDY
asks for it, and both legs send from the same copy. The two RESPONSE frames
are merged into one 64-bit completion that carries the worse status.

The controller carries two instances of the block, one for each connector
group of eight lanes. This page is the specification of one instance, with its
floorplan, clocking and budgets. Ports, formats, registers and the behaviour
that you can observe at them are in the interface description.

Levels
------

The design has two levels. Eight lane partitions hold the SAS link layer, one
for each PHY, and the top holds the transport logic and all 20 SRAMs.

========== ================ ==================== ==================== ======
level      module           instances            planned cells        SRAMs
========== ================ ==================== ==================== ======
partition  ``sme_lane``     ``u_lane0`` to       34,000 each          none
                            ``u_lane7``
top        ``sataran_sme``  one                  22,000 of its own    20
========== ================ ==================== ==================== ======

The partition is hardened once and placed eight times. It takes no parameter
override, and its lane number arrives on the tied input ``lane_id[2:0]``, so
every copy is the same netlist. Each level has its own sign-off configuration,
``signoff/sme_lane.toml`` and ``signoff/sataran_sme.toml``, which include the
locked limits of the same name.

Top units
~~~~~~~~~

Every unit of the top runs on core_clk except its ring node.

==================== =========================================================
unit                 function
==================== =========================================================
command splitter     Takes ``cmd_*``, allocates a context from a 256-bit free
                     map, writes the command half of the context row and
                     queues one COMMAND frame for each leg.
data fetch           AXI4 read master of 256 bits. It reads each 1 KiB chunk
                     that the leading leg's XFER_RDY asks for and keeps it
                     for the other leg, under the fetch rule of the interface
                     description.
staging buffer       32 entries of 1 KiB in four banks of 256 bits. A bank is
                     two 256x128 SRAMs side by side and serves one read or
                     one write a cycle. An entry is freed once both live legs
                     have copied it into their lane frame buffers.
receive intake       Parses the XFER_RDY and RESPONSE frames of every lane,
                     checks each XFER_RDY against its context row, stores an
                     accepted one in the leg's progress table and hands its
                     burst to the leg's dispatcher (see Receive intake).
lane dispatcher      One per leg. It gives each COMMAND frame and burst to a
                     lane of the leg by the rule of the interface description
                     (section Write flow), keeps offset and remaining bytes in the
                     leg's progress table, and cuts the burst into 1 KiB DATA
                     frames over 16 frame slots, two for each lane buffer. It
                     grants one staging read a cycle among the slots by
                     round robin.
lane credit          At most one grant every four cycles for each lane, and
                     only with a free gearbox entry, counting grants still in
                     flight. Each lane buffer is written through a 256-to-64
                     bit gearbox.
lane feeders (x8)    Build the SSP header from the slot's fields, read the
                     payload from the lane frame buffer and stream both to
                     the partition's ``txf_*``. A COMMAND frame queue for each
                     leg is multiplexed in front of ``txf_*`` at burst
                     boundaries.
leg supervisor       Keeps a state and a start time for each context and leg
                     in the context row. A background scan compares the start
                     time with a free-running timer of 1,024-cycle ticks, so
                     no counter is kept in flops for each context. Each lane's
                     statuses wait in a queue of eight runs, a run being the
                     frames of one kind and context that the lane takes one
                     after another, and the lane's feeder starts a new run
                     only while its queue has room. A new write in a context
                     marks that context's runs stale in every queue.
response merger      Stores the first leg's RESPONSE in the context row, then
                     offers one ``cpl_*`` completion with the worse status
                     and frees or quarantines the context.
pass-through         The parity engine's 576-bit write path from ``pt_in``
                     (west) to ``pt_out`` (east) in exactly three core_clk
                     register stages.
ring node            The top's registers on ring_clk, node 0 of the ring.
==================== =========================================================

Context release
~~~~~~~~~~~~~~~

A received frame is matched to its command by the context in its tag alone,
so a frame of an old command must never reach a later command in the same
context. At a release such a frame can still be in a lane's receive FIFO,
which holds up to four frames, in the parser, in the intake or in the
merger. A RESPONSE waits in the merger while completions are not taken.

The context map therefore drains the receive path after every release, and
after a free whose command a RESPONSE cut short. It picks no context until
every lane has been seen empty, counted from 16 core_clk cycles after the
release, and the intake and the merger have then each been seen idle. The
FIFOs are in order, so a lane seen empty has passed on every frame that was
whole in its receive FIFO at the release. The 16 cycles cover the crossing
of the FIFO's frame count to core_clk. A frame took up to 55 ns from the PHY
pins into the FIFO in the testbench's 12G run, so the interface description
promises the drop only for frames that reached the pins 100 ns before the
release. A longer wait would cover them all, but a command waiting for the
released context would then be taken only after the release's response has
left the ring, and the testbench's resets run reads register 0x06 at that
point and expects the command to be counted. The
drain costs a 4-bit counter, a flag for each lane and two more flags, 14
registers in all. A generation number
in the tag would need no drain, but the tag's high byte is specified as zero.
Allocation stops for every context during a drain, because drains follow
only errors and a map of the contexts being drained would cost 256 registers.

Receive intake
~~~~~~~~~~~~~~

Each lane's parser holds one decoded XFER_RDY or RESPONSE. RESPONSEs go
straight to the merger. The intake runs one job at a time, and every job
locks its context row from the read to the write-back. Burst ends go first,
then dispatches of accepted XFER_RDYs, then XFER_RDYs from the lanes in
round robin.

An XFER_RDY job reads the command half and checks the XFER_RDY against the
leg's row. An accepted XFER_RDY is written into the leg's progress entry
(offset, length and transfer tag) while the row is locked, the row goes back
with the leg in LEG_DATA, and the context is marked in a 256-bit map of the
leg. One place for each context and leg is enough, because a target keeps at
most one XFER_RDY of a command outstanding and the leg accepts the next only
after the previous burst's last frame is handed to a lane. Every XFER_RDY
therefore leaves its lane as soon as the intake reaches it, so a waiting
burst never stops a lane's RRDY credit or the frames behind it, and a
release's drain never waits for AXI reads.

A dispatch job runs while the leg's slot to the dispatcher is empty. It takes
the next context in the leg's map, counting on from the context it took
last, so every marked context is taken within one pass of the map however
often lower ones are marked again. It reads the command half and loads the
slot with the host address, byte count and target if the leg is still in
LEG_DATA, and it writes nothing back. The dispatcher holds one burst and
takes the next from the slot once it has found a lane for the one it holds.
It reads the offset, length and tag back from the progress entry when the
lane takes the burst. Dispatch jobs and the lanes' XFER_RDYs take the intake
in turn, and so do the two legs' dispatch jobs.

A COMMAND frame or burst that waits 64 cycles for the busy lane of its
target, while another lane of the leg is free, goes back to the leg's map,
so that the jobs behind it go on. A COMMAND frame always goes back then,
because the next command waits behind it in the splitter. A burst goes back
only when the slot holds a job for another target. When the slot holds a
job for the same target, that job goes back instead, every 64 cycles, so the
map offers the contexts behind it in turn and a job for a free lane comes
forward. When a job that waited is taken by its lane, the map's turn starts
again from its context, and a job that the intake took for the slot before
then goes back, so the bursts that wait for one lane keep the map's order.
The map looks again at the group of its last context when a job comes back,
since an entry set behind the last context in that group would otherwise
wait until the next take. A dispatch job that finds the leg still in
LEG_COMMAND loads the slot with that COMMAND frame, and the splitter then
returns the block address in place of the host address. The intake holds one
job handed back for each leg until the map's set port is free, and a drop
that reaches the map first discards it, on either side.

A lane that is not ready while it holds a COMMAND frame or burst has lost
its link or is in a reset, so none of the job can reach the partition. The
dispatcher reports the job as an ABORTED frame of its context, on the status
port of the leg's first lane in a cycle that carries no status of that
lane, which fails the leg with LANE_RESET. The lane sends nothing more for
it and becomes idle, and a lane that is not ready is no longer taken as
connected to its target, so later frames for the target go to live
lanes.

The dispatcher passes each burst end to the intake once the lane has taken
the burst's last frame, and that lane takes no new burst until the intake
has it. The intake holds one for each leg. Its job moves the leg to
LEG_WAIT_XFER_RDY or LEG_WAIT_RESPONSE and starts the leg's timeout.

A drop of a leg empties the leg's slot when the slot holds that context. The
drop reaches the slot two cycles before the dispatcher, and a dispatch job
keeps its row locked until the slot loads, so a dropped XFER_RDY is cleared
either in the slot or in the dispatcher's held register. The drop also
clears the context from the leg's map, so the map holds only live legs and
no dispatch job of a dead leg delays the lanes' XFER_RDYs. The drop reaches
the map two cycles after the row write that ends the leg, so an entry taken
in those cycles gives a dispatch job that finds the leg no longer in
LEG_DATA and loads nothing.
A lane that is sending a frame of a dropped leg finishes that frame and cuts
no more, and the fetch issues no queued read whose every leg is dropped.

Partition units
~~~~~~~~~~~~~~~

============================== ================== =============================================
unit                           clock              function
============================== ================== =============================================
rate clock mux                 tx24_clk, tx12_clk test muxes on both inputs, then the glitch-free
                                                  mux that selects the lane's negotiated rate
                                                  and drives lane_clk
rx capture and elastic buffer  rx_clk, lane_clk   captures ``phy_rx_data``, deletes ALIGNs and
                                                  crosses to lane_clk in a Gray-pointer FIFO
link receive                   lane_clk           primitive decode, descrambling, CRC check,
                                                  address frame and SSP frame receive
link transmit                  lane_clk           OPEN address frames, SSP frames with
                                                  scrambling and CRC, RRDY, ACK, NAK, ALIGN
connection control             lane_clk           OPEN, arbitration wait time, OPEN_REJECT
                                                  retries, RRDY credit, the ACK/NAK table of
                                                  ``FRAMES_IN_FLIGHT`` + 1 slots, the
                                                  connection timeouts, DONE and CLOSE
core interface                 core_clk           ``txf_*``, ``txs_*`` and ``rxf_*``, each
                                                  through a Gray-pointer FIFO to or from
                                                  lane_clk
ring node                      ring_clk           lane registers and counters
============================== ================== =============================================

The ACK/NAK table has ``FRAMES_IN_FLIGHT`` + 1 slots, so that
``FRAMES_IN_FLIGHT`` sent frames can await their answers while the next frame
goes out. The frame descriptors stay in the core interface, which also
reports the frames that a lane reset aborts while the lane_clk registers are
held, so each slot on lane_clk is small.

Memories
--------

All 20 SRAMs are the kit's ``fakeram_256x128`` (16.72 x 84 um) and
``fakeram_256x64`` (16.72 x 42 um). Each sits behind a wrapper
(``sram_256x128``, ``sram_256x64``) and is placed upright. The kit's Verilog
model ORs write data into the stored word instead of replacing it, so the
project simulates its own model behind the same wrappers. Every SRAM is single
ported.

================== ============= ============================== ==============================
memory             macros        organisation                   users
================== ============= ============================== ==============================
contexts           2 x 256x128   256 rows of 256 bits, a        the splitter writes the
                                 command half and a run-time    command half, and the
                                 half                           intake, supervisor and
                                                                merger share one arbitrated
                                                                port to the run-time half
progress           2 x 256x64    one per leg, 256 entries of    the dispatcher, which stores
                                 offset, remaining bytes and    each accepted XFER_RDY and
                                 transfer tag                   cuts frames by
                                                                read-modify-write
staging            8 x 256x128   four banks of 256 x 256 bits   fetch writes, dispatcher reads
lane frame buffers 8 x 256x64    one per lane, two 1 KiB        gearbox writes, feeder reads
                                 payloads, no headers
================== ============= ============================== ==============================

The run-time half holds each leg's state, next offset, start time, status and
SCSI status, and the context's start time. The arbiter on its port holds
off every other access to a row from the read of a read-modify-write until
its write-back, so updates by the three units never interleave on one row.

The progress pipeline starts an access only on even cycles. It reads the entry
in its first stage, on an even cycle, and writes it back in its fourth, on an
odd cycle, so a read and a write never fall in one cycle. An access offered on
an odd cycle waits one cycle. The read data arrives in stage two, where it is
compared with the accesses in stages three and four and replaced by the value
of the youngest older access to the same context. Because accesses start
only on even cycles, only stage four can hold such an access, and the design
needs only the bypass from stage four. A store of an accepted XFER_RDY writes
the entry in stage one in place of the read and goes no further. No access to
its context is in the pipeline then, because the leg has no burst of that
context. Each leg needs at most about twelve accesses in the 469 core_clk
cycles (447 ns) in which each of its lanes sends one frame (a cut for each
frame, and a store and a start for each burst of 1 KiB), so starting only on
even cycles costs no throughput.

Clocks and modes
----------------

================ =============================== ========== ========== ==================================
clock            source                          func24     func12     shift
================ =============================== ========== ========== ==================================
``core_clk``     top pin ``core_clk``            0.952 ns   0.952 ns   ring_clk through the top's test mux
``tx24_clk``     top pin ``tx24_clk``            1.666 ns   1.666 ns   ring_clk through the partition's
                                                                       test mux
``tx12_clk``     top pin ``tx12_clk``            3.333 ns   3.333 ns   ring_clk through the partition's
                                                                       test mux
``lane_clk``     generated on each rate mux      tx24_clk   tx12_clk   the tx24 leg, so ring_clk
                 output
``rx_clk``       top pins ``phy<n>_rx_clk``      1.6665 ns  3.333 ns   ring_clk through the partition's
                                                                       test mux
``ring_clk``     top pin ``ring_clk``            10 ns      10 ns      10 ns, the shift clock
================ =============================== ========== ========== ==================================

The SDC clock names are exactly those of the table. The recovered clock is
``rx_clk`` in the partition and ``rx_clk_0`` to ``rx_clk_7`` at the top. The
rx periods allow for a PHY 100 ppm fast. SSC only spreads down, so it never
shortens a period. Every clock is asynchronous to every other in both
functional modes.

================ ================= ===============
clock            setup uncertainty hold uncertainty
================ ================= ===============
core_clk         30 ps             8 ps
600 MHz clocks   45 ps             8 ps
300 MHz clocks   90 ps             8 ps
ring_clk, shift  200 ps            8 ps
================ ================= ===============

The three modes, ``func24``, ``func12`` and ``shift``, are timed on one
layout. In func24 every rate mux selects tx24_clk and rx_clk runs at 600 MHz.
In func12 every mux selects tx12_clk and rx_clk runs at 300 MHz. Each
partition SDC creates ``lane_clk`` as a generated clock on the mux output,
with tx24_clk as master in func24 and tx12_clk in func12. In silicon each
lane picks its own rate, but the modes time the two cases that bound every
mix, because a lane's paths to other domains are all asynchronous.

``test_mode`` is a static pin. When it is 1, the test mux at each clock root
selects ring_clk, so every domain shifts at 100 MHz. The roots are core_clk
at the top and tx24_clk, tx12_clk and rx_clk at each partition's inputs.
Because the tx roots are muxed ahead of the rate mux, the rate mux's own
enable flops are clocked in shift too. test_mode also forces the rate mux to
its tx24 leg whatever its enable flops hold, so those flops shift in a chain
of their own without gating lane_clk. Each domain root gets its own generated
clock from ring_clk in shift mode, so the crossings keep the same bounds as
in function. Scan chains stay within one clock domain of one partition and
need no lockup latches. The top has 8 chains and each partition 8, 72 in all.

Resets
------

Registers use synchronous reset, because the kit's scan flops have no
asynchronous reset. Each reset pin enters a synchronizer that asserts
asynchronously and releases on its own clock. The synchronizers are kept out
of the scan chains.

=================== ============== ===============================================
pin                 domain         synchronized
=================== ============== ===============================================
``rst_core_n``      core_clk       once at the top, then sent to the top's units
                                   and to every partition through the same
                                   number of register stages
``rst_ring_n``      ring_clk       once at the top, distributed like the core
                                   reset
``phy<n>_rst_tx_n`` lane_clk       in partition n
``phy<n>_rst_rx_n`` rx_clk         in partition n
=================== ============== ===============================================

Because the core and ring resets reach every register of their domain over
paths of equal depth, each domain leaves reset on one cycle everywhere, and
no partition misses the first transfer after it. Every crossing FIFO resets
as a pair. A reset on either side is synchronized to the other side, both
pointers clear, and ready and valid stay low until both sides are out of
reset. The interface description gives what each reset alone does at the
ports. A core reset while the ring reset is also asserted is a power-on
reset, and it is the only one that clears the AXI read bookkeeping and frees
every context.

During a transmit reset the rate mux runs lane_clk from tx24_clk, once it
sees the 12G leg off, whatever the rate pin selects. The lane_clk registers
then get edges for their synchronous reset even at power-on, when neither
leg's enable flop has a known state. About five cycles after the reset ends,
the mux selects the leg that the rate pin asks for, through the same
handover as a rate switch. A receive reset or a link drop leaves the
lane_clk registers running. It closes the lane's side of the core-side FIFOs,
and the core interface reports the held frames.

Interfaces and budgets
----------------------

Every budget below is the time that the outside world takes, given at the
top pin. Every budget except the PHY's counts from the mean clock arrival at
the registers.

================== ======================================== ============ ================== ==============================================
group              ports                                    edge         clock              budget in and out
================== ======================================== ============ ================== ==============================================
command            ``cmd_*``                                north        core_clk           380 ps
completion         ``cpl_*``                                north        core_clk           380 ps
AXI4 read          ``axi_ar*``, ``axi_r*``                  north        core_clk           475 ps
ring               ``ring_in``, ``ring_out``                north        ring_clk           4 ns
pass-through       ``pt_in`` west, ``pt_out`` east          west, east   core_clk           430 ps
PHY, lane n        ``phy<n>_rx_data``, ``phy<n>_tx_data``   south        rx_clk_n, lane_clk 580 ps (func24), 1,170 ps (func12), at the pin
PHY status, lane n ``phy<n>_rate_24g``, ``phy<n>_link_up``  south        asynchronous       synchronized
resets             ``rst_*``, ``phy<n>_rst_*``              north, south asynchronous       synchronized
test               ``test_mode``, ``scan_*``                north        ring_clk           4 ns in shift
================== ======================================== ============ ================== ==============================================

The pass-through's three stages sit inside the outline. With 430 ps taken on
each side, the path from ``pt_in`` to the first stage and from the last
stage to ``pt_out`` each have 952 - 430 - 30 = 492 ps, and pin to pin it
takes three cycles, inside the parity engine's limit of four.

PHY budgets
~~~~~~~~~~~

The PHY budgets count from the clock at the pin, because rx data arrives with
rx_clk and the PHY takes tx data on its own PLL clock. rx hold must therefore
cover the rx tree, and tx setup must cover the whole lane_clk insertion. At
the top the tx window in func24 is 1,666 - 580 - 45 = 1,041 ps from the
tx24_clk edge at the top pin to data at the tx pin. With lane_clk at its
760 ps limit this leaves 281 ps for clock-to-output (about 90 ps), the
south-strip buffer (about 40 ps), the partition's output wiring and OCV, so
about 100 ps of slack at best. A partition signed off against its own clock
pin could spend all of it, and lanes 0 and 7 would then miss at the top by the
trunk delay.

The tx24_clk and tx12_clk trunks are therefore balanced to every partition
pin, and the partition's PHY budgets are the top's less the trunk, the
south-strip buffer and the driving cell of the partition's timing model:

================================================ =============== ===============
term                                             func24          func12
================================================ =============== ===============
top window, less the PHY budget and uncertainty  1,041 ps        2,073 ps
tx trunk, top pin to partition pin (T)           about 300 ps    about 300 ps
south-strip buffer and wire (B)                  about 40 ps     about 40 ps
driving cell of the timing model (D)             about 40 ps     about 40 ps
partition tx window, less T and B                about 700 ps    about 1,730 ps
partition tx output delay, 580 or 1,170 + T + B  about 920 ps    about 1,510 ps
partition rx window, less B and D                about 960 ps    about 1,990 ps
partition rx input delay, 580 or 1,170 + B       about 620 ps    about 1,210 ps
================================================ =============== ===============

The partition's rx input delay leaves out D because the driving cell adds it
in the partition's own analysis. T, B and D are planning figures. T comes
from about 370 um of trunk (from the north-centre pin to the north edge of
lane 0 or 7) in six to seven buffer stages of about 45 ps at the slow corner.
The constraints take the measured values from the first placed top, and flat
timing of every lane's PHY ports in func24 and func12 at both corners checks
the result. The tx window of about 700 ps must hold the partition's own
lane_clk insertion (about 460 ps, see the clock trunks), clock-to-output and
the output wiring. The rx window is referenced to rx_clk at the partition
pin, and rx_clk passes through a south-strip buffer like its data, so its
delay is not credited. The rx minimum input delay stays 0 ps at both levels,
so the capture path must delay rx data by at least the rx tree insertion plus
the flop's hold time.

Floorplan
---------

The outline is a long rectangle of about 3:1, near 630 x 210 um. The eight
partitions stand in a row along the south edge in lane order, facing the
PHYs, with the SRAMs and the top logic to the north.

Sizes
~~~~~

The sizes below use a planning mean of 0.145 um\ :sup:`2` per placed cell,
which is replaced by the first synthesis's cell areas.

================================ ============================================== ===============
quantity                         arithmetic                                     result
================================ ============================================== ===============
partition cell area              34,000 x 0.145 um\ :sup:`2`                    4,930 um\ :sup:`2`
partition area at 68%            4,930 / 0.68                                   7,250 um\ :sup:`2`
partition outline                66 um wide, 7,250 / 66                         66 x 110 um
top's own cell area              22,000 x 0.145 um\ :sup:`2`                    3,190 um\ :sup:`2`
SRAM area                        10 x 1,404.5 + 10 x 702.2                      21,070 um\ :sup:`2`
partition footprints             8 x 7,260                                      58,080 um\ :sup:`2`
top core area at 62%             (3,190 + 21,070 + 58,080) / 0.62               132,800 um\ :sup:`2`
3:1 outline                      width sqrt(3 x 132,800)                        630 x 210 um
row width                        8 + 8 x 66 + 7 x 12 + 8                        628 um
height                           6 + 110 + 93                                   209 um
================================ ============================================== ===============

The top's 62% counts its own cells, the SRAMs and the partitions' footprints
over its whole core. Counted over its own cells and SRAMs alone, 62% would
give 39,100 um\ :sup:`2`, a strip only 62 um high across 630 um, which cannot
hold an upright 84 um SRAM. The north strip of 630 x 93 um holds
24,260 um\ :sup:`2` of SRAMs and cells, about 41%, which leaves room for
halos, pin access, the staging read bus and the clock trunks.

================ ================================================================
region           contents
================ ================================================================
south strip      6 um high, the top's PHY port buffers
west, east strip 8 um wide, the pass-through port buffers
partition row    eight partitions of 66 x 110 um, lane 0 at the west, with
                 channels of 12 um
north strip      about 93 um high, the SRAMs and the top logic
================ ================================================================

Lane n's partition starts 8 + 78n um from the west edge. The channels run at
74, 152, 230, 308, 386, 464 and 542 um. The three pass-through stages sit in
the channels between lanes 1 and 2 (x about 158 um), 3 and 4 (314 um) and 5
and 6 (470 um), which gives segments of 158, 156, 156 and 160 um from west
pin to east pin.

SRAM placement
~~~~~~~~~~~~~~

Each SRAM has all of its signal pins on one long side, the west side when
unmirrored. Every SRAM stays upright and is mirrored about its vertical axis
where its logic lies to the east, so its pins face the logic that uses them.

======================= ============================================================ ===========================
region                  contents                                                     macros
======================= ============================================================ ===========================
north strip, centre     above lanes 3 and 4, the staging banks as four pairs back to 8 x 256x128, 134 um wide
                        back, with the slot table, round-robin arbiter and address
                        register between them, and the AXI pins above
north strip, west       contexts, leg A progress, command splitter and response      2 x 256x128, 1 x 256x64
                        merger, with the ``cmd_*`` and ``cpl_*`` pins above
north strip, east       leg B progress, data fetch, the top ring node and the scan   1 x 256x64
                        pins
above each partition    that lane's frame buffer, gearbox and feeder, at the bottom  8 x 256x64
                        of the strip, with lanes 3 and 4 just outside the staging
                        banks, across channels of 20 um that hold their gearboxes
                        beside the banks' pin edges
channels 1-2, 3-4, 5-6  the three pass-through register stages                       none
======================= ============================================================ ===========================

Pins and layers
~~~~~~~~~~~~~~~

Each partition has its clock, reset, core-side, ring and scan pins on its
north edge (about 275 pins on 66 um) and its PHY pins on its south edge (77
pins), in lane order. The partitions route on M1 to M5 and keep their supply
on M5. The top routes on M1 to M7, and M8 and M9 carry only its power mesh.
The pass-through crosses the partitions on M6 and M7, with its long runs on
M6, which is horizontal. 576 bits at the M6 pitch of 64 nm take 37 um of
height, so the bus uses every second track over the partitions' 110 um and
leaves gaps for the power via stacks down to M5. Its west and east pins take
576 places on a 209 um edge, one every 0.36 um.

Clock trunks
~~~~~~~~~~~~

Each partition's core_clk, tx24_clk, tx12_clk and ring_clk pins are on its
north edge. The core_clk trunk runs from a pin at the north centre along the
north strip and down every channel. It reaches the 20 SRAMs, the three
pass-through stages and all eight partition pins within the 650 ps insertion
limit, and it delivers to each partition pin early by that partition's own
core_clk insertion delay, so the registers on both sides of the core-side
ports see one arrival within the 120 ps skew limit.

The tx24_clk and tx12_clk trunks run the same way to the partitions' north
edges and are balanced to every partition pin. The rate mux sits at the
partition's clock entry, and the lane tree hangs below it, so one tree serves
both rates and only the trunks differ between modes. The lane tree must meet
the 60 ps skew limit in both modes, and the whole path from the top pin
through the trunk, the test mux, the rate mux and the tree must stay within
760 ps. With the trunk at about 300 ps, the partition has about 460 ps for
its muxes and tree. The rx_clk tree of each partition must meet 380 ps from
the top pin and 60 ps of skew.

Power
~~~~~

The top's mesh on M8 and M9 is fed from a bump array defined by the
floorplan. Each partition carries its own grid up to M5, and the top drops
via stacks from M8 to the partition's M5 straps between the pass-through
tracks. The static IR-drop limit of 3% per rail is shared as 0.75% inside a
partition and 2.25% in the top, because the drops of the two levels add at
every partition cell.

The top's cells draw their current along 18 nm M1 and M2 rails to M5 strap
pairs at a 5.4 um pitch. Where a row ends beside a partition, an SRAM or
the core edge more than 3 um from the nearest pair, the grid adds a pair
one micron inside the row end, so no cell lies more than about 3 um of rail
from a strap. The clock trunk's buffers at the channel mouths depend on
this. The SRAM grid's halo is 1.5 um, inside the rows' 2 um keep-out, so
the first rail beside each SRAM also reaches its straps. For the IR analysis each ``fakeram_256x128`` counts
4 mW and each ``fakeram_256x64`` counts 2.5 mW, 65 mW for all 20. Those
figures rest on the SRAMs' typical-only models, so the IR results are
estimates.

Timing plan
-----------

The core_clk period is 952 ps. After 30 ps of uncertainty and a 5% OCV
derate on the data path, a path of about 880 ps fits in one cycle at the slow
corner. Placed timing at the slow corner, with scan flops, clock gates, OCV
and uncertainty, must be within 5% of each period before the first full pass.

====================== ======================================================================
path                   plan
====================== ======================================================================
one-cycle grant        The round-robin grant over 16 slots and the staging address it
                       selects take one cycle, fixed. Requests are registered beside the
                       arbiter, the grant is one-hot and the address mux is AND-OR into an
                       address register next to the banks. The estimate is about 450 ps of
                       952 (register 90 ps, masked priority 130 ps, AND-OR mux and fanout
                       150 ps, wire 60 ps, setup 20 ps), which leaves about 400 ps.
SRAM read              Clock-to-output is 218 ps in the typical model and 240 ps with the
                       10% derate. Read data is registered next to each SRAM, which leaves
                       about 600 ps of the cycle (estimate).
SRAM inputs            Setup is 50 ps, 55 ps derated, from a register next to the macro
                       (estimate).
staging read bus       Up to about 300 um from the centre to the buffers of lanes 0 and 7.
                       The read data is broadcast west and east with two register stages
                       each way, the second above the lane 3 or lane 4 buffer, so the bus
                       runs outward only and no segment is longer than about 150 um.
pass-through           About 156 um per stage, with 492 ps for each end segment.
Gray-coded pointers    900 ps maximum delay between core_clk or rx_clk and lane_clk in
                       both functional modes. 900 ps is below the shortest period on either
                       side (952 ps), so a synchronizer never sees two pointer bits in
                       flight. No crossing has a longer bound.
====================== ======================================================================

Every figure in the table that involves an SRAM is an estimate, because the
kit's SRAM timing views are typical only.

Throughput and staging
~~~~~~~~~~~~~~~~~~~~~~

A DATA frame is SOF, six header dwords, 256 payload dwords, the CRC dword and
EOF, 265 dwords. The limit of 268 lane_clk cycles per frame leaves three
dwords for ALIGNs and the occasional ACK or RRDY between frames. At 24G a
lane sends 1 KiB every 268 x 1.666 = 447 ns, 2.29 GB/s. Each leg's four lanes
take a new chunk every 112 ns, which is 117 core_clk cycles. The legs send the
same data, so the fetch writes 9.2 GB/s into staging and the dispatcher reads
18.3 GB/s out of it. One staging read a cycle gives 33.6 GB/s, so the grant
is busy 55% of the time. One grant every four cycles fills a lane's gearbox
at 8.4 GB/s, more than three times what the lane sends.

A frame awaits ACK for the round trip through the expanders and the target.
At 20 frames in flight a lane covers 20 x 447 ns = 8.9 us of ACK delay at 24G
before it stalls. Staging holds fetch-ahead and the skew between the legs
only, because an entry is freed once both legs have copied it into their
lane buffers, not when their frames are ACKed.

The release of staging entries counts a leg as blocked whenever it cannot
fetch, a full staging buffer included, so it does not rely on the size of
staging. The fetch model passes with staging smaller than twice the cap. A
release that waited for both caps alone would need at least twice the cap,
which 32 entries and a cap of 16 meet exactly, with no margin.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking testbench drives the top from the interface description, with
models of the PHYs, expanders and targets and of the AXI memory. The target
models check the offset order, the transfer tag and the CRC of every frame
they receive, and the reference model predicts every completion.

==================== ===========================================================
run                  what it drives and checks
==================== ===========================================================
workload             all eight lanes at 24G with back-to-back DATA frames, and
                     expander ACK delays that keep more than eight frames
                     awaiting ACK on every lane. It prints
                     ``FIGURE lane_frame_cycles N``, the longest interval in
                     lane_clk cycles between the starts of consecutive DATA
                     frames of one burst on any lane, and gives the activity
                     for power.
rate12               the same traffic at 12G
rejects              OPEN_REJECT retries interleaved across lanes, and the
                     permanent kinds
nak_timeout          NAK and ACK/NAK timeout on DATA and COMMAND frames, with
                     the failed leg's status checked
crossed              two targets that order their XFER_RDYs differently, with
                     bursts that end inside a chunk and 520-byte sectors, and
                     crossed RESPONSE order
lost_target          a lost target and a silent target over more than 256
                     writes, with contexts released by the firmware model
single_lane          one busy lane alone, with an assertion on gearbox overflow
backpressure         back-pressure on every port that has a ready
resets               each reset alone in mid-traffic, with an access in the
                     first cycle after it ends, and a lane counter read in
                     every ring cycle across receive resets that fall at three
                     phases of ring_clk
axi_error            AXI error responses on chosen beats
late_response        a RESPONSE and an XFER_RDY that arrive after their leg
                     timed out, and a new command in the same context. A
                     release's drain must end while AXI reads are held.
burst_cut            one burst cut back to back so the progress pipeline sees
                     accesses to one context on successive even cycles
connected_target     a target that opens lane 6 and keeps the connection, with
                     an idle time of 60,000 cycles on every lane. The COMMAND
                     frame of a write to that target must go on lane 6. A
                     leg A target then does the same on lane 0, after lane 0
                     has carried that write's other leg, so that lane 0 is no
                     longer the first free lane. The COMMAND frame of a write
                     to it must go on lane 0.
target_table         node 0 register 0x11 after power-on, then every word of the
                     target table at reset and read back after a write
held_xfer_rdys       seven writes whose targets hold their XFER_RDYs until every
                     COMMAND frame is ACKed, with AXI data held for 20 us and an
                     XFER_RDY timeout of two ticks. Every write must complete
                     GOOD.
ended_leg            an XFER_RDY still in the transfer logic when its write ends
                     by early RESPONSEs, and again by a read error. No AXI read
                     or DATA frame of the write may follow, a chunk read twice
                     must be counted, and the next write in the context must
                     send its own data.
long_frames          an XFER_RDY with three payload dwords and RESPONSEs with two
                     and six, each taken or counted in register 0x09
credit_stall         twelve writes of 2 KiB in random XFER_RDYs, targets
                     that keep eight RRDYs granted and send DONE as soon as they
                     are idle. Any BREAK from a lane fails the run.
dropped_marks        200 writes whose COMMAND frames are ACKed first. A holder
                     write to each of four target pairs then takes every lane
                     of both legs with its AXI data held, and the 200 writes'
                     XFER_RDYs on both legs are ACKed and wait behind the busy
                     lanes. Each is then ended by early RESPONSEs before any of
                     its data is sent. Once the reads resume, the holder bursts
                     must have gone out on four lanes of each leg, and twelve
                     new writes follow at an XFER_RDY timeout of one tick.
                     Every one must complete GOOD.
ended_waiting_burst  24 writes to one target pair with the AXI data held, so
                     that the first leg B burst keeps its lane and 23 accepted
                     XFER_RDYs wait for it. Every third write ends leg B by an
                     early RESPONSE while its burst waits, and a new write takes
                     its context at once, with the ACK of its leg B COMMAND
                     frame held 8 us. Each leg of every write must get one
                     COMMAND frame, and an ended leg no DATA frame.
status_flood         200 writes of 4 bytes offered back to back to targets that
                     ACK every COMMAND frame on all eight lanes and never send
                     an XFER_RDY, with an XFER_RDY timeout of one tick, then
                     249 such writes on four lanes. Every write must complete
                     with XFER_RDY_TIMEOUT on both legs within four ticks of
                     its COMMAND ACKs.
nak_flood            the 200 writes to targets that NAK every COMMAND frame.
                     Both legs must end NAK within a tick of the NAKs.
late_ack_timeout     a write whose leg B's last DATA frame gets neither ACK
                     nor NAK while its RESPONSE ends the write, then a write in
                     the same context whose leg B gets an XFER_RDY before that
                     frame's ACK/NAK timeout (and, in a second part, a late
                     NAK). The second write must send all its data, complete
                     GOOD and free its context.
fresh_burst_kept     a 32 KiB write and 250 writes of 64 bytes held at targets 0
                     and 4, while 4 KiB writes go to the other target pairs one
                     at a time. Each late write's first DATA frame on each leg
                     must leave within 3 us of its XFER_RDY.
released_contexts    twelve writes of 8 KiB whose legs ask in opposite orders,
                     so chunks of many contexts are released and read again.
                     Register 0x07 must equal the second reads seen on AXI.
busy_target_contexts ten late writes, one after another, on contexts 151 to 160
                     while up to 146 bursts wait for lanes 0 and 4. Each first
                     DATA frame must leave within 3 us of its XFER_RDY.
burst_frame_status   bursts of 3 to 8 DATA frames on one lane of each leg, with
                     ACKs held 1 us so that three or more frames await an
                     answer while the lane takes the next writes' COMMAND frames
                     and bursts. A last or middle DATA frame is NAKed, and in
                     two more writes left without an answer until the lane's
                     ACK/NAK timeout. Each such leg must end NAK or
                     ACK_TIMEOUT, the writes behind it on a NAK must complete
                     GOOD, and register 0x06 must show each failed write's
                     context quarantined and every other context free.
burst_queue_position 3-frame bursts on each lane of both legs, one pair of lanes
                     at a time, each with a write whose COMMAND frame is NAKed.
                     Each round takes three runs of the lane's status queue,
                     so eight rounds place a burst at each of its eight
                     positions. The last DATA frame is NAKed in the first eight
                     rounds and the middle one is left without an answer in the
                     next eight. Both writes of a round must end NAK, or
                     ACK_TIMEOUT for the unanswered burst, on the lane of
                     their pair.
==================== ===========================================================

The bench has twelve runs, each a list of tests that follow one another in
the same simulation, each from a power-on reset of its own. The ``bench``
plusargs of ``design.json`` give the lists. ended_waiting_burst, for
example, follows ended_leg, which follows axi_error.

The partition benches (``tb/lane_*_tb.sv``), run by ``make lane-benches``,
drive one partition from models of its core side and of the far side:

==================== =========================================================
bench                what it drives and checks
==================== =========================================================
lane_cut_frame       a receive reset or link drop at six points of the lane's
                     DATA frame, with and without a far-side frame awaiting
                     its ACK. The frame must end with EOF within 1 us and be
                     reported ABORTED, with no primitive but ALIGN inside it,
                     and no ACK or NAK may answer the frame that the reset
                     dropped.
lane_done_rrdy       DONE from the far side while the lane's receive FIFO is
                     empty, full, or has just had a frame answered. No RRDY
                     may leave the lane after DONE has reached it.
lane_ring_reset      a ring reset while frames await ACK and while an OPEN
                     awaits its answer, with one lane_clk edge forced to see
                     a mix of old and new setting bits, as the crossing's
                     skew can give in silicon. Written and reset settings
                     must each apply, and no ACK_TIMEOUT, RETRIES_EXHAUSTED
                     or BREAK may come without a cause on the link.
lane_reject_reset    a receive reset 0 to 12.4 ns after a permanent
                     OPEN_REJECT, in 32 steps. Every frame must get one
                     status, in order, and only after its OPEN is answered.
==================== =========================================================

The rate-switch test is a testbench of its own. It switches each lane between
rates under traffic while the other lanes run. It passes only if no lane_clk
pulse is shorter than 833 ps high or low and no frame is lost or reordered on
the other lanes.

Three protocols are model-checked before their RTL is written: the link
protocol, the progress pipeline with its even-cycle rule and bypass, and the
fetch rule with two targets that order their XFER_RDYs differently. Each
counterexample becomes a bench run. Short scripts of the project cover the
rest: a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, and flat timing of the
top with all eight partitions.

Sizing
------

``FRAMES_IN_FLIGHT`` is the number of transmitted frames that a lane can hold
awaiting ACK or NAK. It is a constant of ``sme_pkg``, planned at 16, and may
be set from 4 to 20. At 4, full rate holds only behind one expander
(4 x 447 ns = 1.8 us of ACK delay).

The value is set once, after the first synthesis, to the setting in the range
that brings the partition nearest 34,000 cells. If the partition is more than
34,000 cells at 4, the value stays at 4 and the excess is recorded against
the cell estimate.

Each step of the parameter adds one slot to the ACK/NAK table of every
partition. A slot costs little, because the frame descriptors stay on the
core side, so the partition is far below 34,000 cells even at 16, and the
estimate that 4 saves about a third of it does not apply. The rule therefore
sets ``FRAMES_IN_FLIGHT`` to 20, the top of the range. The top's own logic
comes to more than the 22,000 cells planned. The cell counts that synthesis
measures for both levels are kept in the run records, not here, and the
floorplan sizes are recomputed from them.
